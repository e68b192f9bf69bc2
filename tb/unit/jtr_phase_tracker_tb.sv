// Random updates played to the phase tracker alone and compared with the expected outputs.
module jtr_phase_tracker_tb;
  import jtr_pkg::*;

  localparam int UPDATES_MAX = 1 << 20;
  localparam int SHOWN_MAX = 10;

  // TRACKER
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    step_valid = 1'b0;
  logic [3:0][PHASE_W-1:0] step = 'x;
  logic [3:0]              locked = 'x;
  logic                    phase_valid;
  logic [3:0][PHASE_W-1:0] phase_step;
  logic                    phase_skip;
  logic [3:0]              clamp_hit;
  logic [3:0]              at_floor;

  jtr_phase_tracker dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  // Stimulus: restart, idle cycles before the update, lock flags, step.
  // Expected: at_floor, clamp_hit, phase_skip, phase_step after the update.
  logic [31:0] update_count [1];
  logic [79:0] stimulus [UPDATES_MAX];
  logic [79:0] expected [UPDATES_MAX];
  int          updates;

  // CHECKS
  int mismatches = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void compare(string name, int index, logic [15:0] got, logic [15:0] want);
    checks++;
    if (got !== want) begin
      mismatches++;
      if (mismatches <= SHOWN_MAX)
        $display("mismatch at update %0d, cycle %0d: %s is %h, expected %h", index, cycle, name, got, want);
    end
  endfunction

  // Compared at the falling edge: the registered outputs of the update before, the
  // floor flags of the phases it left, and the clamp flags of the update now driven.
  logic        last_valid = 1'b0;
  int          last_index = -1;
  logic [3:0]  floor_now = 4'h0;

  task automatic check_cycle(input int index);
    @(negedge clk);
    compare("phase_valid", index, 16'(phase_valid), 16'(last_valid));
    if (last_valid) begin
      for (int a = 0; a < 4; a++)
        compare($sformatf("phase_step[%0d]", a), last_index, phase_step[a], expected[last_index][16*a +: 16]);
      compare("phase_skip", last_index, 16'(phase_skip), 16'(expected[last_index][68]));
    end
    compare("at_floor", index, 16'(at_floor), 16'(floor_now));
    compare("clamp_hit", index, 16'(clamp_hit), step_valid ? 16'(expected[index][75:72]) : 16'h0);
    @(posedge clk);
    last_valid = step_valid;
    if (step_valid) begin
      last_index = index;
      floor_now = expected[index][79:76];
    end
    #1;
  endtask

  function automatic void finish(string reason);
    if (reason != "")
      $display("%s", reason);
    if (reason == "" && mismatches == 0 && checks > 0) begin
      $display("TRACKER PASS %0d updates, %0d checks, 0 mismatches", updates, checks);
    end else begin
      $error("phase tracker check failed");
      $display("TRACKER FAIL %0d updates, %0d checks, %0d mismatches", updates, checks, mismatches);
    end
    $finish;
  endfunction

  // RUN
  initial begin
    string folder;
    logic  restart;
    int    gap;

    if (!$value$plusargs("vectors=%s", folder))
      finish("no +vectors=FOLDER given");
    $readmemh({folder, "/count.hex"}, update_count);
    updates = update_count[0];
    if ($isunknown(update_count[0]) || updates <= 0 || updates > UPDATES_MAX)
      finish($sformatf("%s/count.hex gives %h updates", folder, update_count[0]));
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, updates - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, updates - 1);
    if ($isunknown(stimulus[updates - 1]) || $isunknown(expected[updates - 1]))
      finish($sformatf("%s holds fewer than %0d updates", folder, updates));

    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int i = 0; i < updates; i++) begin
      restart = stimulus[i][76];
      gap = stimulus[i][75:68];

      // The reset is asynchronous, so its outputs are checked before the clock.
      if (restart) begin
        rst_n = 1'b0;
        step_valid = 1'b0;
        #1;
        last_valid = 1'b0;
        floor_now = 4'h0;
        compare("phase_valid in reset", i, 16'(phase_valid), 16'h0);
        compare("phase_skip in reset", i, 16'(phase_skip), 16'h0);
        check_cycle(i);
        rst_n = 1'b1;
      end

      step_valid = 1'b0;
      step = 'x;
      locked = 'x;
      repeat (gap)
        check_cycle(i);

      step_valid = 1'b1;
      step = stimulus[i][63:0];
      locked = stimulus[i][67:64];
      check_cycle(i);
    end

    step_valid = 1'b0;
    step = 'x;
    locked = 'x;
    check_cycle(updates);
    finish("");
  end

endmodule
