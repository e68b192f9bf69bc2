diff -ruN a/tb/jtr_top_tb.sv b/tb/jtr_top_tb.sv
--- a/tb/jtr_top_tb.sv
+++ b/tb/jtr_top_tb.sv
@@ -129,7 +129,7 @@
   int errors = 0;
   int checks = 0;
   string test_name = "";
-  string case_root = "tests/cases/";
+  string case_root = "build/eco1/src/tests/cases/";   // the ECO's cases, in the patched copy
   string fault = "";          // deliberate bench error, for showing that a check fails
 
   int messages = 0;
@@ -2373,6 +2373,168 @@
     $display("xcheck: ports checked at every edge from edge 1 to edge %0d", edge_number);
   endtask
 
+  // LOOP INTEGRATOR READBACK
+  // Case integral plans every LOOP_INTEGRAL access at an edge counted from
+  // line 0 of its part. Each entry holds the part in 71:68, the kind in
+  // 67:64, the edge in 63:44, the byte address in 43:32 and the value that
+  // the read returns or the write carries in 31:0.
+  localparam int PLAN_MAX = 512;
+  localparam int READ_HELD = 3;
+  localparam int IGNORED_WRITE = 4;
+  localparam int RESTART_WRITE = 5;
+
+  logic [71:0] plan_mem [PLAN_MAX];
+  int plan_lines;
+  int read_hold;
+  int kind_count [6];
+  string kind_name [6] = '{"no update at A or A + 1", "update at A", "update at A + 1", "RREADY held low",
+                           "ignored write", "restarting write"};
+
+  function automatic logic [11:0] loop_integral_address(input int antenna);
+    return 12'(12'h0A0 + 4 * antenna);
+  endfunction
+
+  task automatic load_plan();
+    string path;
+    for (int i = 0; i < PLAN_MAX; i++)
+      plan_mem[i] = '1;
+    plan_lines = int'(param_number("planned_accesses"));
+    read_hold = int'(param_number("read_hold_edges"));
+    check(plan_lines > 0 && plan_lines < PLAN_MAX, $sformatf("integral: %0d planned accesses", plan_lines));
+    check(read_hold > 0 && read_hold % 2 == 0, $sformatf("integral: RREADY held %0d edges", read_hold));
+    if (errors > 0)
+      return;
+    path = {case_folder, "plan.hex"};
+    if (file_present(path))
+      $readmemh(path, plan_mem);
+    check(plan_mem[plan_lines - 1] !== '1 && plan_mem[plan_lines] === '1, $sformatf("%s disagrees with params.txt", path));
+    for (int i = 0; i < plan_lines; i++)
+      check(plan_mem[i][67:64] <= RESTART_WRITE && plan_mem[i][71:68] <= 1,
+            $sformatf("%s: access %0d of an unknown kind or part", path, i));
+  endtask
+
+  // Returns the edge that captures the next line played, which is an aclk
+  // edge, as the plan's even edges assume.
+  task automatic align_to_aclk(output longint first_edge);
+    @(negedge clk);
+    if (aclk_en)
+      @(negedge clk);
+    first_edge = edge_number + 2;
+  endtask
+
+  // A request presented between edges A - 3 and A - 2 makes the slave raise
+  // its ready at A - 2 and is taken at A.
+  task automatic planned_access(input logic [71:0] entry, input longint first_edge);
+    int kind;
+    longint taken;
+    int hold;
+    logic [11:0] address;
+    logic [31:0] data;
+    string access;
+    string label;
+    kind = int'(entry[67:64]);
+    taken = first_edge + longint'(entry[63:44]);
+    address = entry[43:32];
+    hold = kind == READ_HELD ? read_hold : 0;
+    access = "read of";
+    if (kind >= IGNORED_WRITE)
+      access = "write to";
+    label = $sformatf("%s %03h planned at T0+%0d (edge %0d, %s)", access, address, entry[63:44], taken, kind_name[kind]);
+    while (edge_number < taken - 3)
+      @(negedge clk);
+    check(edge_number == taken - 3, $sformatf("%s: the previous access ended at edge %0d", label, edge_number));
+    kind_count[kind]++;
+
+    if (kind >= IGNORED_WRITE) begin
+      axi_write(address, entry[31:0], 1'b1);
+      check(last_aw_edge == taken && last_w_edge == taken, $sformatf("%s: taken at edge %0d", label, last_aw_edge));
+      check(last_b_edge == taken + WRITE_RESPONSE_EDGES, $sformatf("%s: response handshake at edge %0d, due at %0d",
+                                                                   label, last_b_edge, taken + WRITE_RESPONSE_EDGES));
+      return;
+    end
+
+    if (hold > 0) begin
+      s_axi_rready = 1'b0;
+      fork
+        begin
+          longint release_edge;
+          release_edge = taken + READ_RESPONSE_EDGES + hold - 1;
+          while (edge_number < release_edge)
+            @(negedge clk);
+          s_axi_rready = 1'b1;
+        end
+      join_none
+    end
+    axi_read(address, data, 1'b1);
+    check(last_ar_edge == taken, $sformatf("%s: taken at edge %0d", label, last_ar_edge));
+    check(last_r_edge == taken + READ_RESPONSE_EDGES + hold,
+          $sformatf("%s: response handshake at edge %0d, due at %0d", label, last_r_edge, taken + READ_RESPONSE_EDGES + hold));
+    check(data === entry[31:0], $sformatf("%s: %08h, model %08h", label, data, entry[31:0]));
+  endtask
+
+  task automatic follow_plan(input int part, input longint first_edge);
+    for (int i = 0; i < plan_lines; i++)
+      if (plan_mem[i][71:68] == part)
+        planned_access(plan_mem[i], first_edge);
+  endtask
+
+  task automatic run_integral();
+    longint first_edge;
+    int second_line;
+    int mismatches;
+
+    // RESET VALUE, AND WRITES IGNORED WITH THE CORE STOPPED
+    for (int a = 0; a < 4; a++)
+      expect_register(loop_integral_address(a), 32'h0, 32'hFFFF_FFFF, $sformatf("LOOP_INTEGRAL[%0d] after reset", a));
+    for (int a = 0; a < 4; a++)
+      axi_write(loop_integral_address(a), 32'hFFFF_FFFF);
+    for (int a = 0; a < 4; a++)
+      expect_register(loop_integral_address(a), 32'h0, 32'hFFFF_FFFF, $sformatf("LOOP_INTEGRAL[%0d] after a write of ones", a));
+    check_defaults(32'd1024);
+    expect_register(12'h0B0, 32'h0, 32'hFFFF_FFFF, "word after LOOP_INTEGRAL[3]");
+
+    load_case("integral");
+    if (errors > 0)
+      return;
+    load_plan();
+    second_line = int'(param_number("second_part_line"));
+    check(second_line > 0 && second_line < stim_lines && expect2_lines > 0, "integral: no second part");
+    if (errors > 0)
+      return;
+    program_case();
+    for (int a = 0; a < 4; a++)
+      expect_register(loop_integral_address(a), 32'h0, 32'hFFFF_FFFF, $sformatf("LOOP_INTEGRAL[%0d] with RUN set and no sample", a));
+
+    // FIRST PART, ENDED BY A RESTART WITH UPDATES IN FLIGHT
+    east_reset();
+    align_to_aclk(first_edge);
+    fork
+      play_lines(0, second_line - 1);
+      follow_plan(0, first_edge);
+    join
+    wait_cycles(DRAIN_CYCLES);
+    check(east_count == expect_lines, $sformatf("integral first part: %0d east words, model %0d", east_count, expect_lines));
+    mismatches = compare_words(0, 0, 0, east_count < expect_lines ? east_count : expect_lines, "integral first part");
+    compare_edges("", 0, east_count, first_edge, "integral first part");
+
+    // SECOND PART, FROM THE RESTART
+    east_reset();
+    align_to_aclk(first_edge);
+    fork
+      play_lines(second_line, stim_lines - 1);
+      follow_plan(1, first_edge);
+    join
+    wait_cycles(DRAIN_CYCLES);
+    check(east_count == expect2_lines, $sformatf("integral second part: %0d east words, model %0d", east_count, expect2_lines));
+    mismatches = compare_words(1, 0, 0, east_count < expect2_lines ? east_count : expect2_lines, "integral second part");
+    compare_edges("restarted_", 0, east_count, first_edge - second_line, "integral second part");
+
+    for (int kind = 0; kind <= RESTART_WRITE; kind++) begin
+      $display("integral: %0d accesses with %s", kind_count[kind], kind_name[kind]);
+      check(kind_count[kind] > 0, $sformatf("integral: no planned access with %s", kind_name[kind]));
+    end
+  endtask
+
   // RUN SELECTION
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2412,6 +2574,7 @@
       "axi": run_axi();
       "frame": run_frame();
       "xcheck": run_xcheck();
+      "integral": run_integral();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
