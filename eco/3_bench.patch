diff --git a/tb/check_bench.sh b/tb/check_bench.sh
index b498f7a..7d3e3cb 100755
--- a/tb/check_bench.sh
+++ b/tb/check_bench.sh
@@ -56,17 +56,20 @@ flip_line "$cases/coefchange/expect_alt.hex" 1200
 flip_line "$cases/restart/expect2.hex" 700
 sed -i '$d' "$cases/offsets/stim.hex"
 flip_line "$cases/integral/plan.hex" 28
+flip_line "$cases/hold/expect.hex" 331
 rm "$work/missing/workload/stim.hex"
 
 # The second cases of skip and core_reset and the second part of integral
 # run only when the first passes, so their faults go into a copy of their
 # own, as does the short plan, which stops integral before its first read.
+# The plan of hold goes there too, since the copy above spoils its words.
 rm -rf "$work/second" "$work/peak"
 cp -r tests/cases "$work/second"
 cp -r tests/cases "$work/peak"
 flip_line "$work/second/pending/expect.hex" 200
 flip_line "$work/second/restarts/expect.hex" 1000
 flip_line "$work/second/integral/expect2.hex" 300
+flip_line "$work/second/hold/plan.hex" 53
 set_param "$work/peak/pending/params.txt" pending_peak 8
 sed -i '$d' "$work/peak/integral/plan.hex"
 
@@ -85,6 +88,8 @@ expect_failure pending_peak 'never has 9 skips pending' "$bench" +test=skip +cas
 expect_failure restart_sweep_word 'its data word 999' "$bench" +test=core_reset +cases="$work/second/"
 expect_failure integral_second_word 'integral second part word 299' "$bench" +test=integral +cases="$work/second/"
 expect_failure integral_short_plan 'plan.hex disagrees with params.txt' "$bench" +test=integral +cases="$work/peak/"
+expect_failure hold_word 'hold part 0 word 330' "$bench" +test=hold +cases="$cases/"
+expect_failure hold_held_read 'hold part 0: read of 0a8 planned at T0+682 .*: 000027c8, model 000027c0' "$bench" +test=hold +cases="$work/second/"
 
 # FAULTS IN THE BENCH
 expect_failure latency_offset 'differs from the specification' "$bench" +test=latency +fault=latency_offset
@@ -95,9 +100,31 @@ expect_failure room 'OVERRUN of path 0 after 256 samples ahead' "$bench" +test=a
 expect_failure reset_defaults 'FRAME_LEN register 008' "$bench" +test=axi_reset +fault=reset_frame_len
 expect_failure reset_cut 'reset of 4 cycles 11 cycles after its write' "$bench" +test=axi_reset +fault=reset_cut
 expect_failure frame_slip 'slip 3 word' "$bench" +test=frame +fault=frame_slip
+
+# HOLD in bit 2 of every CTRL write leaves the loops running, and each
+# planned CTRL write taken one aclk cycle late or early moves one loop update
+# across the change of HOLD. The write at the end of the second core reset
+# clears HOLD in place of setting it.
+expect_failure hold_bit 'CTRL after a write of 2 register 000 reads 00000000, expected 00000002' "$bench" +test=hold +fault=hold_bit
+expect_failure hold_ignored 'LOOP_INTEGRAL\[2\] changed while HOLD is 1' "$bench" +test=hold +fault=hold_bit
+expect_failure hold_late 'hold part 0: read of 0a0 planned at T0+660 .*: 00001c60, model 00001c70' "$bench" +test=hold +fault=hold_late
+expect_failure hold_early 'hold part 0: read of 0a0 planned at T0+660 .*: 00001cf0, model 00001c70' "$bench" +test=hold +fault=hold_early
+expect_failure hold_after_reset 'hold part 4: LOOP_INTEGRAL\[0\] changed while HOLD is 1' "$bench" +test=hold +fault=hold_after_reset
 expect_failure unknown_test 'unknown test' "$bench" +test=none
 expect_failure watchdog 'watchdog' "$bench" +test=workload +watchdog_cycles=2000
 
+# CHAINED RUN
+# The second test runs from both resets whether the first passed or not, and
+# a failure of either ends the run with its message. Without the resets,
+# hold finds RUN still set by integral.
+expect_failure chain_first 'read of 0a0 planned at T0+496 .*: 198087de, model 198087d0' "$bench" +test=integral +then=hold +cases="$cases/"
+expect_failure chain_second 'hold part 0 word 330' "$bench" +test=integral +then=hold +cases="$cases/"
+expect_failure chain_hold_late 'hold part 0: read of 0a0 planned at T0+660 .*: 00001c60, model 00001c70' "$bench" +test=integral +then=hold +fault=hold_late
+expect_failure chain_integral_second 'integral second part word 299' "$bench" +test=hold +then=integral +cases="$work/second/"
+expect_failure chain_without_reset 'hold: CTRL after reset register 000 reads 00000001' "$bench" +test=integral +then=hold +fault=then_without_reset
+expect_failure chain_unknown "unknown test 'none'" "$bench" +test=integral +then=none
+expect_failure chain_xcheck 'cannot follow another test' "$bench" +test=integral +then=xcheck
+
 # FAULTY STAND-IN FOR THE BLOCK
 if verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module jtr_top_tb \
      tb/selftest/jtr_top.sv tb/jtr_top_tb.sv -Mdir "$work/obj" > "$work/build.log" 2>&1; then
diff --git a/tb/jtr_top_tb.sv b/tb/jtr_top_tb.sv
index ca277b3..5ad01ff 100644
--- a/tb/jtr_top_tb.sv
+++ b/tb/jtr_top_tb.sv
@@ -165,18 +165,29 @@ module jtr_top_tb;
       fail(message);
   endfunction
 
-  task automatic finish_run();
+  // A run that chains a second test reports each test on its own, and
+  // passes only when both do.
+  int tests_failed = 0;
+
+  function automatic void close_test();
     $display("AXI response time checked on %0d of %0d writes and %0d of %0d reads taken",
              timed_writes, taken_writes, timed_reads, taken_reads);
     foreach (assertion_failures[name])
       $display("assertion %s failed %0d times", name, assertion_failures[name]);
     if (errors == 0 && checks > 0) begin
       $display("%s: %0d checks", test_name, checks);
-      $display("BENCH PASS");
     end else begin
       $display("%s: %0d checks, %0d errors", test_name, checks, errors);
-      $display("BENCH FAIL");
+      tests_failed++;
     end
+  endfunction
+
+  task automatic finish_run();
+    close_test();
+    if (tests_failed == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
     $finish;
   endtask
 
@@ -187,12 +198,18 @@ module jtr_top_tb;
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // WATCHDOG
+  // A chained test moves the end on, so that each test has the whole budget.
+  int watchdog_cycles;
+  realtime watchdog_end;
+
   initial begin
-    int watchdog_cycles;
     if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
       watchdog_cycles = WATCHDOG_CYCLES;
     #1;
-    #(watchdog_cycles * period_ns);
+    watchdog_end = $realtime + watchdog_cycles * period_ns;
+    while (watchdog_end - $realtime > 0.001)
+      #(watchdog_end - $realtime);
     fail($sformatf("watchdog: %0d cycles without an end", watchdog_cycles));
     finish_run();
   end
@@ -1396,7 +1413,7 @@ module jtr_top_tb;
       for (int a = 0; a < 4; a++)
         for (int t = 0; t < 4; t++)
           axi_write(coef_address(k, a, t), 32'h00FF_FFFF);
-    axi_write(CTRL, 32'h1);
+    axi_write(CTRL, 32'h3);
     expect_register(coef_address(2, 3, 1), 32'h00FF_FFFF, 32'hFFFF_FFFF, "COEF before the reset");
     expect_register(dmat_address(1, 2), 32'hFFF, 32'hFFF, "DMAT before the reset");
     @(posedge clk);
@@ -1735,7 +1752,7 @@ module jtr_top_tb;
     axi_write(dmat_address(1, 2), 32'h0000_0ABC);
     expect_register(dmat_address(1, 2), 32'h0000_0ABC, 32'h0000_0FFF, "DMAT field");
     axi_write(CTRL, 32'hFFFF_FFFE);
-    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL width");
+    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL width");
     axi_write(path_offset_address(1), 32'h0000_01FE);
     expect_register(path_offset_address(1), 32'h0000_00FE, 32'hFFFF_FFFF, "PATH_OFFSET width");
     axi_write(path_offset_address(1), 32'h0);
@@ -2406,14 +2423,12 @@ module jtr_top_tb;
   string kind_name [6] = '{"no update at A or A + 1", "update at A", "update at A + 1", "RREADY held low",
                            "ignored write", "restarting write"};
 
-  task automatic load_plan();
+  task automatic load_plan(input int last_kind, input int last_part);
     string path;
     for (int i = 0; i < PLAN_MAX; i++)
       plan_mem[i] = '1;
     plan_lines = int'(param_number("planned_accesses"));
-    read_hold = int'(param_number("read_hold_edges"));
-    check(plan_lines > 0 && plan_lines < PLAN_MAX, $sformatf("integral: %0d planned accesses", plan_lines));
-    check(read_hold > 0 && read_hold % 2 == 0, $sformatf("integral: RREADY held %0d edges", read_hold));
+    check(plan_lines > 0 && plan_lines < PLAN_MAX, $sformatf("%s: %0d planned accesses", test_name, plan_lines));
     if (errors > 0)
       return;
     path = {case_folder, "plan.hex"};
@@ -2421,7 +2436,7 @@ module jtr_top_tb;
       $readmemh(path, plan_mem);
     check(plan_mem[plan_lines - 1] !== '1 && plan_mem[plan_lines] === '1, $sformatf("%s disagrees with params.txt", path));
     for (int i = 0; i < plan_lines; i++)
-      check(plan_mem[i][67:64] <= RESTART_WRITE && plan_mem[i][71:68] <= 1,
+      check(plan_mem[i][67:64] <= last_kind && plan_mem[i][71:68] <= last_part,
             $sformatf("%s: access %0d of an unknown kind or part", path, i));
   endtask
 
@@ -2508,7 +2523,9 @@ module jtr_top_tb;
     load_case("integral");
     if (errors > 0)
       return;
-    load_plan();
+    load_plan(RESTART_WRITE, 1);
+    read_hold = int'(param_number("read_hold_edges"));
+    check(read_hold > 0 && read_hold % 2 == 0, $sformatf("integral: RREADY held %0d edges", read_hold));
     second_line = int'(param_number("second_part_line"));
     check(second_line > 0 && second_line < stim_lines && expect2_lines > 0, "integral: no second part");
     if (errors > 0)
@@ -2547,6 +2564,299 @@ module jtr_top_tb;
     end
   endtask
 
+  // LOOP HOLD
+  // Case hold is played in six parts, each from a restart, with the plan's
+  // accesses at edges counted from line 0 of each part. The kinds are a
+  // LOOP_INTEGRAL read, one taken while HOLD stops every update since the
+  // last one it sees, a CTRL read, a CTRL write and a restarting write.
+  localparam int LOOP_READ = 0;
+  localparam int HELD_READ = 1;
+  localparam int CTRL_READ = 2;
+  localparam int CTRL_WRITE = 3;
+  localparam int RESTARTING_WRITE = 4;
+  localparam int HOLD_PARTS = 6;
+
+  string hold_kind_name [5] = '{"loops running", "loops held", "CTRL read", "CTRL write", "restarting write"};
+  int hold_kind_count [5];
+  int hold_writes_done;
+  bit held_seen [4];
+  logic [31:0] held_value [4];
+  longint held_edge [4];
+
+  // The value written for {HOLD, RUN}. Fault hold_bit puts HOLD in bit 2.
+  function automatic logic [31:0] ctrl_value(input logic [1:0] hold_run);
+    if (fault == "hold_bit")
+      return {29'h0, hold_run[1], 1'b0, hold_run[0]};
+    return {30'h0, hold_run};
+  endfunction
+
+  function automatic void forget_held();
+    for (int a = 0; a < 4; a++)
+      held_seen[a] = 1'b0;
+  endfunction
+
+  // A request presented between edges A - 3 and A - 2 is taken at A. Faults
+  // hold_late and hold_early take every planned CTRL write one aclk cycle
+  // late or early, which the plan leaves room for.
+  task automatic hold_access(input logic [71:0] entry, input int part, input longint first_edge);
+    int kind;
+    int antenna;
+    longint offset;
+    longint taken;
+    logic [11:0] address;
+    logic [31:0] data;
+    string access;
+    string label;
+    kind = int'(entry[67:64]);
+    offset = longint'(entry[63:44]);
+    address = entry[43:32];
+    if (kind == CTRL_WRITE && fault == "hold_late")
+      offset += 2;
+    if (kind == CTRL_WRITE && fault == "hold_early")
+      offset -= 2;
+    taken = first_edge + offset;
+    access = "read of";
+    if (kind >= CTRL_WRITE)
+      access = "write to";
+    label = $sformatf("hold part %0d: %s %03h planned at T0+%0d (edge %0d, %s)", part, access, address, offset,
+                      taken, hold_kind_name[kind]);
+    while (edge_number < taken - 3)
+      @(negedge clk);
+    check(edge_number == taken - 3, $sformatf("%s: the previous access ended at edge %0d", label, edge_number));
+    hold_kind_count[kind]++;
+
+    if (kind >= CTRL_WRITE) begin
+      data = kind == CTRL_WRITE ? ctrl_value(entry[1:0]) : entry[31:0];
+      if (kind == CTRL_WRITE) begin
+        $display("hold part %0d: CTRL = %0d taken at T0+%0d (edge %0d); the model's update at T0+%0d follows the old HOLD, the one at T0+%0d the new",
+                 part, entry[1:0], offset, taken, param_number($sformatf("hold_write_%0d", hold_writes_done), 3),
+                 param_number($sformatf("hold_write_%0d", hold_writes_done), 4));
+        hold_writes_done++;
+      end
+      axi_write(address, data, 1'b1);
+      check(last_aw_edge == taken && last_w_edge == taken, $sformatf("%s: taken at edge %0d", label, last_aw_edge));
+      check(last_b_edge == taken + WRITE_RESPONSE_EDGES, $sformatf("%s: response handshake at edge %0d, due at %0d",
+                                                                   label, last_b_edge, taken + WRITE_RESPONSE_EDGES));
+      forget_held();
+      return;
+    end
+
+    axi_read(address, data, 1'b1);
+    check(last_ar_edge == taken, $sformatf("%s: taken at edge %0d", label, last_ar_edge));
+    check(last_r_edge == taken + READ_RESPONSE_EDGES, $sformatf("%s: response handshake at edge %0d, due at %0d",
+                                                               label, last_r_edge, taken + READ_RESPONSE_EDGES));
+    if (kind == CTRL_READ) begin
+      check(data === entry[31:0], $sformatf("%s: CTRL reads %08h, expected %08h ({HOLD, RUN})", label, data, entry[31:0]));
+      return;
+    end
+    antenna = int'(address[3:2]);
+    if (kind == HELD_READ && held_seen[antenna])
+      check(data === held_value[antenna], $sformatf("hold part %0d: LOOP_INTEGRAL[%0d] changed while HOLD is 1: %08h at T0+%0d, %08h at T0+%0d",
+                                                    part, antenna, held_value[antenna], held_edge[antenna], data, offset));
+    if (kind == HELD_READ && !held_seen[antenna]) begin
+      held_seen[antenna] = 1'b1;
+      held_value[antenna] = data;
+      held_edge[antenna] = offset;
+    end
+    check(data === entry[31:0], $sformatf("%s: %08h, model %08h", label, data, entry[31:0]));
+  endtask
+
+  task automatic follow_hold_plan(input int part, input longint first_edge);
+    forget_held();
+    for (int i = 0; i < plan_lines; i++)
+      if (plan_mem[i][71:68] == part)
+        hold_access(plan_mem[i], part, first_edge);
+  endtask
+
+  // Plays a part from line 0 at an aclk edge, with its planned accesses, and
+  // compares its words, their first and last edges and the clamp bits.
+  task automatic play_hold_part(input int part, inout int word_first);
+    longint first_edge;
+    int first_line;
+    int last_line;
+    int words;
+    string label;
+    first_line = int'(param_number("part_first_line", part));
+    last_line = part + 1 < HOLD_PARTS ? int'(param_number("part_first_line", part + 1)) - 1 : stim_lines - 1;
+    words = int'(param_number("part_words", part));
+    label = $sformatf("hold part %0d", part);
+    east_reset();
+    align_to_aclk(first_edge);
+    fork
+      play_lines(first_line, last_line);
+      follow_hold_plan(part, first_edge);
+    join
+    wait_cycles(DRAIN_CYCLES);
+    check(east_count == words, $sformatf("%s: %0d east words, model %0d", label, east_count, words));
+    void'(compare_words(0, word_first, 0, east_count < words ? east_count : words, label));
+    if (east_count > 0) begin
+      $display("%s: first word at T0+%0d (model %0d), last at T0+%0d (model %0d)", label, east_edge[0] - first_edge,
+               param_number("part_first_east_edge", part), east_edge[east_count - 1] - first_edge,
+               param_number("part_last_east_edge", part));
+      check(east_edge[0] - first_edge == param_number("part_first_east_edge", part)
+            && east_edge[east_count - 1] - first_edge == param_number("part_last_east_edge", part),
+            $sformatf("%s: east word timing differs from the model", label));
+    end
+    expect_register(STATUS, 32'(param_hex("part_clamp", part)), 32'hFFFF_FFFF, {label, ": STATUS at the end"});
+    axi_write(STATUS, 32'hF);
+    word_first += words;
+  endtask
+
+  task automatic hold_core_reset(input int cycles);
+    @(posedge clk);
+    #1.0;
+    rst_n = 1'b0;
+    wait_cycles(cycles);
+  endtask
+
+  task automatic run_hold();
+    int word_first;
+    longint release_edge;
+    longint high_edge;
+    longint accept_edge;
+    int ar_start;
+    int r_start;
+    int aw_start;
+    int b_start;
+    int waited;
+
+    load_case("hold");
+    if (errors > 0)
+      return;
+    load_plan(RESTARTING_WRITE, HOLD_PARTS - 1);
+    check(param_number("parts") == HOLD_PARTS, "hold: the case has another number of parts");
+    check(param_number("hold_writes") > 0, "hold: no planned CTRL write");
+    if (errors > 0)
+      return;
+
+    // CTRL READBACK WITH THE CORE STOPPED
+    // A readback error does not stop the run, so the loops show it as well.
+    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "hold: CTRL after reset");
+    axi_write(CTRL, ctrl_value(2'b10));
+    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "hold: CTRL after a write of 2");
+    axi_write(CTRL, ctrl_value(2'b11));
+    expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "hold: CTRL after a write of 3");
+    axi_write(CTRL, ctrl_value(2'b01));
+    expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "hold: CTRL after a write of 1");
+    axi_write(CTRL, 32'hFFFF_FFFE);
+    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "hold: CTRL after a write of fffffffe");
+    axi_write(CTRL, 32'hFFFF_FFFC);
+    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "hold: CTRL after a write of fffffffc");
+    program_case();
+    word_first = 0;
+    hold_writes_done = 0;
+
+    // PARTS 0 AND 1, EACH ENDED BY A RESTARTING WRITE WITH HOLD SET
+    // Part 0 locks the loops, holds them twice and ends with a DESKEW write,
+    // part 1 starts held and ends with a PATH_OFFSET write.
+    play_hold_part(0, word_first);
+    play_hold_part(1, word_first);
+
+    // CORE RESET WITH HOLD SET, WHICH IT KEEPS
+    play_hold_part(2, word_first);
+    hold_core_reset(5);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(4);
+    expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "hold: CTRL after a core reset with HOLD set");
+    play_hold_part(3, word_first);
+
+    // CORE RESET WITH HOLD WRITTEN AT ITS END
+    // rst_n is first sampled high at the aclk edge e, and the CTRL write is
+    // taken at e, so HOLD holds from e + 1, the first cycle after the reset.
+    expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "hold: CTRL before the second core reset");
+    hold_core_reset(5);
+    align_to_aclk(release_edge);
+    release_edge += 4;
+    wait_cycles(3);
+    fork
+      axi_write(CTRL, ctrl_value(fault == "hold_after_reset" ? 2'b01 : 2'b11), 1'b1);
+      begin
+        wait_cycles(2);
+        rst_n = 1'b1;
+      end
+    join
+    $display("hold: rst_n first sampled high at edge %0d, CTRL = 3 taken at edge %0d, HOLD from edge %0d",
+             release_edge, last_aw_edge, release_edge + 1);
+    check(last_aw_edge == release_edge && last_w_edge == release_edge,
+          $sformatf("hold: CTRL write at the end of the core reset taken at edge %0d, planned at %0d", last_aw_edge, release_edge));
+    play_hold_part(4, word_first);
+
+    // AXI RESET WITH HOLD SET, WHICH IT CLEARS
+    // A read waits through the reset and must find CTRL at 0.
+    axi_write(CTRL, ctrl_value(2'b11));
+    expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "hold: CTRL before the AXI reset");
+    @(posedge clk);
+    #1.0;
+    s_axi_aresetn = 1'b0;
+    @(negedge clk);
+    ar_start = ar_count;
+    r_start = r_count;
+    s_axi_araddr = CTRL;
+    s_axi_arvalid = 1'b1;
+    wait_cycles(6);
+    s_axi_aresetn = 1'b1;
+    waited = 0;
+    while (r_count == r_start && waited < AXI_TIMEOUT) begin
+      @(negedge clk);
+      waited++;
+      if (ar_count > ar_start)
+        s_axi_arvalid = 1'b0;
+    end
+    s_axi_arvalid = 1'b0;
+    check(r_count == r_start + 1 && read_log[r_start % READ_LOG] === 32'h0,
+          $sformatf("hold: CTRL read through the AXI reset reads %08h, expected 00000000", read_log[r_start % READ_LOG]));
+
+    // AXI RESET WITH HOLD WRITTEN AT ITS END
+    // The write waits through the reset, so it is the first request taken.
+    wait_cycles(4);
+    @(posedge clk);
+    #1.0;
+    s_axi_aresetn = 1'b0;
+    @(negedge clk);
+    aw_start = aw_count;
+    b_start = b_count;
+    s_axi_awaddr = CTRL;
+    s_axi_wdata = ctrl_value(2'b10);
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    wait_cycles(6);
+    s_axi_aresetn = 1'b1;
+    high_edge = aclk_en ? edge_number + 1 : edge_number + 2;
+    waited = 0;
+    while (b_count == b_start && waited < AXI_TIMEOUT) begin
+      @(negedge clk);
+      waited++;
+      if (aw_count > aw_start) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+      end
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    accept_edge = last_aw_edge;
+    $display("hold: s_axi_aresetn first sampled high at the aclk edge %0d, CTRL = 2 taken at edge %0d, HOLD from edge %0d",
+             high_edge, accept_edge, accept_edge + 1);
+    check(b_count == b_start + 1 && accept_edge >= high_edge && accept_edge <= high_edge + 10,
+          "hold: CTRL write not taken within 4 aclk cycles after the AXI reset");
+    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "hold: CTRL written after the AXI reset");
+
+    // The registers again, then a RUN write from 0 to 1 with HOLD set.
+    for (int i = 0; i < regs_lines - 1; i++)
+      axi_write(regs_mem[i][43:32], regs_mem[i][31:0]);
+    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "hold: CTRL after the case's registers");
+    axi_write(CTRL, ctrl_value(2'b11));
+    play_hold_part(5, word_first);
+
+    check(word_first == expect_lines, $sformatf("hold: parts hold %0d words, expect.hex %0d", word_first, expect_lines));
+    check(hold_writes_done == param_number("hold_writes"), $sformatf("hold: %0d CTRL writes made", hold_writes_done));
+    for (int kind = 0; kind <= RESTARTING_WRITE; kind++) begin
+      $display("hold: %0d accesses with %s", hold_kind_count[kind], hold_kind_name[kind]);
+      check(hold_kind_count[kind] > 0, $sformatf("hold: no planned access with %s", hold_kind_name[kind]));
+    end
+  endtask
+
   // The folder two levels above a file, with its slash, or "" for a path
   // with fewer levels.
   function automatic string tree_root(input string path);
@@ -2560,6 +2870,89 @@ module jtr_top_tb;
     return "";
   endfunction
 
+  // SECOND TEST OF A RUN
+  // +then=NAME plays a second test after the first, from both resets as at
+  // power-up. They fall in the low phase of clk ahead of an edge that is not
+  // an aclk edge, and the edges are counted from 0 again, so the second test
+  // sees the same edge numbers and aclk phase as in a run of its own. The
+  // block's RAMs and its flops without a reset keep what the first test left.
+  string then_name = "";
+
+  task automatic restart_run(input string name);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    west_idle();
+    if (aclk_en)
+      @(negedge clk);
+    close_test();
+    $display("%s follows %s: both resets at edge %0d, edges counted from 0 again", name, test_name, edge_number);
+
+    // BENCH STATE AS AT POWER-UP
+    edge_number = 0;
+    test_name = name;
+    errors = 0;
+    checks = 0;
+    messages = 0;
+    assertion_failures.delete();
+    taken_writes = 0;
+    taken_reads = 0;
+    timed_writes = 0;
+    timed_reads = 0;
+    aw_count = 0;
+    w_count = 0;
+    b_count = 0;
+    ar_count = 0;
+    r_count = 0;
+    last_aw_edge = 0;
+    last_w_edge = 0;
+    last_b_edge = 0;
+    last_ar_edge = 0;
+    last_r_edge = 0;
+    east_count = 0;
+    line_now = -1;
+    playing = 1'b0;
+    noise_state = 32'h1234_5678;
+    for (int kind = 0; kind < 6; kind++)
+      kind_count[kind] = 0;
+    for (int kind = 0; kind < 5; kind++)
+      hold_kind_count[kind] = 0;
+    hold_writes_done = 0;
+    watchdog_end = $realtime + watchdog_cycles * period_ns;
+
+    // Fault then_without_reset leaves both resets high, which the second
+    // test must see.
+    if (fault != "then_without_reset") begin
+      rst_n = 1'b0;
+      s_axi_aresetn = 1'b0;
+      power_up();
+    end
+    if (name == "xcheck")
+      fail("xcheck starts from unknown resets at time 0 and cannot follow another test");
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "latency": run_latency();
+      "gaps": run_gaps();
+      "offsets": run_plain_case("offsets");
+      "skip": run_skip();
+      "clamp": run_clamp();
+      "coefchange": run_coefchange();
+      "core_reset": run_core_reset();
+      "axi_reset": run_axi_reset();
+      "axi": run_axi();
+      "frame": run_frame();
+      "xcheck": run_xcheck();
+      "integral": run_integral();
+      "hold": run_hold();
+      default: fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   // RUN SELECTION
   // The cases are read from the tree that holds this bench, so that a
   // patched copy of the sources runs its own cases from the project's root
@@ -2568,6 +2961,8 @@ module jtr_top_tb;
     case_root = {tree_root(`__FILE__), "tests/cases/"};
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    if ($value$plusargs("then=%s", then_name))
+      $display("test %s, then %s", test_name, then_name);
     if ($value$plusargs("cases=%s", case_root))
       $display("cases from %s", case_root);
     if ($value$plusargs("fault=%s", fault))
@@ -2590,22 +2985,12 @@ module jtr_top_tb;
     if (test_name == "xcheck")
       checks_armed = 1'b1;
     power_up();
-    case (test_name)
-      "workload": run_workload();
-      "latency": run_latency();
-      "gaps": run_gaps();
-      "offsets": run_plain_case("offsets");
-      "skip": run_skip();
-      "clamp": run_clamp();
-      "coefchange": run_coefchange();
-      "core_reset": run_core_reset();
-      "axi_reset": run_axi_reset();
-      "axi": run_axi();
-      "frame": run_frame();
-      "xcheck": run_xcheck();
-      "integral": run_integral();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    run_test(test_name);
+    if (then_name != "") begin
+      restart_run(then_name);
+      if (errors == 0)
+        run_test(then_name);
+    end
     finish_run();
   end
 
diff --git a/tb/run_verilator.sh b/tb/run_verilator.sh
index b6ee43a..552598c 100755
--- a/tb/run_verilator.sh
+++ b/tb/run_verilator.sh
@@ -4,7 +4,7 @@ cd "$(dirname "$0")/.."
 
 tests=("$@")
 if [ ${#tests[@]} -eq 0 ]; then
-  tests=(workload latency gaps offsets skip clamp coefchange core_reset axi_reset axi frame integral xcheck)
+  tests=(workload latency gaps offsets skip clamp coefchange core_reset axi_reset axi frame integral hold integral+hold xcheck)
 fi
 period_ns=${PERIOD_NS:-7.518}
 work=build/tb/verilator
@@ -24,10 +24,15 @@ printf 'build %.1f s\n' "$(echo "$built - $start" | bc)"
 # RUNS
 failed=0
 total=0
+# A name FIRST+SECOND runs SECOND after FIRST in one simulation (+then).
 for test in "${tests[@]}"; do
   log="$work/$test.log"
+  plusargs=(+test="${test%%+*}")
+  if [ "$test" != "${test%%+*}" ]; then
+    plusargs+=(+then="${test#*+}")
+  fi
   begin=$(date +%s.%N)
-  timeout 60 "$work/obj/Vjtr_top_tb" +test="$test" +period_ns="$period_ns" > "$log" 2>&1
+  timeout 60 "$work/obj/Vjtr_top_tb" "${plusargs[@]}" +period_ns="$period_ns" > "$log" 2>&1
   status=$?
   end=$(date +%s.%N)
   seconds=$(echo "$end - $begin" | bc)
@@ -41,7 +46,7 @@ for test in "${tests[@]}"; do
     failed=$((failed + 1))
   fi
   figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
-  printf '%-11s %s %6.2f s  %s\n' "$test" "$verdict" "$seconds" "$figures"
+  printf '%-13s %s %6.2f s  %s\n' "$test" "$verdict" "$seconds" "$figures"
 done
 printf 'runs %.2f s, %d of %d failed\n' "$total" "$failed" "${#tests[@]}"
 [ "$failed" -eq 0 ]
