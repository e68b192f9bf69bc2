`timescale 1ns / 1ps

module jtr_top_tb;

  localparam int STIM_MAX = 40960;
  localparam int EXPECT_MAX = 20480;
  localparam int REGS_MAX = 256;
  localparam int EAST_MAX = 24576;
  localparam int READ_LOG = 256;
  localparam int SAMPLE_MAX = 2048;
  localparam int DRAIN_CYCLES = 80;
  localparam int AXI_TIMEOUT = 96;
  localparam int WRITE_RESPONSE_EDGES = 4;      // handshake to BVALID seen, clk edges
  localparam int READ_RESPONSE_EDGES = 4;
  localparam int PATH_READ_RESPONSE_EDGES = 8;  // 0x400 to 0x7FC
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int MESSAGE_LIMIT = 40;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] FRAME_LEN = 12'h008;
  localparam logic [11:0] FRAME_SLIP = 12'h00C;

  localparam logic [23:0] UNIT_TAP = 24'h400000;
  localparam logic [11:0] KI_HELD = 12'h09C;

  // CLOCKS, RESETS AND TEST PINS
  real period_ns = 7.518;
  logic clk = 1'b0;
  logic aclk_en = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // WEST
  logic [3:0] west_valid = 4'h0;
  logic [23:0] west_iq [4] = '{default: 24'h000000};

  // EAST
  wire [19:0] str0_soft, str1_soft, str2_soft, str3_soft;
  wire [7:0] str0_dec, str1_dec, str2_dec, str3_dec;
  wire str0_valid, str1_valid, str2_valid, str3_valid;
  wire str0_frame, str1_frame, str2_frame, str3_frame;

  // AXI
  logic [11:0] s_axi_awaddr = 12'h000;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'h0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic [11:0] s_axi_araddr = 12'h000;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  jtr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk_en       (aclk_en),
    .ant0_iq       (west_iq[0]),
    .ant1_iq       (west_iq[1]),
    .ant2_iq       (west_iq[2]),
    .ant3_iq       (west_iq[3]),
    .ant0_valid    (west_valid[0]),
    .ant1_valid    (west_valid[1]),
    .ant2_valid    (west_valid[2]),
    .ant3_valid    (west_valid[3]),
    .str0_soft     (str0_soft),
    .str1_soft     (str1_soft),
    .str2_soft     (str2_soft),
    .str3_soft     (str3_soft),
    .str0_dec      (str0_dec),
    .str1_dec      (str1_dec),
    .str2_dec      (str2_dec),
    .str3_dec      (str3_dec),
    .str0_valid    (str0_valid),
    .str1_valid    (str1_valid),
    .str2_valid    (str2_valid),
    .str3_valid    (str3_valid),
    .str0_frame    (str0_frame),
    .str1_frame    (str1_frame),
    .str2_frame    (str2_frame),
    .str3_frame    (str3_frame),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [3:0] east_valid = {str3_valid, str2_valid, str1_valid, str0_valid};
  wire [3:0] east_frame = {str3_frame, str2_frame, str1_frame, str0_frame};
  wire [111:0] east_data = {str3_soft, str3_dec, str2_soft, str2_dec, str1_soft, str1_dec, str0_soft, str0_dec};

  // MONITOR STATE
  longint edge_number = 0;
  bit checks_armed = 1'b0;
  bit rst_low_before = 1'b1;

  // RESULTS
  int errors = 0;
  int checks = 0;
  string test_name = "";
  string case_root;           // tests/cases/ of the tree that holds this bench
  string fault = "";          // deliberate bench error, for showing that a check fails

  int messages = 0;
  int taken_writes = 0;
  int taken_reads = 0;
  int timed_writes = 0;        // responses checked for their edge
  int timed_reads = 0;

  function automatic void fail(input string message);
    errors++;
    messages++;
    if (messages <= MESSAGE_LIMIT)
      $display("ERROR edge %0d: %s", edge_number, message);
    else if (messages == MESSAGE_LIMIT + 1)
      $display("ERROR further messages suppressed");
  endfunction

  // Port assertions print their first few failures each, and count the rest.
  int assertion_failures [string];

  function automatic void assertion_failed(input string name, input string message);
    if (!assertion_failures.exists(name))
      assertion_failures[name] = 0;
    assertion_failures[name]++;
    errors++;
    if (assertion_failures[name] <= 3)
      $display("ERROR edge %0d: %s: %s", edge_number, name, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // A run that chains a second test reports each test on its own, and
  // passes only when both do.
  int tests_failed = 0;

  function automatic void close_test();
    $display("AXI response time checked on %0d of %0d writes and %0d of %0d reads taken",
             timed_writes, taken_writes, timed_reads, taken_reads);
    foreach (assertion_failures[name])
      $display("assertion %s failed %0d times", name, assertion_failures[name]);
    if (errors == 0 && checks > 0) begin
      $display("%s: %0d checks", test_name, checks);
    end else begin
      $display("%s: %0d checks, %0d errors", test_name, checks, errors);
      tests_failed++;
    end
  endfunction

  task automatic finish_run();
    close_test();
    if (tests_failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, clk period %.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // WATCHDOG
  // A chained test moves the end on, so that each test has the whole budget.
  int watchdog_cycles;
  realtime watchdog_end;

  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = WATCHDOG_CYCLES;
    #1;
    watchdog_end = $realtime + watchdog_cycles * period_ns;
    while (watchdog_end - $realtime > 0.001)
      #(watchdog_end - $realtime);
    fail($sformatf("watchdog: %0d cycles without an end", watchdog_cycles));
    finish_run();
  end

  // MONITOR
  // Every check below samples the ports just before the edge, so a word
  // registered at edge e is seen at edge e + 1 and logged as edge e.
  logic [112:0] east_word [EAST_MAX];
  longint east_edge [EAST_MAX];
  int east_count = 0;

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  longint last_aw_edge = 0;
  longint last_w_edge = 0;
  longint last_b_edge = 0;
  longint last_ar_edge = 0;
  longint last_r_edge = 0;
  logic [31:0] read_log [READ_LOG];
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [1:0] b_stalled_resp;
  logic [31:0] r_stalled_data;
  logic [1:0] r_stalled_resp;

  // RESPONSE TIME
  bit aw_open = 1'b0;
  bit w_open = 1'b0;
  bit b_expected = 1'b0;
  longint b_due = 0;
  longint b_taken_edge = 0;
  logic [11:0] b_address;
  bit r_expected = 1'b0;
  longint r_due = 0;
  longint r_taken_edge = 0;
  logic [11:0] r_address;
  bit axi_reset_fell = 1'b0;

  function automatic string lateness(input logic response_valid);
    if (response_valid === 1'b1)
      return $sformatf("early, valid at edge %0d where it was due", edge_number);
    return "late, valid still low";
  endfunction

  // A reset shorter than an aclk cycle can fall between two samples of the
  // monitor, so its edge is kept here.
  always @(negedge s_axi_aresetn)
    axi_reset_fell = 1'b1;

  always @(posedge clk) begin
    edge_number = edge_number + 1;
    watch_east();
    if (aclk_en)
      watch_axi();
    aclk_en <= ~aclk_en;
  end

  task automatic watch_east();
    if (checks_armed) begin
      east_valids_known: assert (!$isunknown(east_valid) && !$isunknown(east_frame))
        else assertion_failed("east_valids_known", $sformatf("east valid or frame unknown: %b %b", east_valid, east_frame));
      east_valids_equal: assert (east_valid == 4'b0000 || east_valid == 4'b1111)
        else assertion_failed("east_valids_equal", $sformatf("east valids differ: %b", east_valid));
      east_frames_equal: assert (east_frame == 4'b0000 || east_frame == 4'b1111)
        else assertion_failed("east_frames_equal", $sformatf("east frames differ: %b", east_frame));
      east_frame_with_valid: assert ((east_frame & ~east_valid) == 4'b0000)
        else assertion_failed("east_frame_with_valid", $sformatf("frame %b without valid %b", east_frame, east_valid));
      if (east_valid[0] === 1'b1) begin
        east_data_known: assert (!$isunknown(east_data))
          else assertion_failed("east_data_known", "east word unknown while valid");
      end
    end
    if (checks_armed && rst_low_before && !rst_n) begin
      east_quiet_in_core_reset: assert (east_valid === 4'b0000 && east_frame === 4'b0000)
        else assertion_failed("east_quiet_in_core_reset", $sformatf("east valid %b during core reset", east_valid));
    end
    rst_low_before = !rst_n;
    if (east_valid[0] === 1'b1 && east_count < EAST_MAX) begin
      east_word[east_count] = {east_frame[0], east_data};
      east_edge[east_count] = edge_number - 1;
      east_count++;
    end
  endtask

  task automatic watch_axi();
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit ar_taken;
    bit r_taken;
    aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
    w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
    b_taken = s_axi_bvalid === 1'b1 && s_axi_bready;
    ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    r_taken = s_axi_rvalid === 1'b1 && s_axi_rready;

    if (checks_armed) begin
      axi_outputs_known: assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        else assertion_failed("axi_outputs_known", "AXI handshake output unknown");
      axi_resp_known: assert (!$isunknown({s_axi_bresp, s_axi_rresp}))
        else assertion_failed("axi_resp_known", $sformatf("BRESP %b or RRESP %b unknown", s_axi_bresp, s_axi_rresp));
      if (s_axi_bvalid === 1'b1) begin
        axi_bresp_okay: assert (s_axi_bresp === 2'b00)
          else assertion_failed("axi_bresp_okay", $sformatf("BRESP %b", s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1) begin
        axi_rdata_known: assert (!$isunknown(s_axi_rdata))
          else assertion_failed("axi_rdata_known", "RDATA unknown while RVALID");
        axi_rresp_okay: assert (s_axi_rresp === 2'b00)
          else assertion_failed("axi_rresp_okay", $sformatf("RRESP %b", s_axi_rresp));
      end
    end

    if (!s_axi_aresetn || axi_reset_fell) begin
      aw_open = 1'b0;
      w_open = 1'b0;
      b_expected = 1'b0;
      r_expected = 1'b0;
      axi_reset_fell = 1'b0;
    end

    if (!s_axi_aresetn) begin
      if (checks_armed) begin
        axi_quiet_in_reset: assert (s_axi_awready !== 1'b1 && s_axi_wready !== 1'b1 && s_axi_arready !== 1'b1
                                    && s_axi_bvalid !== 1'b1 && s_axi_rvalid !== 1'b1)
          else assertion_failed("axi_quiet_in_reset", "AXI channel active while s_axi_aresetn is low");
      end
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      return;
    end

    if (b_stalled) begin
      axi_b_held: assert (s_axi_bvalid === 1'b1 && s_axi_bresp === b_stalled_resp)
        else assertion_failed("axi_b_held", "write response dropped or changed before BREADY");
    end
    if (r_stalled) begin
      axi_r_held: assert (s_axi_rvalid === 1'b1 && s_axi_rdata === r_stalled_data && s_axi_rresp === r_stalled_resp)
        else assertion_failed("axi_r_held", "read data dropped or changed before RREADY");
    end
    b_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_stalled_resp = s_axi_bresp;
    r_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_stalled_data = s_axi_rdata;
    r_stalled_resp = s_axi_rresp;

    // A response is checked at the first edge that sees its valid, or at
    // the edge where it is due, whichever comes first.
    if (b_expected && (s_axi_bvalid === 1'b1 || edge_number >= b_due)) begin
      timed_writes++;
      axi_b_time: assert (s_axi_bvalid === 1'b1 && edge_number == b_due)
        else assertion_failed("axi_b_time", $sformatf("write to %03h taken at edge %0d answered %s at edge %0d",
                                                      b_address, b_taken_edge, lateness(s_axi_bvalid), b_due));
      b_expected = 1'b0;
    end
    if (r_expected && (s_axi_rvalid === 1'b1 || edge_number >= r_due)) begin
      timed_reads++;
      axi_r_time: assert (s_axi_rvalid === 1'b1 && edge_number == r_due)
        else assertion_failed("axi_r_time", $sformatf("read of %03h taken at edge %0d answered %s at edge %0d",
                                                      r_address, r_taken_edge, lateness(s_axi_rvalid), r_due));
      r_expected = 1'b0;
    end

    if (b_taken) begin
      axi_b_after_request: assert (b_count < aw_count && b_count < w_count)
        else assertion_failed("axi_b_after_request", "write response without an accepted write");
      b_count++;
      last_b_edge = edge_number;
    end
    if (r_taken) begin
      axi_r_after_request: assert (r_count < ar_count)
        else assertion_failed("axi_r_after_request", "read data without an accepted read");
      read_log[r_count % READ_LOG] = s_axi_rdata;
      r_count++;
      last_r_edge = edge_number;
    end
    if (aw_taken) begin
      aw_count++;
      last_aw_edge = edge_number;
    end
    if (w_taken) begin
      w_count++;
      last_w_edge = edge_number;
    end
    if (ar_taken) begin
      ar_count++;
      last_ar_edge = edge_number;
    end

    // A write is taken once both its address and its data are.
    if (aw_taken) begin
      aw_open = 1'b1;
      b_address = s_axi_awaddr;
    end
    if (w_taken)
      w_open = 1'b1;
    if (aw_open && w_open) begin
      aw_open = 1'b0;
      w_open = 1'b0;
      taken_writes++;
      b_expected = 1'b1;
      b_taken_edge = edge_number;
      b_due = edge_number + WRITE_RESPONSE_EDGES;
    end
    if (ar_taken) begin
      taken_reads++;
      r_expected = 1'b1;
      r_taken_edge = edge_number;
      r_due = edge_number + (s_axi_araddr[11:10] == 2'b01 ? PATH_READ_RESPONSE_EDGES : READ_RESPONSE_EDGES);
      r_address = s_axi_araddr;
    end
  endtask

  // CYCLES
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(6);
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    wait_cycles(12);
    checks_armed = 1'b1;
  endtask

  // AXI MASTER
  // Requests are presented at the falling edge, so each aclk edge sees
  // stable inputs. The monitor counts handshakes, which the tasks wait on.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input bit now = 1'b0);
    int aw_goal;
    int w_goal;
    int b_goal;
    int waited;
    if (!now)
      @(negedge clk);
    aw_goal = aw_count + 1;
    w_goal = w_count + 1;
    b_goal = b_count + 1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (b_count < b_goal) begin
      @(negedge clk);
      if (aw_count >= aw_goal)
        s_axi_awvalid = 1'b0;
      if (w_count >= w_goal)
        s_axi_wvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write of %08h to %03h not answered", data, address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input bit now = 1'b0);
    int ar_goal;
    int r_goal;
    int waited;
    if (!now)
      @(negedge clk);
    ar_goal = ar_count + 1;
    r_goal = r_count + 1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    data = 32'hDEAD_BEEF;
    while (r_count < r_goal) begin
      @(negedge clk);
      if (ar_count >= ar_goal)
        s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not answered", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    data = read_log[(r_goal - 1) % READ_LOG];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input string label = "");
    logic [31:0] value;
    axi_read(address, value);
    check((value & mask) === (expected & mask),
          $sformatf("%s register %03h reads %08h, expected %08h under mask %08h", label, address, value, expected, mask));
  endtask

  // REGISTER MAP
  function automatic logic [11:0] deskew_address(input int stream);
    return 12'(12'h010 + 4 * stream);
  endfunction

  function automatic logic [11:0] dmat_address(input int antenna, input int stream);
    return 12'(12'h040 + 16 * antenna + 4 * stream);
  endfunction

  function automatic logic [11:0] kp_address(input int antenna);
    return 12'(12'h080 + 4 * antenna);
  endfunction

  function automatic logic [11:0] ki_address(input int antenna);
    return 12'(12'h090 + 4 * antenna);
  endfunction

  function automatic logic [11:0] loop_integral_address(input int antenna);
    return 12'(12'h0A0 + 4 * antenna);
  endfunction

  function automatic logic [11:0] path_offset_address(input int path);
    return 12'(12'h400 + 12'h100 * path);
  endfunction

  function automatic logic [11:0] path_status_address(input int path);
    return 12'(12'h404 + 12'h100 * path);
  endfunction

  function automatic logic [11:0] coef_address(input int path, input int antenna, input int tap);
    return 12'(12'h400 + 12'h100 * path + 4 * (16 + 4 * antenna + tap));
  endfunction

  // CASE FILES
  logic [99:0] stim_mem [STIM_MAX];
  logic [112:0] expect_mem [EXPECT_MAX];
  logic [112:0] expect2_mem [EXPECT_MAX];
  logic [112:0] expect_alt_mem [EXPECT_MAX];
  logic [43:0] regs_mem [REGS_MAX];
  logic [43:0] regs_alt_mem [REGS_MAX];
  logic [31:0] count_mem [6];
  int stim_lines;
  int expect_lines;
  int regs_lines;
  int expect2_lines;
  int alt_lines;
  int regs_alt_lines;
  string case_folder = "";

  // WEST DRIVER
  int line_now = -1;
  bit playing = 1'b0;
  longint line_edge [STIM_MAX];

  task automatic drive_west(input logic [99:0] line);
    @(negedge clk);
    west_valid = line[99:96];
    for (int a = 0; a < 4; a++)
      west_iq[a] = line[24 * a +: 24];
  endtask

  task automatic west_idle();
    @(negedge clk);
    west_valid = 4'h0;
    for (int a = 0; a < 4; a++)
      west_iq[a] = 24'h000000;
  endtask

  // Callers that wait on line_now clear it before they fork.
  task automatic play_lines(input int first, input int last);
    playing = 1'b1;
    for (int i = first; i <= last; i++) begin
      drive_west(stim_mem[i]);
      line_edge[i] = edge_number + 1;
      line_now = i;
    end
    west_idle();
    playing = 1'b0;
  endtask

  task automatic east_reset();
    east_count = 0;
  endtask


  function automatic bit file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // A line count that disagrees with count.hex shows as a sentinel left in
  // place (file too short) or overwritten past the end (file too long).
  task automatic load_case(input string name);
    string path;
    case_folder = {case_root, name, "/"};
    for (int i = 0; i < 6; i++)
      count_mem[i] = 32'h0;
    for (int i = 0; i < STIM_MAX; i++)
      stim_mem[i] = '1;
    for (int i = 0; i < EXPECT_MAX; i++) begin
      expect_mem[i] = '1;
      expect2_mem[i] = '1;
      expect_alt_mem[i] = '1;
    end
    for (int i = 0; i < REGS_MAX; i++) begin
      regs_mem[i] = '1;
      regs_alt_mem[i] = '1;
    end

    path = {case_folder, "count.hex"};
    if (file_present(path))
      $readmemh(path, count_mem);
    stim_lines = count_mem[0];
    expect_lines = count_mem[1];
    regs_lines = count_mem[2];
    expect2_lines = count_mem[3];
    alt_lines = count_mem[4];
    regs_alt_lines = count_mem[5];
    check(stim_lines > 0 && stim_lines < STIM_MAX, $sformatf("%s: %0d stim lines", name, stim_lines));
    check(expect_lines > 0 && expect_lines < EXPECT_MAX, $sformatf("%s: %0d expect lines", name, expect_lines));
    check(regs_lines > 0 && regs_lines < REGS_MAX, $sformatf("%s: %0d register writes", name, regs_lines));
    check(expect2_lines < EXPECT_MAX && alt_lines < EXPECT_MAX && regs_alt_lines < REGS_MAX,
          $sformatf("%s: second part too long", name));
    if (errors > 0)
      return;

    path = {case_folder, "stim.hex"};
    if (file_present(path))
      $readmemh(path, stim_mem);
    check(stim_mem[stim_lines - 1] !== '1 && stim_mem[stim_lines] === '1, $sformatf("%s disagrees with count.hex", path));
    path = {case_folder, "expect.hex"};
    if (file_present(path))
      $readmemh(path, expect_mem);
    check(expect_mem[expect_lines - 1] !== '1 && expect_mem[expect_lines] === '1, $sformatf("%s disagrees with count.hex", path));
    path = {case_folder, "regs.hex"};
    if (file_present(path))
      $readmemh(path, regs_mem);
    check(regs_mem[regs_lines - 1] !== '1 && regs_mem[regs_lines] === '1, $sformatf("%s disagrees with count.hex", path));
    check(regs_mem[regs_lines - 1] === {12'h000, 32'h1}, $sformatf("%s does not end with CTRL = 1", path));
    if (expect2_lines > 0) begin
      path = {case_folder, "expect2.hex"};
      if (file_present(path))
        $readmemh(path, expect2_mem);
      check(expect2_mem[expect2_lines - 1] !== '1 && expect2_mem[expect2_lines] === '1, $sformatf("%s disagrees with count.hex", path));
    end
    if (alt_lines > 0) begin
      path = {case_folder, "expect_alt.hex"};
      if (file_present(path))
        $readmemh(path, expect_alt_mem);
      check(expect_alt_mem[alt_lines - 1] !== '1 && expect_alt_mem[alt_lines] === '1, $sformatf("%s disagrees with count.hex", path));
    end
    if (regs_alt_lines > 0) begin
      path = {case_folder, "regs_alt.hex"};
      if (file_present(path))
        $readmemh(path, regs_alt_mem);
      check(regs_alt_mem[regs_alt_lines - 1] !== '1 && regs_alt_mem[regs_alt_lines] === '1, $sformatf("%s disagrees with count.hex", path));
    end
    void'(file_present({case_folder, "params.txt"}));
    $display("case %s: %0d lines, %0d words, %0d register writes", name, stim_lines, expect_lines, regs_lines);
  endtask

  // The entry of params.txt under key, one word (position 0 is the first
  // value after the key). Missing entries give an empty string.
  function automatic string param_text(input string key, input int position = 0);
    int fd;
    string line;
    string words [$];
    string word;
    fd = $fopen({case_folder, "params.txt"}, "r");
    if (fd == 0)
      return "";
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      words.delete();
      word = "";
      for (int i = 0; i < line.len(); i++) begin
        // character codes, since one simulator reads "\r" as a plain r
        if (line[i] == 8'd32 || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13) begin
          if (word.len() > 0)
            words.push_back(word);
          word = "";
        end else begin
          word = {word, string'(line[i])};
        end
      end
      if (word.len() > 0)
        words.push_back(word);
      if (words.size() > position + 1 && words[0] == key) begin
        $fclose(fd);
        return words[position + 1];
      end
    end
    $fclose(fd);
    return "";
  endfunction

  function automatic longint param_number(input string key, input int position = 0);
    string text;
    longint value;
    text = param_text(key, position);
    value = -1;
    if (text == "")
      fail($sformatf("%sparams.txt has no entry %0d under %s", case_folder, position, key));
    else if ((text[0] < "0" || text[0] > "9") && text[0] != "-")
      fail($sformatf("params.txt: %s is not a number: %s", key, text));
    // atoi() takes no sign in the four-state simulator, which reads -1 as 0.
    else if (text[0] == "-")
      value = -text.substr(1, text.len() - 1).atoi();
    else
      value = text.atoi();
    return value;
  endfunction

  function automatic longint param_hex(input string key, input int position = 0);
    string text;
    longint value;
    text = param_text(key, position);
    value = -1;
    if (text == "")
      fail($sformatf("%sparams.txt has no entry %0d under %s", case_folder, position, key));
    else if (text.len() > 2 && text.substr(0, 1) == "0x")
      value = text.substr(2, text.len() - 1).atohex();
    else
      value = text.atohex();
    return value;
  endfunction

  function automatic real param_real(input string key, input int position = 0);
    string text;
    text = param_text(key, position);
    if (text == "") begin
      fail($sformatf("%sparams.txt has no entry %0d under %s", case_folder, position, key));
      return -1.0;
    end
    if ((text[0] < "0" || text[0] > "9") && text[0] != "-") begin
      fail($sformatf("params.txt: %s is not a number: %s", key, text));
      return -1.0;
    end
    return text.atoreal();
  endfunction

  task automatic program_case();
    for (int i = 0; i < regs_lines; i++)
      axi_write(regs_mem[i][43:32], regs_mem[i][31:0]);
    wait_cycles(10);
  endtask

  // COMPARISON
  function automatic logic [112:0] reference_word(input int source, input int index);
    case (source)
      0: return expect_mem[index];
      1: return expect2_mem[index];
      default: return expect_alt_mem[index];
    endcase
  endfunction

  function automatic string describe(input logic [112:0] word);
    string text;
    text = $sformatf("frame %0d", word[112]);
    for (int k = 0; k < 4; k++)
      text = {text, $sformatf(" s%0d %0d,%0d/%h", k, $signed(word[28 * k + 18 +: 10]),
                              $signed(word[28 * k + 8 +: 10]), word[28 * k +: 8])};
    return text;
  endfunction

  function automatic int compare_words(input int source, input int reference_first, input int east_first,
                                       input int count, input string label);
    int mismatches;
    logic [112:0] wanted;
    logic [112:0] seen;
    mismatches = 0;
    for (int i = 0; i < count; i++) begin
      wanted = reference_word(source, reference_first + i);
      seen = east_word[east_first + i];
      checks++;
      if (seen !== wanted) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s word %0d (edge %0d): seen %s, model %s", label, reference_first + i,
                         east_edge[east_first + i], describe(seen), describe(wanted)));
        else
          errors++;
      end
    end
    $display("%s: %0d words compared, %0d differ", label, count, mismatches);
    return mismatches;
  endfunction

  function automatic void compare_edges(input string prefix, input int east_first, input int count,
                                        input longint start_edge, input string label);
    longint first_model;
    longint last_model;
    longint first_seen;
    longint last_seen;
    first_model = param_number({prefix, "first_east_edge"});
    last_model = param_number({prefix, "last_east_edge"});
    if (count <= 0) begin
      fail($sformatf("%s: no east words", label));
      return;
    end
    first_seen = east_edge[east_first] - start_edge;
    last_seen = east_edge[east_first + count - 1] - start_edge;
    $display("%s: first word at T0+%0d (model %0d), last at T0+%0d (model %0d)",
             label, first_seen, first_model, last_seen, last_model);
    check(first_seen == first_model && last_seen == last_model, $sformatf("%s: east word timing differs from the model", label));
  endfunction

  task automatic compare_end_status(input string prefix);
    expect_register(STATUS, 32'(param_hex({prefix, "clamp_end"})), 32'hFFFF_FFFF, "STATUS at the end");
    for (int k = 0; k < 4; k++)
      expect_register(path_status_address(k), 32'(param_hex({prefix, "path_status_end"}, k)),
                      32'hFFFF_FFFF, $sformatf("PATH_STATUS of path %0d at the end", k));
  endtask

  task automatic run_plain_case(input string name);
    int mismatches;
    load_case(name);
    if (errors > 0)
      return;
    program_case();
    east_reset();
    play_lines(0, stim_lines - 1);
    west_idle();
    wait_cycles(DRAIN_CYCLES);
    check(east_count == expect_lines, $sformatf("%s: %0d east words, model %0d", name, east_count, expect_lines));
    mismatches = compare_words(0, 0, 0, east_count < expect_lines ? east_count : expect_lines, name);
    compare_edges("", 0, east_count, line_edge[0], name);
    compare_end_status("");
  endtask

  // SPECIFICATION ARITHMETIC
  function automatic logic signed [9:0] saturate_10(input longint value);
    if (value > 511)
      return 10'sd511;
    if (value < -512)
      return -10'sd512;
    return 10'(value);
  endfunction

  // Farrow output at mu = 0 and base 0, which the tests that own the loop keep.
  function automatic logic signed [9:0] interpolated(input logic signed [11:0] sample);
    longint h0;
    h0 = 6 * longint'(sample);
    return saturate_10((h0 * 683 + 8192) >>> 14);
  endfunction

  // Stream word for a unit main tap on the stream's own antenna.
  function automatic logic [27:0] unit_stream_word(input logic [23:0] iq);
    logic signed [9:0] y_i;
    logic signed [9:0] y_q;
    logic [3:0] index_i;
    logic [3:0] index_q;
    y_i = interpolated(iq[23:12]);
    y_q = interpolated(iq[11:0]);
    index_i = 4'((int'(y_i) + 512) >>> 6);
    index_q = 4'((int'(y_q) + 512) >>> 6);
    return {y_i, y_q, index_i, index_q};
  endfunction

  // WORKLOAD
  task automatic poll_status();
    logic [31:0] value;
    while (playing) begin
      wait_cycles(480);
      if (!playing)
        break;
      axi_read(STATUS, value);
      for (int k = 0; k < 4; k++)
        axi_read(path_status_address(k), value);
    end
  endtask

  task automatic run_workload();
    int mismatches;
    real cycles_per_symbol;
    load_case("workload");
    if (errors > 0)
      return;
    program_case();
    east_reset();
    playing = 1'b1;
    fork
      play_lines(0, stim_lines - 1);
      poll_status();
    join
    west_idle();
    wait_cycles(DRAIN_CYCLES);
    check(east_count == expect_lines, $sformatf("workload: %0d east words, model %0d", east_count, expect_lines));
    mismatches = compare_words(0, 0, 0, east_count < expect_lines ? east_count : expect_lines, "workload");
    compare_edges("", 0, east_count, line_edge[0], "workload");
    compare_end_status("");
    if (east_count > 1) begin
      cycles_per_symbol = real'(east_edge[east_count - 1] - east_edge[0]) / real'(east_count - 1);
      $display("FIGURE cycles_per_symbol %.4f", cycles_per_symbol);
    end else begin
      fail("workload: too few east words for the throughput figure");
    end
  endtask

  // GAPS
  task automatic run_gaps();
    run_plain_case("gaps");
    for (int k = 0; k < 4; k++)
      expect_register(path_status_address(k), 32'h1, 32'h1, $sformatf("PATH_STATUS.SKEW of path %0d", k));
    for (int k = 0; k < 4; k++)
      axi_write(path_status_address(k), 32'h1);
    for (int k = 0; k < 4; k++)
      expect_register(path_status_address(k), 32'h0, 32'h1, $sformatf("PATH_STATUS.SKEW of path %0d after its clear", k));
  endtask

  // SKIP
  // A second case in one run starts from RUN cleared and the sticky bits
  // cleared, since the end status is compared with the model's.
  task automatic next_case();
    axi_write(CTRL, 32'h0);
    axi_write(STATUS, 32'hF);
    for (int k = 0; k < 4; k++)
      axi_write(path_status_address(k), 32'h3);
  endtask

  task automatic run_skip();
    run_plain_case("skip");
    $display("skip: the model takes %0d slot skips", param_number("skips"));
    check(param_number("skips") > 0, "skip: the case has no skips");

    // PENDING SKIPS ACROSS GAPS
    next_case();
    run_plain_case("pending");
    $display("pending: the model takes %0d slot skips, up to %0d pending", param_number("skips"),
             param_number("pending_peak"));
    check(param_number("pending_peak") >= 9, "pending: the case never has 9 skips pending");
  endtask

  // LOOP DRIFT
  // The cases come from a transmitter slower than two samples a symbol. The
  // lock that the model reached over the last lock_symbols symbols is in
  // params.txt and must meet the bars below. A case whose lock points lie at
  // an end of the range leaves the trackers held there, so they clamp. A case
  // whose loops lock thousands of symbols in has its skips judged over the
  // last symbols alone, because the phase does not follow the rate before.
  localparam int LOCK_SPREAD = 512;             // tracker spread, 1/8 sample
  localparam int LOCK_RIGHT_PERCENT = 95;

  task automatic check_lock(input string name, input bit held_at_end = 1'b0, input bit late_lock = 1'b0,
                            input longint spread_bar = LOCK_SPREAD, input int right_percent = LOCK_RIGHT_PERCENT);
    longint symbols;
    longint skips;
    real expected;
    real expected_last;
    longint right;
    longint lock_skips;
    symbols = param_number("lock_symbols");
    skips = param_number("skips");
    lock_skips = param_number("lock_skips");
    expected = param_real("expected_skips");
    $display("%s: over the last %0d symbols %0d clamps, %0d skips, tracker spread %0d, %0d symbols apart, %0d steps of one symbol; %0d skips, %.2f expected",
             name, symbols, param_number("lock_clamps"), lock_skips, param_number("lock_tracker_spread"),
             param_number("lock_streams_apart"), param_number("lock_symbol_steps"), skips, expected);
    $display("%s: decisions right %0d %0d %0d %0d, bars %0d%% of decisions and a tracker spread of %0d", name,
             param_number("lock_decisions_right", 0), param_number("lock_decisions_right", 1),
             param_number("lock_decisions_right", 2), param_number("lock_decisions_right", 3), right_percent, spread_bar);
    check(symbols >= 500, $sformatf("%s: lock judged over %0d symbols", name, symbols));
    if (!held_at_end)
      check(param_number("lock_clamps") == 0, $sformatf("%s: a tracker clamps in the last symbols", name));
    check(param_number("lock_tracker_spread") <= spread_bar,
          $sformatf("%s: trackers %0d apart in the last symbols, %0d allowed", name, param_number("lock_tracker_spread"),
                    spread_bar));
    check(param_number("lock_streams_apart") == 0, $sformatf("%s: streams on different symbols", name));
    check(param_number("lock_symbol_steps") == symbols - 1,
          $sformatf("%s: %0d of %0d words one symbol after the last", name, param_number("lock_symbol_steps"), symbols - 1));
    for (int k = 0; k < 4; k++) begin
      right = param_number("lock_decisions_right", k);
      check(right * 100 >= symbols * right_percent && right <= symbols,
            $sformatf("%s: %0d of %0d decisions of stream %0d right", name, right, symbols, k));
    end
    // With no rate offset a skip may still come while the loops acquire.
    if (late_lock) begin
      expected_last = expected * real'(symbols) / real'(param_number("symbols") + param_number("dropped_slots"));
      check(real'(lock_skips) > expected_last - 1.0 && real'(lock_skips) < expected_last + 1.0,
            $sformatf("%s: %0d skips in the last symbols where the rate offset gives %.2f", name, lock_skips,
                      expected_last));
    end else if (expected >= 1.0)
      check(skips > 0 && real'(skips) > expected - 1.0 && real'(skips) < expected + 1.0,
            $sformatf("%s: %0d skips where the rate offset gives %.2f", name, skips, expected));
    else
      check(lock_skips == 0, $sformatf("%s: %0d skips in the last symbols where the rate offset gives %.2f",
                                       name, lock_skips, expected));
  endtask

  task automatic run_drift();
    run_plain_case("drift");
    check_lock("drift");
    next_case();
    run_plain_case("drift_preamble");
    check_lock("drift_preamble");
    next_case();
    run_plain_case("drift_kept");
    check_lock("drift_kept");
  endtask

  // LOCKED STREAMS
  // From the first word made with a phase that follows the loop update that
  // locked it, each stream must step one transmitted symbol a word, apart
  // from the moves allowed in params.txt: none for the stream that locked
  // first, one for the others, which join the antennas locked before them.
  // Every stream must lock before the last lock_symbols words, over which
  // the lock itself is judged.
  task automatic check_locked_streams(input string name);
    longint words;
    longint symbols;
    longint from [4];
    longint steps;
    longint together;
    longint allowed;
    int first;
    words = param_number("east_words");
    symbols = param_number("lock_symbols");
    check(words == expect_lines, $sformatf("%s: params.txt gives %0d words, count.hex %0d", name, words, expect_lines));
    first = -1;
    for (int k = 0; k < 4; k++) begin
      from[k] = param_number("locked_from_word", k);
      steps = param_number("steps_after_lock", k);
      together = param_number("steps_on_one_symbol", k);
      allowed = param_number("moves_allowed", k);
      $display("%s: stream %0d locked from word %0d, steps other than one symbol after it %0d (%0d with the streams on one symbol), allowed %0d",
               name, k, from[k], steps, together, allowed);
      check(from[k] >= 0, $sformatf("%s: stream %0d never locks", name, k));
      check(from[k] <= words - symbols,
            $sformatf("%s: stream %0d locks at word %0d, within the last %0d words", name, k, from[k], symbols));
      check(allowed == 0 || allowed == 1, $sformatf("%s: %0d moves allowed on stream %0d", name, allowed, k));
      check(steps <= allowed, $sformatf("%s: stream %0d steps other than one symbol %0d times after its lock at word %0d, %0d allowed",
                                        name, k, steps, from[k], allowed));
      check(together == 0, $sformatf("%s: stream %0d steps other than one symbol %0d times after its lock with the four streams on one symbol",
                                     name, k, together));
      if (allowed == 0) begin
        check(first < 0, $sformatf("%s: streams %0d and %0d both allowed no move", name, first, k));
        first = k;
      end
    end
    check(first >= 0, $sformatf("%s: every stream allowed a move", name));
    for (int k = 0; k < 4; k++)
      if (first >= 0 && k != first && from[k] >= 0)
        check(from[k] > from[first] || (from[k] == from[first] && k > first),
              $sformatf("%s: stream %0d locked before stream %0d, which is allowed no move", name, k, first));
  endtask

  // In end_reference an antenna that has not locked is stopped at the lower
  // end on the reference's symbol, and in slow_close the loops follow a slow
  // transmitter up from the end before they lock. Their antennas lie up to
  // 0.85 sample apart, so the spread bar takes in the delays as in wide.
  // The loops of slow_close lock thousands of symbols in, so its skips are
  // judged over the last symbols, as in locked_acquire.
  task automatic run_lower_end_case(input string name, input bit late_lock);
    run_plain_case(name);
    check_lock(name, 1'b0, late_lock, LOCK_SPREAD + delay_spread());
    check_locked_streams(name);
    check_east_alignment(name);
  endtask

  // Lock points at an end of the range with noise, then a slow transmitter
  // followed without a preamble while one antenna still acquires, then the
  // two cases at the lower end.
  task automatic run_locked();
    run_plain_case("locked_noise");
    check_lock("locked_noise", 1'b1);
    check_locked_streams("locked_noise");
    if (errors > 0) begin
      $display("locked_acquire: not played after a failed first case");
      return;
    end
    next_case();
    run_plain_case("locked_acquire");
    check_lock("locked_acquire", 1'b0, 1'b1);
    check_locked_streams("locked_acquire");
    if (errors > 0) begin
      $display("end_reference: not played after a failed earlier case");
      return;
    end
    next_case();
    run_lower_end_case("end_reference", 1'b0);
    if (errors > 0) begin
      $display("slow_close: not played after a failed earlier case");
      return;
    end
    next_case();
    run_lower_end_case("slow_close", 1'b1);
  endtask

  // SYMBOL ALIGNMENT
  // Every case comes from a transmitter at exactly half the sample rate, and
  // the model's lock must meet the drift bars. The block's own words then
  // show whether its streams are on one symbol: the decisions of each stream
  // over the last lock_symbols words are matched against the model's, shifted
  // by up to ALIGN_SHIFT words either way, and all four streams must match
  // best at one shift. A stream a symbol off the others matches one word away.
  localparam int ALIGN_SHIFT = 2;

  task automatic check_east_alignment(input string name, input int right_percent = LOCK_RIGHT_PERCENT);
    longint symbols;
    int best_shift [4];
    int best_agreed [4];
    int agreed;
    string shifts;
    string counts;
    symbols = param_number("lock_symbols");
    if (symbols <= 0 || east_count < symbols + ALIGN_SHIFT || expect_lines < symbols + 2 * ALIGN_SHIFT) begin
      fail($sformatf("%s: %0d east words, too few to match %0d symbols", name, east_count, symbols));
      return;
    end

    // Shift s pairs the block's word j with the model's word j + s.
    for (int k = 0; k < 4; k++) begin
      best_shift[k] = 0;
      best_agreed[k] = -1;
      for (int shift = -ALIGN_SHIFT; shift <= ALIGN_SHIFT; shift++) begin
        agreed = 0;
        for (int i = 1; i <= symbols; i++)
          if (east_word[east_count - ALIGN_SHIFT - i][28 * k +: 8]
              === expect_mem[expect_lines - ALIGN_SHIFT - i + shift][28 * k +: 8])
            agreed++;
        if (agreed > best_agreed[k]) begin
          best_agreed[k] = agreed;
          best_shift[k] = shift;
        end
      end
    end

    shifts = "";
    counts = "";
    for (int k = 0; k < 4; k++) begin
      shifts = {shifts, $sformatf(" %0d", best_shift[k])};
      counts = {counts, $sformatf(" %0d", best_agreed[k])};
    end
    $display("%s: east streams against the model's decisions over the last %0d words: shifts%s, matches%s",
             name, symbols, shifts, counts);
    check(best_shift[1] == best_shift[0] && best_shift[2] == best_shift[0] && best_shift[3] == best_shift[0],
          $sformatf("%s: streams on different symbols at the east port, shifts%s against the model", name, shifts));
    for (int k = 0; k < 4; k++)
      check(best_agreed[k] * 100 >= symbols * right_percent,
            $sformatf("%s: stream %0d matches %0d of the model's last %0d decisions at best", name, k,
                      best_agreed[k], symbols));
  endtask

  // WIDE DELAYS
  // The antennas of wide and wide_low lie up to 0.3 and 0.5 sample apart, so
  // their trackers lock that far apart on one symbol. Their spread bar is
  // LOCK_SPREAD plus the spread of samples_late at 4096 a sample (1229 and
  // 2048). wide must get every decision right, in the model's figures and in
  // the block's words. wide_low keeps the usual bar, because stream 0's lock
  // point lies where even a locked loop gets about one decision in a hundred
  // wrong on that signal.
  function automatic longint delay_spread();
    real late;
    real earliest;
    real latest;
    for (int k = 0; k < 4; k++) begin
      late = param_real("samples_late", k);
      if (k == 0 || late < earliest)
        earliest = late;
      if (k == 0 || late > latest)
        latest = late;
    end
    return longint'((latest - earliest) * 4096.0);
  endfunction

  task automatic run_wide_case(input string name, input int right_percent);
    run_plain_case(name);
    check_lock(name, 1'b0, 1'b0, LOCK_SPREAD + delay_spread(), right_percent);
    check_east_alignment(name, right_percent);
  endtask

  task automatic run_align();
    run_plain_case("align");
    check_lock("align");
    check_east_alignment("align");
    if (errors > 0) begin
      $display("align_acquire: not played after a failed first case");
      return;
    end
    next_case();
    run_plain_case("align_acquire");
    check_lock("align_acquire");
    check_east_alignment("align_acquire");
    if (errors > 0) begin
      $display("wide: not played after a failed earlier case");
      return;
    end
    next_case();
    run_wide_case("wide", 100);
    if (errors > 0) begin
      $display("wide_low: not played after a failed earlier case");
      return;
    end
    next_case();
    run_wide_case("wide_low", LOCK_RIGHT_PERCENT);
  endtask

  // CLAMP
  task automatic run_clamp();
    logic [31:0] status;
    longint clamp_end;
    run_plain_case("clamp");
    clamp_end = param_hex("clamp_end");
    check(clamp_end[3:0] == 4'hF, $sformatf("clamp: the case clamps antennas %h, not all four", clamp_end[3:0]));
    axi_read(STATUS, status);
    $display("clamp: STATUS %08h, model CLAMP %h", status, clamp_end);
    axi_write(STATUS, 32'h0);
    expect_register(STATUS, 32'(clamp_end), 32'hFFFF_FFFF, "STATUS after writing 0");
    axi_write(STATUS, 32'(~clamp_end & 32'hF));
    expect_register(STATUS, 32'(clamp_end), 32'hFFFF_FFFF, "STATUS after writing the clear bits");
    axi_write(STATUS, 32'(clamp_end));
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after its W1C clear");
  endtask

  // COEFFICIENT CHANGE
  task automatic run_coefchange();
    longint write_line;
    longint response_edge [4];
    int switch_index [4];
    bit switched;
    logic [27:0] seen;
    logic [27:0] old_value;
    logic [27:0] new_value;
    int mark;
    int markers;
    longint frame_write_edge;
    int last_marker;
    int spacing_errors;
    load_case("coefchange");
    if (errors > 0)
      return;
    check(regs_alt_lines > 0 && alt_lines == expect_lines, "coefchange: second part missing or of another length");
    write_line = param_number("suggested_write_line");
    for (int k = 0; k < 4; k++) begin
      response_edge[k] = 0;
      switch_index[k] = -1;
    end
    program_case();
    east_reset();
    line_now = -1;
    fork
      play_lines(0, stim_lines - 1);
      begin
        wait (line_now >= write_line);
        for (int i = 0; i < regs_alt_lines; i++) begin
          axi_write(regs_alt_mem[i][43:32], regs_alt_mem[i][31:0]);
          if (regs_alt_mem[i][43:32] >= 12'h400)
            response_edge[(regs_alt_mem[i][43:32] - 12'h400) >> 8] = last_b_edge;
        end
        // same values again, while the stream runs
        for (int i = 0; i < regs_lines; i++)
          if (regs_mem[i][43:32] == FRAME_LEN || (regs_mem[i][43:32] >= 12'h040 && regs_mem[i][43:32] < 12'h0A0))
            axi_write(regs_mem[i][43:32], regs_mem[i][31:0]);
      end
    join
    west_idle();
    wait_cycles(DRAIN_CYCLES);

    check(east_count == expect_lines, $sformatf("coefchange: %0d east words, model %0d", east_count, expect_lines));
    for (int k = 0; k < 4; k++) begin
      switched = 1'b0;
      for (int i = 0; i < east_count && i < expect_lines; i++) begin
        seen = east_word[i][28 * k +: 28];
        old_value = expect_mem[i][28 * k +: 28];
        new_value = expect_alt_mem[i][28 * k +: 28];
        checks++;
        if (!switched && seen === old_value)
          continue;
        if (!switched && seen === new_value) begin
          switched = 1'b1;
          switch_index[k] = i;
          continue;
        end
        if (switched && seen === new_value)
          continue;
        fail($sformatf("coefchange stream %0d word %0d (edge %0d): %0d,%0d is neither the old %0d,%0d nor the new %0d,%0d",
                       k, i, east_edge[i], $signed(seen[27:18]), $signed(seen[17:8]), $signed(old_value[27:18]),
                       $signed(old_value[17:8]), $signed(new_value[27:18]), $signed(new_value[17:8])));
        break;
      end
      if (switch_index[k] < 0) begin
        fail($sformatf("coefchange: stream %0d never took the new COEF", k));
      end else begin
        $display("coefchange: stream %0d switches at word %0d, edge %0d, write response at edge %0d",
                 k, switch_index[k], east_edge[switch_index[k]], response_edge[k]);
        check(east_edge[switch_index[k]] > response_edge[k],
              $sformatf("coefchange: stream %0d took the new COEF before the write response", k));
      end
    end
    for (int i = 0; i < east_count && i < expect_lines; i++)
      check(east_word[i][112] === expect_mem[i][112], $sformatf("coefchange: frame of word %0d", i));
    compare_edges("", 0, east_count, line_edge[0], "coefchange");

    // Gains, matrix and frame length change with the stream running.
    mark = east_count;
    frame_write_edge = 0;
    line_now = -1;
    fork
      play_lines(0, 1399);
      begin
        wait (line_now >= 300);
        for (int a = 0; a < 4; a++) begin
          axi_write(kp_address(a), 32'(3 + a));
          axi_write(ki_address(a), 32'(a & 1));
          axi_write(dmat_address(a, a), 32'(1000 + 8 * a));
          axi_write(dmat_address(a, (a + 1) % 4), 32'hFF0);
        end
        axi_write(FRAME_LEN, 32'd40);
        frame_write_edge = last_b_edge;
      end
    join
    west_idle();
    wait_cycles(DRAIN_CYCLES);
    spacing_errors = 0;
    check(east_count - mark > 600, $sformatf("coefchange: %0d words in the second part", east_count - mark));
    for (int i = mark + 1; i < east_count; i++)
      if (east_edge[i] - east_edge[i - 1] != 2)
        spacing_errors++;
    check(spacing_errors == 0, $sformatf("coefchange: east cadence broken %0d times after mid-traffic writes", spacing_errors));
    markers = 0;
    last_marker = -1;
    for (int i = mark; i < east_count; i++) begin
      if (east_edge[i] <= frame_write_edge + 30 || !east_word[i][112])
        continue;
      if (last_marker >= 0)
        check(i - last_marker == 40, $sformatf("coefchange: markers %0d words apart after FRAME_LEN = 40", i - last_marker));
      last_marker = i;
      markers++;
    end
    check(markers >= 5, $sformatf("coefchange: %0d markers after FRAME_LEN = 40", markers));
  endtask

  // CORE RESET
  task automatic run_core_reset();
    longint assert_line;
    longint release_line;
    longint first_line;
    longint reset_edge;
    longint release_edge;
    longint write_response;
    logic [31:0] frame_len_case;
    logic [31:0] value;
    int before_count;
    int after_first;
    longint registered;
    int mismatches;
    load_case("restart");
    if (errors > 0)
      return;
    assert_line = param_number("reset_asserted_after_line");
    release_line = param_number("reset_released_line");
    first_line = param_number("restart_first_line");
    check(expect2_lines > 0, "restart: expect2.hex is empty");
    check(first_line == release_line + 3, "restart: first line after the reset is not the release line + 3");
    frame_len_case = 32'd1024;
    for (int i = 0; i < regs_lines; i++)
      if (regs_mem[i][43:32] == FRAME_LEN)
        frame_len_case = regs_mem[i][31:0];
    program_case();
    east_reset();
    reset_edge = 0;
    line_now = -1;
    fork
      play_lines(0, stim_lines - 1);
      begin
        wait (line_now == assert_line);
        @(posedge clk);
        #1.0;
        rst_n = 1'b0;
        reset_edge = edge_number;
        axi_write(FRAME_LEN, 32'd77);
        write_response = last_b_edge;
        check(line_now < release_line - 1, "core_reset: register write did not finish inside the reset");
        wait (line_now >= release_line - 1);
        fork
          begin
            @(negedge clk);
            rst_n = 1'b1;
            release_edge = edge_number + 1;
          end
          axi_read(FRAME_LEN, value);
        join
        $display("core_reset: rst_n low after edge %0d (line %0d), first sampled high at edge %0d (line %0d)",
                 reset_edge, assert_line, release_edge, release_line);
        check(release_edge == line_edge[release_line], "core_reset: release not at the line's edge");
        check(write_response < release_edge, "core_reset: write response came after the reset");
        check(value == 32'd77, $sformatf("core_reset: FRAME_LEN written in the reset reads %0d", value));
        axi_write(FRAME_LEN, frame_len_case);
      end
    join
    west_idle();
    wait_cycles(DRAIN_CYCLES);

    before_count = 0;
    while (before_count < east_count && east_edge[before_count] <= reset_edge)
      before_count++;
    after_first = before_count;
    // The word registered at the edge of the assertion is cleared before
    // the next edge, so the port may show one word fewer than the model.
    registered = param_number("words_registered_by_reset");
    $display("core_reset: %0d words before the reset (model registers %0d), %0d after",
             before_count, registered, east_count - before_count);
    check(before_count > 100 && (before_count == registered || before_count == registered - 1),
          "core_reset: words before the reset differ from the model's count");
    mismatches = compare_words(0, 0, 0, before_count, "core_reset before");
    check(east_count - after_first == expect2_lines,
          $sformatf("core_reset: %0d words after the reset, model %0d", east_count - after_first, expect2_lines));
    mismatches = compare_words(1, 0, after_first,
                               east_count - after_first < expect2_lines ? east_count - after_first : expect2_lines,
                               "core_reset after");
    compare_edges("restarted_", after_first, east_count - after_first, line_edge[0], "core_reset after");

    run_restart_sweep();
  endtask

  // RESTART SWEEP
  // Each segment of case restarts is a run of its own from a restart. The
  // data stops at the end of a segment and the next restart comes 0 to 23
  // cycles later, first by rst_n and then by a register write, so that it
  // lands in every cycle of the last symbols' computation. The next segment
  // starts with the first sample that the restart accepts. A pulse that
  // ends at the first falling edge is sampled low at no edge, and its restart
  // accepts the sample captured 5 edges after the first edge that follows it.
  // Two junk samples go ahead of the next segment there, and must be dropped.
  localparam int SWEEP_STEPS = 24;
  localparam logic [95:0] SWEEP_JUNK = {24'h7FF800, 24'h8007FF, 24'h7FF7FF, 24'h800800};

  function automatic logic [31:0] case_register(input logic [11:0] address);
    for (int i = 0; i < regs_lines; i++)
      if (regs_mem[i][43:32] == address)
        return regs_mem[i][31:0];
    fail($sformatf("regs.hex has no write to %03h", address));
    return 32'h0;
  endfunction

  task automatic run_restart_sweep();
    int segments;
    int length;
    int words;
    longint first_edge;
    int step;
    int mark;
    int kept;
    int lowest;
    int highest;
    longint start_edge;
    longint cut_edge;
    longint accept_edge;
    longint response_edge;
    longint release_edge;
    int accept_delay;
    logic [11:0] address;
    int misplaced;
    string label;

    load_case("restarts");
    if (errors > 0)
      return;
    segments = int'(param_number("segments"));
    length = int'(param_number("segment_lines"));
    words = int'(param_number("segment_words"));
    first_edge = param_number("segment_first_edge");
    check(segments == 2 * SWEEP_STEPS + 1 && segments * length == stim_lines && segments * words == expect_lines,
          "restart sweep: the case does not have one segment a step");
    if (errors > 0)
      return;
    next_case();
    program_case();
    east_reset();
    release_edge = 0;
    response_edge = 0;
    accept_delay = 3;
    for (int segment = 0; segment < segments; segment++) begin
      mark = east_count;
      step = segment % SWEEP_STEPS;
      play_lines(segment * length, (segment + 1) * length - 1);
      start_edge = line_edge[segment * length];
      if (segment > 0 && segment <= SWEEP_STEPS)
        check(start_edge == release_edge + accept_delay,
              $sformatf("restart sweep: segment %0d starts at edge %0d, release at %0d", segment, start_edge, release_edge));
      else if (segment > SWEEP_STEPS)
        check(start_edge == response_edge + 3,
              $sformatf("restart sweep: segment %0d starts at edge %0d, response at %0d", segment, start_edge, response_edge));

      // Words registered before the restart's edge are out, none after it.
      if (segment == segments - 1) begin
        wait_cycles(DRAIN_CYCLES);
        lowest = words;
        highest = words;
        label = "restart sweep, last segment";
      end else if (segment < SWEEP_STEPS) begin
        wait_cycles(step);
        @(posedge clk);
        #1.0;
        rst_n = 1'b0;
        cut_edge = edge_number;
        wait_cycles(1 + segment % 3);
        rst_n = 1'b1;
        release_edge = edge_number + 1;
        wait_cycles(2);
        accept_delay = 3;
        if (segment % 3 == 0) begin
          accept_delay = 5;
          drive_west({4'hF, SWEEP_JUNK});
          if (fault != "sweep_junk")
            drive_west({4'hF, SWEEP_JUNK});
        end
        lowest = 0;
        while (lowest < words && start_edge + first_edge + 2 * lowest < cut_edge)
          lowest++;
        highest = lowest;
        label = $sformatf("restart sweep, segment %0d, rst_n low %0d cycles after its data", segment, step);
      end else begin
        wait_cycles(step);
        address = segment % 2 ? deskew_address(segment / 2 % 4) : path_offset_address(segment / 2 % 4);
        axi_write(address, case_register(address), 1'b1);
        accept_edge = last_aw_edge < last_w_edge ? last_w_edge : last_aw_edge;
        response_edge = last_b_edge;
        wait_cycles(1);
        lowest = 0;
        while (lowest < words && start_edge + first_edge + 2 * lowest < accept_edge)
          lowest++;
        highest = lowest;
        while (highest < words && start_edge + first_edge + 2 * highest <= response_edge + 1)
          highest++;
        label = $sformatf("restart sweep, segment %0d, write to %03h %0d cycles after its data", segment, address, step);
      end

      kept = east_count - mark;
      check(kept >= lowest && kept <= highest,
            $sformatf("%s: %0d words, model %0d to %0d", label, kept, lowest, highest));
      if (kept > words)
        kept = words;
      void'(compare_words(0, segment * words, mark, kept, label));
      misplaced = 0;
      for (int i = 0; i < kept; i++)
        if (east_edge[mark + i] != start_edge + first_edge + 2 * i)
          misplaced++;
      check(misplaced == 0, $sformatf("%s: %0d words off the model's edges", label, misplaced));
    end
  endtask

  // AXI RESET
  task automatic check_defaults(input logic [31:0] frame_len);
    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "default CTRL");
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "default STATUS");
    expect_register(FRAME_LEN, frame_len, 32'hFFFF_FFFF, "FRAME_LEN");
    expect_register(FRAME_SLIP, 32'h0, 32'hFFFF_FFFF, "default FRAME_SLIP");
    for (int k = 0; k < 4; k++)
      expect_register(deskew_address(k), 32'h0, 32'hFFFF_FFFF, "default DESKEW");
    for (int a = 0; a < 4; a++)
      for (int s = 0; s < 4; s++)
        expect_register(dmat_address(a, s), a == s ? 32'h400 : 32'h0, 32'h0000_0FFF, "default DMAT");
    for (int a = 0; a < 4; a++) begin
      expect_register(kp_address(a), 32'h0, 32'hFFFF_FFFF, "default KP");
      expect_register(ki_address(a), 32'h0, 32'hFFFF_FFFF, "default KI");
    end
    for (int k = 0; k < 4; k++) begin
      expect_register(path_offset_address(k), 32'h0, 32'hFFFF_FFFF, "default PATH_OFFSET");
      expect_register(path_status_address(k), 32'h0, 32'hFFFF_FFFF, "default PATH_STATUS");
      for (int a = 0; a < 4; a++)
        for (int t = 0; t < 4; t++)
          expect_register(coef_address(k, a, t), 32'h0, 32'hFFFF_FFFF, "default COEF");
    end
  endtask

  task automatic axi_reset_phase(input int phase, input real offset, input int cut_line);
    longint reset_edge;
    longint high_edge;
    longint accept_edge;
    int aw_start;
    int w_start;
    int b_start;
    int ar_start;
    int r_start;
    int waited;
    int seen;
    int late;
    int mismatches;
    program_case();
    east_reset();
    reset_edge = 0;
    line_now = -1;
    fork
      play_lines(0, cut_line + 60);
      begin
        wait (line_now == cut_line);
        @(posedge clk);
        #(offset);
        s_axi_aresetn = 1'b0;
        reset_edge = edge_number;
        $display("axi_reset %0d: s_axi_aresetn low %.3f ns after edge %0d (line %0d)", phase, offset, reset_edge, cut_line);

        // requests wait through the reset
        @(negedge clk);
        aw_start = aw_count;
        w_start = w_count;
        b_start = b_count;
        ar_start = ar_count;
        r_start = r_count;
        s_axi_awaddr = FRAME_LEN;
        s_axi_wdata = 32'd333;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_araddr = CTRL;
        s_axi_arvalid = 1'b1;
        wait_cycles(12);
        check(aw_count == aw_start && w_count == w_start && ar_count == ar_start,
              "axi_reset: request accepted during the reset");
        s_axi_aresetn = 1'b1;
        high_edge = aclk_en ? edge_number + 1 : edge_number + 2;
        accept_edge = 0;
        waited = 0;
        while ((b_count == b_start || r_count == r_start) && waited < AXI_TIMEOUT) begin
          @(negedge clk);
          waited++;
          if (aw_count > aw_start)
            s_axi_awvalid = 1'b0;
          if (w_count > w_start)
            s_axi_wvalid = 1'b0;
          if (ar_count > ar_start)
            s_axi_arvalid = 1'b0;
          if (accept_edge == 0 && (aw_count > aw_start || ar_count > ar_start))
            accept_edge = aw_count > aw_start ? last_aw_edge : last_ar_edge;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        wait_cycles(8);
        $display("axi_reset %0d: first aclk edge with the reset high %0d, first request accepted at %0d",
                 phase, high_edge, accept_edge);
        check(accept_edge > 0 && accept_edge <= high_edge + 10,
              "axi_reset: request not accepted within 4 aclk cycles after the reset");
        check(aw_count == aw_start + 1 && w_count == w_start + 1 && b_count == b_start + 1,
              $sformatf("axi_reset: write waiting through the reset acted %0d/%0d/%0d times",
                        aw_count - aw_start, w_count - w_start, b_count - b_start));
        check(ar_count == ar_start + 1 && r_count == r_start + 1,
              $sformatf("axi_reset: read waiting through the reset acted %0d/%0d times",
                        ar_count - ar_start, r_count - r_start));
        check(read_log[r_start % READ_LOG] == 32'h0, "axi_reset: CTRL is not 0 after the reset");
      end
    join
    west_idle();
    wait_cycles(DRAIN_CYCLES);

    // RUN clears with the registers, and the flush empties the east port.
    seen = 0;
    late = 0;
    for (int i = 0; i < east_count; i++) begin
      if (east_edge[i] <= reset_edge + 8)
        seen++;
      else
        late++;
    end
    $display("axi_reset %0d: %0d words before the flush, %0d after", phase, seen, late);
    check(seen > 100 && seen <= expect_lines, "axi_reset: too few words before the reset");
    check(late == 0, "axi_reset: east words after the AXI reset cleared RUN");
    mismatches = compare_words(0, 0, 0, seen, $sformatf("axi_reset %0d before", phase));
    check_defaults(32'd333);
  endtask

  task automatic run_axi_reset();
    real offsets [3];
    int mismatches;
    logic [11:0] address;
    logic [31:0] field;
    int taps;
    int aw_start;
    int w_start;
    load_case("workload");
    if (errors > 0)
      return;
    offsets[0] = 1.0;
    offsets[1] = period_ns / 2.0;
    offsets[2] = period_ns - 1.0;
    for (int phase = 0; phase < 3; phase++)
      axi_reset_phase(phase, offsets[phase], 500 + 211 * phase);

    // EVERY REGISTER SET, THEN RESET
    // Each field holds ones, so a register that misses the reset keeps a
    // value that the defaults check sees.
    for (int number = 0; number < SETTINGS; number++) begin
      setting(number, address, field);
      axi_write(address, number >= 30 ? 32'hFE : field);
    end
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 4; a++)
        for (int t = 0; t < 4; t++)
          axi_write(coef_address(k, a, t), 32'h00FF_FFFF);
    axi_write(CTRL, 32'h3);
    expect_register(coef_address(2, 3, 1), 32'h00FF_FFFF, 32'hFFFF_FFFF, "COEF before the reset");
    expect_register(dmat_address(1, 2), 32'hFFF, 32'hFFF, "DMAT before the reset");
    @(posedge clk);
    #1.0;
    s_axi_aresetn = 1'b0;
    wait_cycles(5);
    s_axi_aresetn = 1'b1;
    wait_cycles(12);
    check_defaults(fault == "reset_frame_len" ? 32'hFFFF : 32'd1024);

    // WRITES CUT BY THE RESET
    // s_axi_aresetn falls 0 to 11 cycles after a COEF write is presented,
    // so that the reset reaches the path in every step of the write, and
    // stays low for one cycle or for four. The register must read its
    // default afterwards.
    taps = int'(param_number("taps"));
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 4; a++)
        for (int t = 0; t < taps; t++)
          for (int cut = 0; cut < 24; cut++) begin
            int delay;
            delay = cut % 12;
            aw_start = aw_count;
            w_start = w_count;
            @(negedge clk);
            s_axi_awaddr = coef_address(k, a, t);
            s_axi_wdata = 32'h00FF_FFFF;
            s_axi_wstrb = 4'hF;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            for (int i = 0; i < delay; i++) begin
              @(negedge clk);
              if (aw_count > aw_start)
                s_axi_awvalid = 1'b0;
              if (w_count > w_start)
                s_axi_wvalid = 1'b0;
            end
            s_axi_aresetn = 1'b0;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            wait_cycles(cut < 12 ? 1 : 4);
            s_axi_aresetn = 1'b1;
            wait_cycles(12);
            expect_register(coef_address(k, a, t), fault == "reset_cut" && cut == 23 ? 32'h00FF_FFFF : 32'h0,
                            32'hFFFF_FFFF, $sformatf("COEF[%0d][%0d] of path %0d, reset of %0d cycles %0d cycles after its write",
                                                     a, t, k, cut < 12 ? 1 : 4, delay));
          end

    program_case();
    east_reset();
    play_lines(0, stim_lines - 1);
    west_idle();
    wait_cycles(DRAIN_CYCLES);
    check(east_count == expect_lines, $sformatf("axi_reset: %0d east words, model %0d", east_count, expect_lines));
    mismatches = compare_words(0, 0, 0, east_count < expect_lines ? east_count : expect_lines, "axi_reset rerun");
    compare_edges("", 0, east_count, line_edge[0], "axi_reset rerun");
  endtask

  // AXI PORT
  task automatic collide(input logic [11:0] write_address, input logic [31:0] data,
                         input logic [11:0] read_address, input logic [31:0] expected, input int lead);
    int aw_start;
    int w_start;
    int b_start;
    int ar_start;
    int r_start;
    int waited;
    longint b_edge;
    longint r_edge;
    wait_cycles(1 + lead);
    aw_start = aw_count;
    w_start = w_count;
    b_start = b_count;
    ar_start = ar_count;
    r_start = r_count;
    s_axi_awaddr = write_address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    b_edge = 0;
    r_edge = 0;
    waited = 0;
    while ((b_count == b_start || r_count == r_start) && waited < AXI_TIMEOUT) begin
      @(negedge clk);
      waited++;
      if (aw_count > aw_start)
        s_axi_awvalid = 1'b0;
      if (w_count > w_start)
        s_axi_wvalid = 1'b0;
      if (ar_count > ar_start)
        s_axi_arvalid = 1'b0;
      if (b_edge == 0 && b_count > b_start)
        b_edge = last_b_edge;
      if (r_edge == 0 && r_count > r_start)
        r_edge = last_r_edge;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    wait_cycles(6);
    check(aw_count == aw_start + 1 && w_count == w_start + 1 && b_count == b_start + 1
          && ar_count == ar_start + 1 && r_count == r_start + 1,
          $sformatf("collision at %03h/%03h: handshakes %0d %0d %0d %0d %0d", write_address, read_address,
                    aw_count - aw_start, w_count - w_start, b_count - b_start, ar_count - ar_start, r_count - r_start));
    check(read_log[r_start % READ_LOG] === expected,
          $sformatf("collision at %03h/%03h: read %08h, expected %08h", write_address, read_address,
                    read_log[r_start % READ_LOG], expected));
    check(b_edge <= r_edge, $sformatf("collision at %03h: write answered at %0d after the read at %0d",
                                      write_address, b_edge, r_edge));
  endtask

  task automatic back_to_back(input int taps, input int spacing);
    logic [11:0] address [12];
    logic [31:0] mask [12];
    bit is_write [12];
    logic [31:0] data;
    logic [31:0] shadow [12];
    int aw_start;
    int w_start;
    int b_start;
    int ar_start;
    int r_start;
    int writes;
    int reads;
    int slot;
    address[0] = coef_address(0, 1, 0);
    address[1] = coef_address(3, 2, taps - 1);
    address[2] = coef_address(0, 3, taps - 1);
    address[3] = coef_address(3, 0, 0);
    address[4] = kp_address(2);
    address[5] = path_offset_address(3);
    for (int i = 0; i < 4; i++)
      mask[i] = 32'h00FF_FFFF;
    mask[4] = 32'h0000_0FFF;
    mask[5] = 32'h0000_00FF;
    for (int i = 0; i < 6; i++) begin
      shadow[i] = 32'(i * 17 + spacing) & mask[i];
      axi_write(address[i], shadow[i]);
    end
    aw_start = aw_count;
    w_start = w_count;
    b_start = b_count;
    ar_start = ar_count;
    r_start = r_count;
    writes = 0;
    reads = 0;
    @(negedge clk);
    for (int step = 0; step < 24; step++) begin
      slot = (step * 5 + spacing) % 6;
      if (step % 3 != 2) begin
        data = $urandom() & mask[slot];
        if (slot == 5)
          data = data % 255;
        axi_write(address[slot], fault == "axi_value" ? data ^ 32'h1 : data, 1'b1);
        shadow[slot] = data;
        writes++;
      end else begin
        axi_read(address[slot], data, 1'b1);
        reads++;
        check(data === shadow[slot], $sformatf("back-to-back (%0d cycles apart) read of %03h: %08h, written %08h",
                                              spacing, address[slot], data, shadow[slot]));
      end
      wait_cycles(spacing);
    end
    for (int slot_index = 0; slot_index < 6; slot_index++) begin
      axi_read(address[slot_index], data, 1'b1);
      reads++;
      check(data === shadow[slot_index], $sformatf("back-to-back (%0d cycles apart) final read of %03h: %08h, written %08h",
                                                   spacing, address[slot_index], data, shadow[slot_index]));
      wait_cycles(spacing);
    end
    wait_cycles(8);
    check(aw_count - aw_start == writes && w_count - w_start == writes
          && b_count - b_start == writes && ar_count - ar_start == reads && r_count - r_start == reads,
          $sformatf("back-to-back (%0d cycles apart): %0d writes gave %0d/%0d responses, %0d reads gave %0d/%0d",
                    spacing, writes, aw_count - aw_start, b_count - b_start, reads, ar_count - ar_start, r_count - r_start));
  endtask

  function automatic logic [31:0] coef_pattern(input int path, input int antenna, input int tap, input int pass);
    logic [23:0] value;
    value = 24'h5A3C96 ^ 24'((16 * path + 4 * antenna + tap) * 24'h041041);
    return {8'h00, pass == 0 ? value : ~value};
  endfunction

  // Configuration registers other than COEF, by number: DESKEW, DMAT, KP,
  // KI, FRAME_LEN, FRAME_SLIP and PATH_OFFSET. No pattern gives a
  // PATH_OFFSET of 255, which reads back as written only up to 254.
  localparam int SETTINGS = 34;

  function automatic void setting(input int number, output logic [11:0] address, output logic [31:0] field);
    if (number < 4) begin
      address = deskew_address(number);
      field = 32'hFF;
    end else if (number < 20) begin
      address = dmat_address((number - 4) / 4, (number - 4) % 4);
      field = 32'hFFF;
    end else if (number < 24) begin
      address = kp_address(number - 20);
      field = 32'hFFF;
    end else if (number < 28) begin
      address = ki_address(number - 24);
      field = 32'hFFF;
    end else if (number < 30) begin
      address = number == 28 ? FRAME_LEN : FRAME_SLIP;
      field = 32'hFFFF;
    end else begin
      address = path_offset_address(number - 30);
      field = 32'hFF;
    end
  endfunction

  function automatic logic [31:0] setting_pattern(input int number, input int pass, input logic [31:0] field);
    logic [31:0] value;
    value = 32'h5A3C96 ^ 32'(number * 32'h041041);
    return (pass == 0 ? value : ~value) & field;
  endfunction

  task automatic restore_defaults();
    logic [11:0] address;
    logic [31:0] field;
    for (int number = 0; number < SETTINGS; number++) begin
      setting(number, address, field);
      if (address == FRAME_LEN)
        axi_write(address, 32'd1024);
      else if (number >= 4 && number < 20 && (number - 4) / 4 == (number - 4) % 4)
        axi_write(address, 32'h400);
      else
        axi_write(address, 32'h0);
    end
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 4; a++)
        for (int t = 0; t < 4; t++)
          axi_write(coef_address(k, a, t), 32'h0);
  endtask

  // ADDRESS AND DATA APART
  // The second valid rises lead cycles after the first (data first for a
  // negative lead). The slave is idle, so both handshakes must complete
  // together, at the aclk edge after the first one that sees both valids.
  task automatic write_apart(input logic [11:0] address, input logic [31:0] data, input int lead);
    int aw_start;
    int w_start;
    int b_start;
    int waited;
    longint both_seen;
    wait_cycles(4);
    aw_start = aw_count;
    w_start = w_count;
    b_start = b_count;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    if (lead >= 0)
      s_axi_awvalid = 1'b1;
    if (lead <= 0)
      s_axi_wvalid = 1'b1;
    wait_cycles(lead < 0 ? -lead : lead);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    both_seen = aclk_en ? edge_number + 1 : edge_number + 2;
    waited = 0;
    while (b_count == b_start && waited < AXI_TIMEOUT) begin
      @(negedge clk);
      waited++;
      if (aw_count > aw_start)
        s_axi_awvalid = 1'b0;
      if (w_count > w_start)
        s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    check(aw_count == aw_start + 1 && w_count == w_start + 1 && b_count == b_start + 1,
          $sformatf("write with the data %0d cycles after the address: handshakes %0d %0d %0d", lead,
                    aw_count - aw_start, w_count - w_start, b_count - b_start));
    check(last_aw_edge == both_seen + 2 && last_w_edge == both_seen + 2,
          $sformatf("write with the data %0d cycles after the address: address taken at edge %0d, data at %0d, both due at %0d",
                    lead, last_aw_edge, last_w_edge, both_seen + 2));
  endtask

  // EDGE OF A WRITE
  // A write taken at edge A acts at edge A + 1, so a restart by a write
  // accepts the sample captured at A + 4 first. With samples every cycle,
  // no offset and no deskew, sample 6 completes the advance of the first
  // symbol slot (F - 4), and its east word is registered at F + 13, which
  // is A + 27. Words registered up to A + 1 come from before the restart.
  task automatic restart_edge(input logic [11:0] address, input logic [31:0] data, input string label);
    int first_new;
    longint taken;
    first_new = -1;
    fork
      play_constant({24'h3A0_5C0, 24'hC40_2E0, 24'h1F0_D10, 24'hE20_0B0}, 120);
      begin
        wait_cycles(40);
        axi_write(address, data);
        taken = last_aw_edge;
      end
    join
    west_idle();
    wait_cycles(40);
    for (int i = 0; i < east_count; i++)
      if (east_edge[i] > taken + 1) begin
        first_new = i;
        break;
      end
    if (first_new < 0)
      fail($sformatf("%s taken at edge %0d: no east word after it", label, taken));
    else
      check(east_edge[first_new] == taken + 27,
            $sformatf("%s taken at edge %0d: first east word after it at edge %0d, due at %0d",
                      label, taken, east_edge[first_new], taken + 27));
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [11:0] unmapped [14];
    int taps;
    int w_start;
    logic [11:0] address;
    logic [31:0] field;
    int room [4];

    // FIELDS AND READ-AFTER-WRITE
    axi_write(FRAME_LEN, 32'hFFFF_FFFF);
    expect_register(FRAME_LEN, 32'h0000_FFFF, 32'hFFFF_FFFF, "FRAME_LEN width");
    axi_write(FRAME_SLIP, 32'h0001_0005);
    expect_register(FRAME_SLIP, 32'h0000_0005, 32'hFFFF_FFFF, "FRAME_SLIP width");
    axi_write(deskew_address(2), 32'hFFFF_FF5A);
    expect_register(deskew_address(2), 32'h0000_005A, 32'hFFFF_FFFF, "DESKEW width");
    axi_write(kp_address(3), 32'hFFFF_FFFF);
    expect_register(kp_address(3), 32'h0000_0FFF, 32'hFFFF_FFFF, "KP width");
    axi_write(ki_address(1), 32'h0000_1234);
    expect_register(ki_address(1), 32'h0000_0234, 32'hFFFF_FFFF, "KI width");
    axi_write(dmat_address(1, 2), 32'h0000_0ABC);
    expect_register(dmat_address(1, 2), 32'h0000_0ABC, 32'h0000_0FFF, "DMAT field");
    axi_write(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL width");
    axi_write(path_offset_address(1), 32'h0000_01FE);
    expect_register(path_offset_address(1), 32'h0000_00FE, 32'hFFFF_FFFF, "PATH_OFFSET width");
    axi_write(path_offset_address(1), 32'h0);

    // TAPS
    taps = 0;
    for (int t = 0; t < 4; t++)
      axi_write(coef_address(0, 2, t), 32'h00A5_5A00 + t);
    for (int t = 0; t < 4; t++) begin
      axi_read(coef_address(0, 2, t), value);
      if (value == 32'h00A5_5A00 + t && taps == t)
        taps++;
      else
        check(value == 32'h0, $sformatf("COEF tap %0d reads %08h, neither written nor 0", t, value));
    end
    $display("axi: %0d taps a pair", taps);
    check(taps >= 1, "axi: no COEF tap holds its value");
    case_folder = {case_root, "workload/"};
    check(taps == param_number("taps"), "axi: taps differ from the model's");

    // EVERY COEF BIT OF EVERY PATH
    // Each register takes a value of its own and then its complement, all
    // written before any is read, so every bit reads back as 0 and as 1.
    // The complements go in the reverse order.
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < 16 * taps; step++) begin
        int k;
        int a;
        int t;
        k = (pass == 0 ? step : 16 * taps - 1 - step) / (4 * taps);
        a = (pass == 0 ? step : 16 * taps - 1 - step) / taps % 4;
        t = (pass == 0 ? step : 16 * taps - 1 - step) % taps;
        axi_write(coef_address(k, a, t), coef_pattern(k, a, t, pass) ^ (fault == "coef_bit" && k == 3 ? 32'h40000 : 32'h0));
      end
      for (int k = 0; k < 4; k++)
        for (int a = 0; a < 4; a++)
          for (int t = 0; t < taps; t++)
            expect_register(coef_address(k, a, t), coef_pattern(k, a, t, pass), 32'hFFFF_FFFF,
                            $sformatf("COEF[%0d][%0d] of path %0d, pass %0d", a, t, k, pass));
    end

    // EVERY OTHER CONFIGURATION BIT
    // The second pass writes in the reverse order, so a register that a
    // write to another one also changes is left with the wrong value in one
    // of the passes. DMAT reads back its 12 bits, whatever lies above them.
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < SETTINGS; step++) begin
        int number;
        number = pass == 0 ? step : SETTINGS - 1 - step;
        setting(number, address, field);
        axi_write(address, setting_pattern(number, pass, field));
      end
      for (int number = 0; number < SETTINGS; number++) begin
        setting(number, address, field);
        expect_register(address, setting_pattern(number, pass, field),
                        number >= 4 && number < 20 ? 32'hFFF : 32'hFFFF_FFFF, $sformatf("setting %0d, pass %0d", number, pass));
      end
    end
    restore_defaults();

    // COLLISIONS
    collide(FRAME_LEN, 32'h0000_1234, FRAME_LEN, 32'h0000_1234, 0);
    collide(FRAME_LEN, 32'h0000_4321, FRAME_LEN, 32'h0000_4321, 1);
    collide(coef_address(3, 1, 0), 32'h0012_3456, coef_address(3, 1, 0), 32'h0012_3456, 0);
    collide(coef_address(3, 1, 0), 32'h0065_4321, coef_address(3, 1, 0), 32'h0065_4321, 1);
    collide(coef_address(0, 0, 0), 32'h0011_1111, coef_address(3, 1, 0), 32'h0065_4321, 0);
    collide(kp_address(0), 32'h0000_0777, coef_address(0, 0, 0), 32'h0011_1111, 1);

    // BACK-TO-BACK, 0 TO 3 IDLE ACLK CYCLES, BOTH PHASES
    for (int spacing = 0; spacing < 8; spacing++)
      back_to_back(taps, spacing);

    // BACKPRESSURE
    @(negedge clk);
    s_axi_bready = 1'b0;
    w_start = b_count;
    fork
      axi_write(KI_HELD, 32'h0000_0321, 1'b1);
      begin
        wait_cycles(14);
        check(b_count == w_start && s_axi_bvalid === 1'b1, "axi: write response not held while BREADY is low");
        s_axi_bready = 1'b1;
      end
    join
    s_axi_rready = 1'b0;
    w_start = r_count;
    fork
      axi_read(KI_HELD, value);
      begin
        wait_cycles(14);
        check(r_count == w_start && s_axi_rvalid === 1'b1, "axi: read data not held while RREADY is low");
        s_axi_rready = 1'b1;
      end
    join
    check(value == 32'h0000_0321, $sformatf("axi: read under backpressure %08h", value));

    // ADDRESS AND DATA APART
    for (int lead = -3; lead <= 3; lead++)
      write_apart(FRAME_LEN, 32'(200 + lead), lead);
    expect_register(FRAME_LEN, 32'd203, 32'hFFFF_FFFF, "FRAME_LEN after the writes with address and data apart");

    // UNMAPPED ADDRESSES
    unmapped = '{12'h020, 12'h03C, 12'h0B0, 12'h0FC, 12'h100, 12'h3FC, 12'h408, 12'h43C,
                 12'h480, 12'h4FC, 12'h508, 12'h7FC, 12'h800, 12'hFFC};
    axi_write(FRAME_LEN, 32'h0000_0055);
    axi_write(deskew_address(0), 32'h0000_0011);
    for (int i = 0; i < 14; i++)
      axi_write(unmapped[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 14; i++)
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped");

    // READ-ONLY REGISTERS
    // No loop has run since reset, so LOOP_INTEGRAL reads 0 before and
    // after writes of ones and of a pattern.
    for (int a = 0; a < 4; a++)
      expect_register(loop_integral_address(a), 32'h0, 32'hFFFF_FFFF, $sformatf("LOOP_INTEGRAL[%0d] before writes", a));
    for (int a = 0; a < 4; a++) begin
      axi_write(loop_integral_address(a), 32'hFFFF_FFFF);
      axi_write(loop_integral_address(a), 32'h5A5A_A5A5 ^ 32'(a));
    end
    for (int a = 0; a < 4; a++)
      expect_register(loop_integral_address(a), 32'h0, 32'hFFFF_FFFF, $sformatf("LOOP_INTEGRAL[%0d] after writes", a));
    for (int t = taps; t < 4; t++) begin
      axi_write(coef_address(3, 3, t), 32'h00FF_FFFF);
      expect_register(coef_address(3, 3, t), 32'h0, 32'hFFFF_FFFF, "COEF beyond TAPS");
    end
    expect_register(FRAME_LEN, 32'h0000_0055, 32'hFFFF_FFFF, "FRAME_LEN after unmapped writes");
    expect_register(deskew_address(0), 32'h0000_0011, 32'hFFFF_FFFF, "DESKEW after unmapped writes");
    expect_register(path_offset_address(0), 32'h0, 32'hFFFF_FFFF, "PATH_OFFSET after unmapped writes");
    expect_register(path_offset_address(1), 32'h0, 32'hFFFF_FFFF, "PATH_OFFSET after unmapped writes");
    expect_register(path_status_address(1), 32'h0, 32'hFFFF_FFFF, "PATH_STATUS after unmapped writes");
    axi_write(deskew_address(0), 32'h0);
    axi_write(deskew_address(2), 32'h0);

    // W1C
    axi_write(FRAME_LEN, 32'd16);
    axi_write(CTRL, 32'h1);
    wait_cycles(10);
    @(negedge clk);
    west_valid = 4'b0001;
    @(negedge clk);
    west_valid = 4'b0000;
    wait_cycles(10);
    for (int k = 0; k < 4; k++)
      expect_register(path_status_address(k), 32'h1, 32'hFFFF_FFFF, $sformatf("SKEW of path %0d", k));
    axi_write(path_status_address(0), 32'h0);
    expect_register(path_status_address(0), 32'h1, 32'hFFFF_FFFF, "SKEW after writing 0");
    axi_write(path_status_address(0), 32'h2);
    expect_register(path_status_address(0), 32'h1, 32'hFFFF_FFFF, "SKEW after clearing OVERRUN");
    axi_write(path_status_address(0), 32'h1);
    expect_register(path_status_address(0), 32'h0, 32'hFFFF_FFFF, "SKEW after its clear");
    expect_register(path_status_address(3), 32'h1, 32'hFFFF_FFFF, "SKEW of path 3 after path 0's clear");
    for (int k = 1; k < 4; k++)
      axi_write(path_status_address(k), 32'h1);

    // one antenna runs 300 samples ahead, beyond the room of 254
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      west_valid = 4'b0001;
      west_iq[0] = 24'(i * 40503);
    end
    @(negedge clk);
    west_valid = 4'b0000;
    wait_cycles(10);
    expect_register(path_status_address(0), 32'h3, 32'hFFFF_FFFF, "OVERRUN of the leading path");
    for (int k = 1; k < 4; k++)
      expect_register(path_status_address(k), 32'h1, 32'hFFFF_FFFF, $sformatf("PATH_STATUS of path %0d", k));
    axi_write(path_status_address(0), 32'h2);
    expect_register(path_status_address(0), 32'h1, 32'hFFFF_FFFF, "PATH_STATUS after clearing OVERRUN");
    for (int k = 0; k < 4; k++)
      axi_write(path_status_address(k), 32'h3);
    for (int k = 0; k < 4; k++)
      expect_register(path_status_address(k), 32'h0, 32'hFFFF_FFFF, "PATH_STATUS after its clear");
    axi_write(STATUS, 32'hF);
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS with no clamp");

    // ROOM OF EACH HISTORY BUFFER
    // Antenna k alone delivers samples 0 to 254 - PATH_OFFSET, which all
    // fit, and then one more, which is the first overrun.
    room = '{254, 237, 0, 154};
    for (int k = 0; k < 4; k++) begin
      axi_write(path_offset_address(k), 32'(254 - room[k]));
      wait_cycles(10);
      for (int j = 0; j < 4; j++)
        axi_write(path_status_address(j), 32'h3);
      for (int i = 0; i <= room[k]; i++) begin
        @(negedge clk);
        west_valid = 4'(1 << k);
        west_iq[k] = 24'(i * 40503);
      end
      @(negedge clk);
      west_valid = 4'h0;
      wait_cycles(10);
      expect_register(path_status_address(k), 32'h0, 32'h2, $sformatf("OVERRUN of path %0d after %0d samples ahead", k, room[k] + 1));
      @(negedge clk);
      west_valid = fault == "room" ? 4'h0 : 4'(1 << k);
      @(negedge clk);
      west_valid = 4'h0;
      wait_cycles(10);
      expect_register(path_status_address(k), 32'h2, 32'h2, $sformatf("OVERRUN of path %0d after %0d samples ahead", k, room[k] + 2));
      for (int j = 0; j < 4; j++)
        if (j != k)
          expect_register(path_status_address(j), 32'h0, 32'h2, $sformatf("OVERRUN of path %0d while path %0d leads", j, k));
      axi_write(path_offset_address(k), 32'h0);
    end
    for (int j = 0; j < 4; j++)
      axi_write(path_status_address(j), 32'h3);

    // RESTART BY A WRITE
    axi_write(CTRL, 32'h0);
    east_reset();
    restart_edge(CTRL, 32'h1, "CTRL write of RUN");
    restart_edge(deskew_address(1), 32'h0, "DESKEW write");
    restart_edge(path_offset_address(2), 32'h0, "PATH_OFFSET write");
    for (int j = 0; j < 4; j++)
      expect_register(path_status_address(j), 32'h0, 32'hFFFF_FFFF, "PATH_STATUS after the restarts");
    axi_write(CTRL, 32'h0);
    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
  endtask

  // FRAMER
  int frame_count;
  int frame_slip;
  int frame_len;

  function automatic logic [111:0] constant_words(input logic [95:0] samples);
    logic [111:0] words;
    for (int k = 0; k < 4; k++)
      words[28 * k +: 28] = unit_stream_word(samples[24 * k +: 24]);
    return words;
  endfunction

  function automatic void check_frames(input int first, input int last, input logic [95:0] samples, input string label);
    bit marker;
    logic [111:0] words;
    words = constant_words(samples);
    for (int i = first; i < last; i++) begin
      if (frame_slip > 0) begin
        frame_slip--;
        marker = 1'b0;
      end else begin
        marker = frame_count == 0;
        frame_count = frame_count + 1 >= frame_len ? 0 : frame_count + 1;
      end
      check(east_word[i][112] == marker, $sformatf("%s word %0d (edge %0d): frame %0d, expected %0d",
                                                   label, i, east_edge[i], east_word[i][112], marker));
      check(east_word[i][111:0] === words, $sformatf("%s word %0d (edge %0d): %s, expected %s", label, i, east_edge[i],
                                                     describe(east_word[i]), describe({marker, words})));
    end
  endfunction

  task automatic play_constant(input logic [95:0] samples, input int cycles);
    for (int i = 0; i < cycles; i++)
      drive_west({4'hF, samples});
  endtask

  task automatic pause_west();
    west_idle();
    wait_cycles(40);
  endtask

  task automatic frame_segment(input logic [95:0] samples, input int cycles, input int minimum, input string label);
    int mark;
    mark = east_count;
    play_constant(samples, cycles);
    pause_west();
    check(east_count - mark >= minimum, $sformatf("%s: %0d words", label, east_count - mark));
    check_frames(mark, east_count, samples, label);
  endtask

  task automatic restart_segment(input logic [11:0] address, input logic [31:0] data,
                                 input logic [95:0] old_samples, input logic [95:0] new_samples, input string label,
                                 input int cycles = 160);
    int mark;
    int w_start;
    int b_start;
    int first_new;
    longint response;
    logic [111:0] old_words;
    logic [111:0] new_words;
    mark = east_count;
    w_start = w_count;
    b_start = b_count;
    old_words = constant_words(old_samples);
    new_words = constant_words(new_samples);
    fork
      begin
        wait_cycles(30);
        axi_write(address, data);
      end
      begin
        while (w_count == w_start)
          drive_west({4'hF, old_samples});
        west_idle();
        while (b_count == b_start)
          @(negedge clk);
        wait_cycles(3);
        play_constant(new_samples, cycles);
      end
    join
    response = last_b_edge;
    pause_west();
    first_new = -1;
    for (int i = mark; i < east_count; i++)
      if (east_word[i][111:0] !== old_words) begin
        first_new = i;
        break;
      end
    if (first_new < 0) begin
      fail($sformatf("%s: no word after the restart", label));
      return;
    end
    $display("%s: write answered at edge %0d, last old word at edge %0d, first new word (%0d) at edge %0d",
             label, response, first_new > mark ? east_edge[first_new - 1] : 0, first_new, east_edge[first_new]);
    for (int i = mark; i < first_new; i++)
      check(east_edge[i] <= response + 1, $sformatf("%s: old word at edge %0d, after the write response at %0d", label, east_edge[i], response));
    check_frames(mark, first_new, old_samples, {label, " before"});
    check(east_count - first_new >= 60, $sformatf("%s: %0d words after the restart", label, east_count - first_new));
    frame_count = 0;
    check(east_word[first_new][112] == 1'b1, $sformatf("%s: first word after the restart has no marker", label));
    check_frames(first_new, east_count, new_samples, {label, " after"});
  endtask

  task automatic run_frame();
    logic [95:0] levels [4];
    logic [31:0] value;
    int mark;
    levels[0] = {12'd700, 12'd900, 12'd500, -12'd600, -12'd400, 12'd300, 12'd200, 12'd1000};
    levels[1] = {-12'd1200, 12'd100, 12'd1500, -12'd800, -12'd300, -12'd900, 12'd1100, 12'd60};
    levels[2] = {12'd40, -12'd1700, -12'd1000, 12'd1300, 12'd600, 12'd800, -12'd1500, -12'd200};
    for (int k = 0; k < 4; k++)
      axi_write(coef_address(k, k, 0), UNIT_TAP);
    axi_write(FRAME_LEN, 32'd10);
    axi_write(CTRL, 32'h1);
    wait_cycles(10);
    east_reset();
    frame_count = 0;
    frame_slip = 0;
    frame_len = 10;

    frame_segment(levels[0], 200, 80, "frame length 10");
    axi_write(FRAME_LEN, 32'd7);
    frame_len = 7;
    frame_segment(levels[0], 100, 40, "frame length 7");

    axi_write(FRAME_SLIP, fault == "frame_slip" ? 32'd4 : 32'd3);
    expect_register(FRAME_SLIP, 32'd3, 32'hFFFF_FFFF, "FRAME_SLIP before its words");
    frame_slip = 3;
    frame_segment(levels[0], 60, 20, "slip 3");
    expect_register(FRAME_SLIP, 32'd0, 32'hFFFF_FFFF, "FRAME_SLIP once taken");

    axi_write(FRAME_SLIP, 32'd5);
    axi_write(FRAME_SLIP, 32'd2);
    expect_register(FRAME_SLIP, 32'd2, 32'hFFFF_FFFF, "FRAME_SLIP replaced");
    frame_slip = 2;
    frame_segment(levels[0], 60, 20, "slip 2 replacing 5");

    axi_write(FRAME_SLIP, 32'd30);
    frame_slip = 30;
    mark = east_count;
    frame_segment(levels[0], 30, 8, "slip 30, part one");
    expect_register(FRAME_SLIP, 32'(30 - (east_count - mark)), 32'hFFFF_FFFF, "FRAME_SLIP partly taken");
    frame_segment(levels[0], 80, 30, "slip 30, part two");
    expect_register(FRAME_SLIP, 32'd0, 32'hFFFF_FFFF, "FRAME_SLIP once taken");

    axi_write(FRAME_LEN, 32'd1);
    frame_len = 1;
    frame_segment(levels[0], 40, 15, "frame length 1");
    axi_write(FRAME_LEN, 32'd0);
    frame_len = 0;
    frame_segment(levels[0], 40, 15, "frame length 0");
    axi_write(FRAME_LEN, 32'd10);
    frame_len = 10;
    frame_segment(levels[0], 100, 40, "frame length 10 again");

    restart_segment(deskew_address(1), 32'd2, levels[0], levels[1], "restart by DESKEW");
    restart_segment(path_offset_address(2), 32'd30, levels[1], levels[2], "restart by PATH_OFFSET");

    // Path 0 now has the longest offset, so the other paths' windows fill
    // first and their exchange words must wait for it.
    restart_segment(path_offset_address(0), 32'd40, levels[2], levels[0], "restart by PATH_OFFSET of path 0", 200);
    axi_read(FRAME_SLIP, value);
    check(value == 32'h0, "frame: slip left at the end");
  endtask

  // SLIP THROUGH RESTARTS
  // With FRAME_LEN 1 every word that is not absorbed carries a marker. A slip
  // written while words flow is cut in two by each kind of restart, once
  // with a word due where the restart cuts the words off and once without,
  // and the unmarked words on both sides must add up to the slip written.
  // The samples change level at the restart, so an old word after it shows.
  localparam int SLIP_DESKEW = 0;
  localparam int SLIP_OFFSET = 1;
  localparam int SLIP_RUN = 2;
  localparam int SLIP_RESET = 3;
  localparam int SLIP_PULSE = 4;
  localparam int SAMPLE_TO_WORD = 23;           // first sample accepted to first east word

  string slip_kind_name [5] = '{"a DESKEW write", "a PATH_OFFSET write", "CTRL written 0 and then 1",
                                "rst_n low for some cycles", "an rst_n pulse that no edge samples"};
  logic [95:0] stream_level;
  bit streaming = 1'b0;
  bit stream_gap = 1'b0;
  bit aclk_parity;

  task automatic stream_west();
    while (streaming) begin
      @(negedge clk);
      if (stream_gap) begin
        west_valid = 4'h0;
        stream_gap = 1'b0;
      end else begin
        west_valid = 4'hF;
        for (int a = 0; a < 4; a++)
          west_iq[a] = stream_level[24 * a +: 24];
      end
    end
  endtask

  // The samples captured from the edge after the write is taken are new.
  task automatic restart_write(input logic [11:0] address, input logic [31:0] data, input logic [95:0] new_level,
                               output longint taken);
    int aw_start;
    int w_start;
    aw_start = aw_count;
    w_start = w_count;
    fork
      axi_write(address, data);
      begin
        wait (aw_count > aw_start && w_count > w_start);
        stream_level = new_level;
      end
    join
    taken = last_aw_edge < last_w_edge ? last_w_edge : last_aw_edge;
  endtask

  // rst_n falls 1 ns after an edge X that registers a word, or after one
  // that does not, and cut is X.
  task automatic fall_after(input bit word_due, output longint cut);
    @(posedge clk);
    #1.0;
    while ((edge_number % 2 == east_edge[east_count - 1] % 2) != word_due) begin
      @(posedge clk);
      #1.0;
    end
    rst_n = 1'b0;
    cut = edge_number;
  endtask

  task automatic slip_restart(input int kind, input bit word_due, input int slip, input logic [95:0] old_level,
                              input logic [95:0] new_level);
    string label;
    int mark;
    int first_after;
    int absorbed_before;
    int absorbed_after;
    int off_cadence;
    int wrong_level;
    int unmarked_late;
    longint taken;
    longint cut;
    longint first_new;
    longint last_old;
    longint first_seen;
    logic [31:0] remaining;
    logic [111:0] old_words;
    logic [111:0] new_words;
    label = $sformatf("slip %0d through %s, no word due at the cut", slip, slip_kind_name[kind]);
    if (word_due)
      label = $sformatf("slip %0d through %s, a word due at the cut", slip, slip_kind_name[kind]);
    old_words = constant_words(fault == "slip_levels" ? new_level : old_level);
    new_words = constant_words(fault == "slip_levels" ? old_level : new_level);

    // A write is taken at an aclk edge, so a sample left out moves the words
    // to the parity wanted at A + 2.
    stream_level = old_level;
    wait_cycles(60);
    if (east_count == 0 || east_edge[east_count - 1] < edge_number - 4) begin
      fail($sformatf("%s: no words flowing before the slip is written", label));
      return;
    end
    if (kind <= SLIP_RUN && (east_edge[east_count - 1] % 2 == longint'(aclk_parity)) != word_due) begin
      stream_gap = 1'b1;
      wait_cycles(40);
    end
    mark = east_count;
    axi_write(FRAME_SLIP, fault == "slip_whole" ? 32'd2 : 32'(slip));
    wait_cycles(2);

    // RESTART
    case (kind)
      SLIP_DESKEW, SLIP_OFFSET: begin
        restart_write(kind == SLIP_DESKEW ? deskew_address(1) : path_offset_address(2), 32'h0, new_level, taken);
        cut = fault == "slip_cut" ? taken + 3 : taken + 2;
        first_new = taken + 4 + SAMPLE_TO_WORD;
        axi_read(FRAME_SLIP, remaining);
      end
      SLIP_RUN: begin
        // RUN written 1 again while it is 1 restarts nothing
        axi_write(CTRL, 32'h1);
        restart_write(CTRL, 32'h0, new_level, taken);
        cut = taken + 2;
        axi_read(FRAME_SLIP, remaining);
        wait_cycles(20);
        restart_write(CTRL, 32'h1, new_level, taken);
        first_new = taken + 4 + SAMPLE_TO_WORD;
      end
      SLIP_RESET: begin
        fall_after(word_due, cut);
        stream_level = new_level;
        wait_cycles(2);
        axi_read(FRAME_SLIP, remaining);
        @(negedge clk);
        rst_n = 1'b1;
        first_new = edge_number + 1 + 3 + SAMPLE_TO_WORD;
      end
      default: begin
        fall_after(word_due, cut);
        stream_level = new_level;
        @(negedge clk);
        rst_n = 1'b1;
        first_new = edge_number + 1 + 5 + SAMPLE_TO_WORD;
        // The word due at X + 2 is held off too, and its slip comes back at X + 5.
        wait_cycles(6);
        axi_read(FRAME_SLIP, remaining);
      end
    endcase
    while (edge_number < first_new + 2 * slip + 40)
      @(negedge clk);

    // WORDS BEFORE THE CUT
    first_after = mark;
    while (first_after < east_count && east_edge[first_after] < cut)
      first_after++;
    last_old = first_after > mark ? east_edge[first_after - 1] : -1;
    absorbed_before = 0;
    off_cadence = 0;
    wrong_level = 0;
    for (int i = mark; i < first_after; i++) begin
      if (!east_word[i][112])
        absorbed_before++;
      if (i > mark && east_edge[i] - east_edge[i - 1] != 2)
        off_cadence++;
      if (east_word[i][111:0] !== old_words)
        wrong_level++;
    end
    check(off_cadence == 0 && ((cut - last_old) % 2 == 0) == word_due,
          $sformatf("%s: the words before the cut do not come every 2 edges on the wanted parity", label));
    check(wrong_level == 0, $sformatf("%s: %0d words before the cut not of the old samples", label, wrong_level));
    check(last_old == (word_due ? cut - 2 : cut - 1),
          $sformatf("%s: last word before the cut at edge %0d, cut at edge %0d", label, last_old, cut));

    // WORDS AFTER IT
    first_seen = first_after < east_count ? east_edge[first_after] : -1;
    absorbed_after = 0;
    off_cadence = 0;
    wrong_level = 0;
    unmarked_late = 0;
    for (int i = first_after; i < east_count; i++) begin
      if (!east_word[i][112] && i == first_after + absorbed_after)
        absorbed_after++;
      else if (!east_word[i][112])
        unmarked_late++;
      if (i > first_after && east_edge[i] - east_edge[i - 1] != 2)
        off_cadence++;
      if (east_word[i][111:0] !== new_words)
        wrong_level++;
    end
    check(first_seen == first_new,
          $sformatf("%s: first word after the cut at edge %0d, due at %0d", label, first_seen, first_new));
    check(off_cadence == 0 && wrong_level == 0,
          $sformatf("%s: %0d words after the restart off the 2-edge cadence, %0d not of the new samples", label,
                    off_cadence, wrong_level));
    check(absorbed_after < east_count - first_after && unmarked_late == 0,
          $sformatf("%s: markers after the restart missing or broken by %0d unmarked words", label, unmarked_late));

    // SLIP COUNT
    $display("%s: %0d words absorbed up to edge %0d (cut at %0d), %0d from edge %0d; FRAME_SLIP read %0d after the cut",
             label, absorbed_before, last_old, cut, absorbed_after, first_seen, remaining);
    check(absorbed_before > 0 && absorbed_after > 0, $sformatf("%s: the restart does not cut the slip in two", label));
    check(absorbed_before + absorbed_after == slip,
          $sformatf("%s: %0d words absorbed, %0d before the restart and %0d after, where %0d were written", label,
                    absorbed_before + absorbed_after, absorbed_before, absorbed_after, slip));
    check(remaining == 32'(slip - absorbed_before),
          $sformatf("%s: FRAME_SLIP reads %0d after the cut, with %0d of %0d taken", label, remaining, absorbed_before, slip));
  endtask

  task automatic run_slip();
    logic [95:0] levels [3];
    logic [31:0] value;
    int number;
    levels[0] = {12'd700, 12'd900, 12'd500, -12'd600, -12'd400, 12'd300, 12'd200, 12'd1000};
    levels[1] = {-12'd1200, 12'd100, 12'd1500, -12'd800, -12'd300, -12'd900, 12'd1100, 12'd60};
    levels[2] = {12'd40, -12'd1700, -12'd1000, 12'd1300, 12'd600, 12'd800, -12'd1500, -12'd200};
    for (int k = 0; k < 4; k++)
      axi_write(coef_address(k, k, 0), UNIT_TAP);
    axi_write(FRAME_LEN, fault == "slip_frame_len" ? 32'd2 : 32'd1);
    axi_write(CTRL, fault == "slip_stopped" ? 32'h0 : 32'h1);
    aclk_parity = last_b_edge[0];
    wait_cycles(10);
    east_reset();
    stream_level = levels[0];
    streaming = 1'b1;
    fork
      stream_west();
      begin
        number = 0;
        for (int kind = SLIP_DESKEW; kind <= SLIP_PULSE; kind++)
          for (int due = 1; due >= 0; due--) begin
            slip_restart(kind, due[0], (kind == SLIP_RUN ? 17 : 9 + 2 * kind) + due, levels[number % 3],
                         levels[(number + 1) % 3]);
            number++;
          end
        streaming = 1'b0;
      end
    join
    west_idle();
    wait_cycles(DRAIN_CYCLES);
    if (fault == "slip_left")
      axi_write(FRAME_SLIP, 32'd1);
    axi_read(FRAME_SLIP, value);
    check(value == 32'h0, $sformatf("slip: FRAME_SLIP reads %0d at the end", value));
  endtask

  // LATENCY
  localparam int PULSES = 32;
  localparam int PULSE_FIRST = 16;
  localparam int PULSE_SPACING = 8;
  localparam int RAMP_FIRST = PULSE_FIRST + PULSE_SPACING * PULSES + 64;
  localparam int RAMP_LENGTH = 400;
  localparam logic [11:0] PULSE_LEVEL = 12'd2016;

  logic signed [9:0] ramp_level [256];
  longint sample_edge [SAMPLE_MAX];

  function automatic logic [11:0] ramp_sample(input int index);
    return 12'(16 * (index % 256) - 2040);
  endfunction

  task automatic program_loop_test(input int offset, input int deskew [4], input int kp0, input int ramped);
    axi_write(CTRL, 32'h0);
    for (int k = 0; k < 4; k++) begin
      axi_write(path_offset_address(k), fault == "latency_offset" ? 32'(offset + 1) : 32'(offset));
      axi_write(deskew_address(k), 32'(deskew[k]));
      axi_write(coef_address(k, k, 0), UNIT_TAP);
    end
    for (int a = 0; a < 4; a++)
      for (int s = 0; s < 4; s++)
        axi_write(dmat_address(a, s), 32'h0);
    axi_write(dmat_address(0, 3), 32'h400);
    if (ramped == 1)
      axi_write(dmat_address(1, 3), 32'hC00);
    for (int a = 0; a < 4; a++) begin
      axi_write(kp_address(a), a == 0 ? 32'(kp0) : 32'h0);
      axi_write(ki_address(a), a == ramped ? 32'd2081 : 32'h0);
    end
    axi_write(CTRL, 32'h1);
    wait_cycles(10);
  endtask

  // Pulses of 504 on stream 3 give the error pair +63, -63 through the
  // matrix, so with KI = 2081 each pulse moves antenna 0 by +128 or antenna 1
  // by -129. Thirty-two pulses leave tau at +4096 (base +1, mu 0) or at the
  // clamp of -4096 (base -1, mu 0). The ramp then tells by its value which
  // sample each symbol took as p[0].
  // Only one antenna moves in a pass, and the others stay at 0, so the
  // antennas never lie more than half a symbol apart and no join acts. Two
  // antennas parked a symbol apart would be brought to one symbol.
  task automatic measure_latency(input int offset, input int deskew [4], input int ramped, output longint measured [3]);
    logic [23:0] pulse;
    logic [23:0] level;
    logic [27:0] field;
    logic signed [9:0] y_i;
    logic signed [9:0] y_q;
    int index;
    int sample;
    int words [3];
    longint latency;
    program_loop_test(offset, deskew, 0, ramped);
    east_reset();
    for (int n = 0; n < RAMP_FIRST + RAMP_LENGTH; n++) begin
      pulse = 24'h0;
      if (n >= PULSE_FIRST && n < PULSE_FIRST + PULSE_SPACING * PULSES && (n - PULSE_FIRST) % PULSE_SPACING < 2)
        pulse = {PULSE_LEVEL, PULSE_LEVEL};
      level = n >= RAMP_FIRST ? {ramp_sample(n - RAMP_FIRST), ramp_sample(n - RAMP_FIRST)} : 24'h0;
      drive_west({4'hF, pulse, level, level, level});
      sample_edge[n] = edge_number + 1;
    end
    west_idle();
    wait_cycles(DRAIN_CYCLES);

    for (int k = 0; k < 3; k++) begin
      measured[k] = -1;
      words[k] = 0;
    end
    for (int i = 0; i < east_count; i++)
      for (int k = 0; k < 3; k++) begin
        field = east_word[i][28 * k +: 28];
        y_i = field[27:18];
        y_q = field[17:8];
        if (y_i == 0 && y_q == 0)
          continue;
        index = -1;
        for (int j = 0; j < 256; j++)
          if (ramp_level[j] == y_i)
            index = j;
        if (index < 0 || y_q != y_i) begin
          fail($sformatf("latency: stream %0d word at edge %0d is %0d,%0d, no sample of the ramp at mu = 0",
                         k, east_edge[i], y_i, y_q));
          continue;
        end
        sample = -1;
        for (int n = RAMP_FIRST + index; n < RAMP_FIRST + RAMP_LENGTH; n += 256)
          if (sample_edge[n] < east_edge[i])
            sample = n;
        if (sample < 0) begin
          fail($sformatf("latency: stream %0d word at edge %0d comes before its sample", k, east_edge[i]));
          continue;
        end
        latency = east_edge[i] - sample_edge[sample];
        if (measured[k] < 0)
          measured[k] = latency;
        else if (latency != measured[k])
          fail($sformatf("latency: stream %0d took %0d then %0d cycles", k, measured[k], latency));
        words[k]++;
      end
    for (int k = 0; k < 3; k++)
      check(words[k] >= 150, $sformatf("latency: %0d ramp words on stream %0d", words[k], k));
  endtask

  task automatic play_phase_pattern(output int count, output logic [27:0] stream0 [256], output longint edges [256],
                                    output longint pulse_edge);
    logic [11:0] saw;
    longint start;
    east_reset();
    for (int n = 0; n < 300; n++) begin
      saw = 12'(256 * (n % 16) - 2048);
      drive_west({4'hF, (n == 120 || n == 121) ? {PULSE_LEVEL, PULSE_LEVEL} : 24'h0, 24'h0, 24'h0, saw, saw});
      if (n == 0)
        start = edge_number + 1;
    end
    west_idle();
    wait_cycles(DRAIN_CYCLES);
    count = east_count < 256 ? east_count : 256;
    pulse_edge = -1;
    for (int i = 0; i < count; i++) begin
      stream0[i] = east_word[i][27:0];
      edges[i] = east_edge[i] - start;
      if ($signed(east_word[i][111:102]) == 504) begin
        check(pulse_edge < 0, "decision to phase: two pulse words on stream 3");
        pulse_edge = edges[i];
      end
    end
  endtask

  task automatic run_latency();
    int offsets [4];
    int deskews [4][4];
    longint measured [3];
    longint worst;
    longint beyond;
    longint spec;
    string base;
    int open_count;
    int loop_count;
    logic [27:0] open_words [256];
    logic [27:0] loop_words [256];
    longint open_edges [256];
    longint loop_edges [256];
    longint open_pulse;
    longint loop_pulse;
    int first_difference;
    longint decision_to_phase;

    for (int j = 0; j < 256; j++) begin
      ramp_level[j] = interpolated(ramp_sample(j));
      for (int i = 0; i < j; i++)
        check(ramp_level[i] != ramp_level[j], "latency: ramp levels not distinct");
    end
    offsets = '{0, 6, 0, 17};
    deskews = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{2, 5, 1, 3}, '{4, 1, 0, 2}};
    worst = 0;
    for (int setting = 0; setting < 4; setting++)
      for (int ramped = 0; ramped < 2; ramped++) begin
        measure_latency(offsets[setting], deskews[setting], ramped, measured);
        for (int k = 0; k < 3; k++) begin
          base = k != ramped ? "middle (tau 0)" : k == 0 ? "newest (tau +4096)" : "oldest (tau -4096)";
          spec = (k != ramped ? 21 : k == 0 ? 20 : 22) + offsets[setting] + 2 * deskews[setting][k];
          beyond = measured[k] - offsets[setting] - 2 * deskews[setting][k];
          $display("latency: PATH_OFFSET %0d, DESKEW %0d, antenna %0d ramped, stream %0d at the %s base: %0d cycles, %0d beyond the offsets (specification %0d)",
                   offsets[setting], deskews[setting][k], ramped, k, base, measured[k], beyond, spec);
          check(measured[k] == spec,
                $sformatf("latency: stream %0d with antenna %0d ramped differs from the specification", k, ramped));
          if (k == ramped && beyond > worst)
            worst = beyond;
        end
      end
    $display("FIGURE sample_to_symbol_cycles %0d", worst);

    // DECISION TO APPLIED PHASE
    program_loop_test(0, '{0, 0, 0, 0}, 0, -1);
    play_phase_pattern(open_count, open_words, open_edges, open_pulse);
    axi_write(kp_address(0), fault == "phase_gain" ? 32'd0 : 32'd4095);
    axi_write(CTRL, 32'h0);
    axi_write(CTRL, 32'h1);
    wait_cycles(10);
    play_phase_pattern(loop_count, loop_words, loop_edges, loop_pulse);
    check(open_count == loop_count && open_count > 100,
          $sformatf("decision to phase: %0d and %0d words", open_count, loop_count));
    check(open_pulse == loop_pulse && loop_pulse > 0, "decision to phase: pulse word missing or moved");
    first_difference = -1;
    for (int i = 0; i < open_count && i < loop_count; i++) begin
      check(open_edges[i] == loop_edges[i], "decision to phase: the two runs differ in timing");
      if (first_difference < 0 && open_words[i] !== loop_words[i])
        first_difference = i;
    end
    if (first_difference < 0) begin
      fail("decision to phase: KP changed no word");
    end else begin
      decision_to_phase = loop_edges[first_difference] - loop_pulse - 10;
      $display("decision to phase: decision word at T0+%0d, first word moved by it at T0+%0d, slot to east 13 and decision at F + 10",
               loop_pulse, loop_edges[first_difference]);
      $display("FIGURE decision_to_phase_cycles %0d", decision_to_phase);
      check(decision_to_phase == 10, "decision to phase differs from the specification's 10 edges");
    end
  endtask

  // FOUR-STATE RESET CHECK
  // For the four-state simulator, where the SRAMs' unwritten words are
  // unknown. The port assertions start at the first edge, once the resets
  // have been asserted.
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [95:0] noise_samples();
    logic [95:0] samples;
    for (int a = 0; a < 4; a++) begin
      noise_state = noise_state * 32'd1664525 + 32'd1013904223;
      samples[24 * a +: 24] = noise_state[31:8];
    end
    return samples;
  endfunction

  task automatic play_noise(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive_west({4'hF, noise_samples()});
      if (i % 400 == 200)
        fork
          begin
            logic [31:0] value;
            axi_read(STATUS, value);
          end
        join_none
    end
  endtask

  task automatic xcheck_part(input int cycles, input int minimum, input string label);
    int mark;
    mark = east_count;
    play_noise(cycles);
    check(east_count - mark >= minimum, $sformatf("xcheck %s: %0d east words", label, east_count - mark));
    $display("xcheck %s: %0d east words", label, east_count - mark);
  endtask

  task automatic restart_in_traffic(input logic [11:0] address, input logic [31:0] data, input int cycles);
    fork
      play_noise(cycles);
      begin
        wait_cycles(cycles / 2);
        axi_write(address, data);
      end
    join
  endtask

  task automatic run_xcheck();
    for (int k = 0; k < 4; k++) begin
      axi_write(path_offset_address(k), k == 1 ? 32'd255 : 32'd254);
      axi_write(deskew_address(k), 32'd255);
      axi_write(coef_address(k, k, 0), UNIT_TAP);
      axi_write(coef_address(k, k ^ 1, 1), 32'h040FC0);
      axi_write(kp_address(k), 32'd600);
      axi_write(ki_address(k), 32'd2);
    end
    axi_write(FRAME_LEN, 32'd64);
    axi_write(CTRL, 32'h1);
    east_reset();

    // The first restart comes before the history buffers have been written
    // through, the second after.
    restart_in_traffic(path_offset_address(2), 32'd254, 120);
    xcheck_part(1100, 100, "after PATH_OFFSET");
    restart_in_traffic(deskew_address(3), 32'd255, 60);
    xcheck_part(1100, 100, "after DESKEW");
    west_idle();
    wait_cycles(DRAIN_CYCLES);
    $display("xcheck: ports checked at every edge from edge 1 to edge %0d", edge_number);
  endtask

  // LOOP INTEGRATOR READBACK
  // Case integral plans every LOOP_INTEGRAL access at an edge counted from
  // line 0 of its part. Each entry holds the part in 71:68, the kind in
  // 67:64, the edge in 63:44, the byte address in 43:32 and the value that
  // the read returns or the write carries in 31:0.
  localparam int PLAN_MAX = 512;
  localparam int READ_HELD = 3;
  localparam int IGNORED_WRITE = 4;
  localparam int RESTART_WRITE = 5;

  logic [71:0] plan_mem [PLAN_MAX];
  int plan_lines;
  int read_hold;
  int kind_count [6];
  string kind_name [6] = '{"no update at A or A + 1", "update at A", "update at A + 1", "RREADY held low",
                           "ignored write", "restarting write"};

  task automatic load_plan(input int last_kind, input int last_part);
    string path;
    for (int i = 0; i < PLAN_MAX; i++)
      plan_mem[i] = '1;
    plan_lines = int'(param_number("planned_accesses"));
    check(plan_lines > 0 && plan_lines < PLAN_MAX, $sformatf("%s: %0d planned accesses", test_name, plan_lines));
    if (errors > 0)
      return;
    path = {case_folder, "plan.hex"};
    if (file_present(path))
      $readmemh(path, plan_mem);
    check(plan_mem[plan_lines - 1] !== '1 && plan_mem[plan_lines] === '1, $sformatf("%s disagrees with params.txt", path));
    for (int i = 0; i < plan_lines; i++)
      check(plan_mem[i][67:64] <= last_kind && plan_mem[i][71:68] <= last_part,
            $sformatf("%s: access %0d of an unknown kind or part", path, i));
  endtask

  // Returns the edge that captures the next line played, which is an aclk
  // edge, as the plan's even edges assume.
  task automatic align_to_aclk(output longint first_edge);
    @(negedge clk);
    if (aclk_en)
      @(negedge clk);
    first_edge = edge_number + 2;
  endtask

  // A request presented between edges A - 3 and A - 2 makes the slave raise
  // its ready at A - 2 and is taken at A.
  task automatic planned_access(input logic [71:0] entry, input longint first_edge);
    int kind;
    longint taken;
    int hold;
    logic [11:0] address;
    logic [31:0] data;
    string access;
    string label;
    kind = int'(entry[67:64]);
    taken = first_edge + longint'(entry[63:44]);
    address = entry[43:32];
    hold = kind == READ_HELD ? read_hold : 0;
    access = "read of";
    if (kind >= IGNORED_WRITE)
      access = "write to";
    label = $sformatf("%s %03h planned at T0+%0d (edge %0d, %s)", access, address, entry[63:44], taken, kind_name[kind]);
    while (edge_number < taken - 3)
      @(negedge clk);
    check(edge_number == taken - 3, $sformatf("%s: the previous access ended at edge %0d", label, edge_number));
    kind_count[kind]++;

    if (kind >= IGNORED_WRITE) begin
      axi_write(address, entry[31:0], 1'b1);
      check(last_aw_edge == taken && last_w_edge == taken, $sformatf("%s: taken at edge %0d", label, last_aw_edge));
      check(last_b_edge == taken + WRITE_RESPONSE_EDGES, $sformatf("%s: response handshake at edge %0d, due at %0d",
                                                                   label, last_b_edge, taken + WRITE_RESPONSE_EDGES));
      return;
    end

    if (hold > 0) begin
      s_axi_rready = 1'b0;
      fork
        begin
          longint release_edge;
          release_edge = taken + READ_RESPONSE_EDGES + hold - 1;
          while (edge_number < release_edge)
            @(negedge clk);
          s_axi_rready = 1'b1;
        end
      join_none
    end
    axi_read(address, data, 1'b1);
    check(last_ar_edge == taken, $sformatf("%s: taken at edge %0d", label, last_ar_edge));
    check(last_r_edge == taken + READ_RESPONSE_EDGES + hold,
          $sformatf("%s: response handshake at edge %0d, due at %0d", label, last_r_edge, taken + READ_RESPONSE_EDGES + hold));
    check(data === entry[31:0], $sformatf("%s: %08h, model %08h", label, data, entry[31:0]));
  endtask

  task automatic follow_plan(input int part, input longint first_edge);
    for (int i = 0; i < plan_lines; i++)
      if (plan_mem[i][71:68] == part)
        planned_access(plan_mem[i], first_edge);
  endtask

  task automatic run_integral();
    longint first_edge;
    int second_line;
    int mismatches;

    // RESET VALUE, AND WRITES IGNORED WITH THE CORE STOPPED
    for (int a = 0; a < 4; a++)
      expect_register(loop_integral_address(a), 32'h0, 32'hFFFF_FFFF, $sformatf("LOOP_INTEGRAL[%0d] after reset", a));
    for (int a = 0; a < 4; a++)
      axi_write(loop_integral_address(a), 32'hFFFF_FFFF);
    for (int a = 0; a < 4; a++)
      expect_register(loop_integral_address(a), 32'h0, 32'hFFFF_FFFF, $sformatf("LOOP_INTEGRAL[%0d] after a write of ones", a));
    check_defaults(32'd1024);
    expect_register(12'h0B0, 32'h0, 32'hFFFF_FFFF, "word after LOOP_INTEGRAL[3]");

    load_case("integral");
    if (errors > 0)
      return;
    load_plan(RESTART_WRITE, 1);
    read_hold = int'(param_number("read_hold_edges"));
    check(read_hold > 0 && read_hold % 2 == 0, $sformatf("integral: RREADY held %0d edges", read_hold));
    second_line = int'(param_number("second_part_line"));
    check(second_line > 0 && second_line < stim_lines && expect2_lines > 0, "integral: no second part");
    if (errors > 0)
      return;
    program_case();
    for (int a = 0; a < 4; a++)
      expect_register(loop_integral_address(a), 32'h0, 32'hFFFF_FFFF, $sformatf("LOOP_INTEGRAL[%0d] with RUN set and no sample", a));

    // FIRST PART, ENDED BY A RESTART WITH UPDATES IN FLIGHT
    east_reset();
    align_to_aclk(first_edge);
    fork
      play_lines(0, second_line - 1);
      follow_plan(0, first_edge);
    join
    wait_cycles(DRAIN_CYCLES);
    check(east_count == expect_lines, $sformatf("integral first part: %0d east words, model %0d", east_count, expect_lines));
    mismatches = compare_words(0, 0, 0, east_count < expect_lines ? east_count : expect_lines, "integral first part");
    compare_edges("", 0, east_count, first_edge, "integral first part");

    // SECOND PART, FROM THE RESTART
    east_reset();
    align_to_aclk(first_edge);
    fork
      play_lines(second_line, stim_lines - 1);
      follow_plan(1, first_edge);
    join
    wait_cycles(DRAIN_CYCLES);
    check(east_count == expect2_lines, $sformatf("integral second part: %0d east words, model %0d", east_count, expect2_lines));
    mismatches = compare_words(1, 0, 0, east_count < expect2_lines ? east_count : expect2_lines, "integral second part");
    compare_edges("restarted_", 0, east_count, first_edge - second_line, "integral second part");

    for (int kind = 0; kind <= RESTART_WRITE; kind++) begin
      $display("integral: %0d accesses with %s", kind_count[kind], kind_name[kind]);
      check(kind_count[kind] > 0, $sformatf("integral: no planned access with %s", kind_name[kind]));
    end
  endtask

  // LOOP HOLD
  // Case hold is played in six parts, each from a restart, with the plan's
  // accesses at edges counted from line 0 of each part. The kinds are a
  // LOOP_INTEGRAL read, one taken while HOLD stops every update since the
  // last one it sees, a CTRL read, a CTRL write and a restarting write.
  localparam int LOOP_READ = 0;
  localparam int HELD_READ = 1;
  localparam int CTRL_READ = 2;
  localparam int CTRL_WRITE = 3;
  localparam int RESTARTING_WRITE = 4;
  localparam int HOLD_PARTS = 6;

  string hold_kind_name [5] = '{"loops running", "loops held", "CTRL read", "CTRL write", "restarting write"};
  int hold_kind_count [5];
  int hold_writes_done;
  bit held_seen [4];
  logic [31:0] held_value [4];
  longint held_edge [4];

  // The value written for {HOLD, RUN}. Fault hold_bit puts HOLD in bit 2.
  function automatic logic [31:0] ctrl_value(input logic [1:0] hold_run);
    if (fault == "hold_bit")
      return {29'h0, hold_run[1], 1'b0, hold_run[0]};
    return {30'h0, hold_run};
  endfunction

  function automatic void forget_held();
    for (int a = 0; a < 4; a++)
      held_seen[a] = 1'b0;
  endfunction

  // A request presented between edges A - 3 and A - 2 is taken at A. Faults
  // hold_late and hold_early take every planned CTRL write one aclk cycle
  // late or early, which the plan leaves room for.
  task automatic hold_access(input logic [71:0] entry, input int part, input longint first_edge);
    int kind;
    int antenna;
    longint offset;
    longint taken;
    logic [11:0] address;
    logic [31:0] data;
    string access;
    string label;
    kind = int'(entry[67:64]);
    offset = longint'(entry[63:44]);
    address = entry[43:32];
    if (kind == CTRL_WRITE && fault == "hold_late")
      offset += 2;
    if (kind == CTRL_WRITE && fault == "hold_early")
      offset -= 2;
    taken = first_edge + offset;
    access = "read of";
    if (kind >= CTRL_WRITE)
      access = "write to";
    label = $sformatf("hold part %0d: %s %03h planned at T0+%0d (edge %0d, %s)", part, access, address, offset,
                      taken, hold_kind_name[kind]);
    while (edge_number < taken - 3)
      @(negedge clk);
    check(edge_number == taken - 3, $sformatf("%s: the previous access ended at edge %0d", label, edge_number));
    hold_kind_count[kind]++;

    if (kind >= CTRL_WRITE) begin
      data = kind == CTRL_WRITE ? ctrl_value(entry[1:0]) : entry[31:0];
      if (kind == CTRL_WRITE) begin
        $display("hold part %0d: CTRL = %0d taken at T0+%0d (edge %0d); the model's update at T0+%0d follows the old HOLD, the one at T0+%0d the new",
                 part, entry[1:0], offset, taken, param_number($sformatf("hold_write_%0d", hold_writes_done), 3),
                 param_number($sformatf("hold_write_%0d", hold_writes_done), 4));
        hold_writes_done++;
      end
      axi_write(address, data, 1'b1);
      check(last_aw_edge == taken && last_w_edge == taken, $sformatf("%s: taken at edge %0d", label, last_aw_edge));
      check(last_b_edge == taken + WRITE_RESPONSE_EDGES, $sformatf("%s: response handshake at edge %0d, due at %0d",
                                                                   label, last_b_edge, taken + WRITE_RESPONSE_EDGES));
      forget_held();
      return;
    end

    axi_read(address, data, 1'b1);
    check(last_ar_edge == taken, $sformatf("%s: taken at edge %0d", label, last_ar_edge));
    check(last_r_edge == taken + READ_RESPONSE_EDGES, $sformatf("%s: response handshake at edge %0d, due at %0d",
                                                               label, last_r_edge, taken + READ_RESPONSE_EDGES));
    if (kind == CTRL_READ) begin
      check(data === entry[31:0], $sformatf("%s: CTRL reads %08h, expected %08h ({HOLD, RUN})", label, data, entry[31:0]));
      return;
    end
    antenna = int'(address[3:2]);
    if (kind == HELD_READ && held_seen[antenna])
      check(data === held_value[antenna], $sformatf("hold part %0d: LOOP_INTEGRAL[%0d] changed while HOLD is 1: %08h at T0+%0d, %08h at T0+%0d",
                                                    part, antenna, held_value[antenna], held_edge[antenna], data, offset));
    if (kind == HELD_READ && !held_seen[antenna]) begin
      held_seen[antenna] = 1'b1;
      held_value[antenna] = data;
      held_edge[antenna] = offset;
    end
    check(data === entry[31:0], $sformatf("%s: %08h, model %08h", label, data, entry[31:0]));
  endtask

  task automatic follow_hold_plan(input int part, input longint first_edge);
    forget_held();
    for (int i = 0; i < plan_lines; i++)
      if (plan_mem[i][71:68] == part)
        hold_access(plan_mem[i], part, first_edge);
  endtask

  // Plays a part from line 0 at an aclk edge, with its planned accesses, and
  // compares its words, their first and last edges and the clamp bits.
  task automatic play_hold_part(input int part, inout int word_first);
    longint first_edge;
    int first_line;
    int last_line;
    int words;
    string label;
    first_line = int'(param_number("part_first_line", part));
    last_line = part + 1 < HOLD_PARTS ? int'(param_number("part_first_line", part + 1)) - 1 : stim_lines - 1;
    words = int'(param_number("part_words", part));
    label = $sformatf("hold part %0d", part);
    east_reset();
    align_to_aclk(first_edge);
    fork
      play_lines(first_line, last_line);
      follow_hold_plan(part, first_edge);
    join
    wait_cycles(DRAIN_CYCLES);
    check(east_count == words, $sformatf("%s: %0d east words, model %0d", label, east_count, words));
    void'(compare_words(0, word_first, 0, east_count < words ? east_count : words, label));
    if (east_count > 0) begin
      $display("%s: first word at T0+%0d (model %0d), last at T0+%0d (model %0d)", label, east_edge[0] - first_edge,
               param_number("part_first_east_edge", part), east_edge[east_count - 1] - first_edge,
               param_number("part_last_east_edge", part));
      check(east_edge[0] - first_edge == param_number("part_first_east_edge", part)
            && east_edge[east_count - 1] - first_edge == param_number("part_last_east_edge", part),
            $sformatf("%s: east word timing differs from the model", label));
    end
    expect_register(STATUS, 32'(param_hex("part_clamp", part)), 32'hFFFF_FFFF, {label, ": STATUS at the end"});
    axi_write(STATUS, 32'hF);
    word_first += words;
  endtask

  task automatic hold_core_reset(input int cycles);
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    wait_cycles(cycles);
  endtask

  task automatic run_hold();
    int word_first;
    longint release_edge;
    longint high_edge;
    longint accept_edge;
    int ar_start;
    int r_start;
    int aw_start;
    int b_start;
    int waited;

    load_case("hold");
    if (errors > 0)
      return;
    load_plan(RESTARTING_WRITE, HOLD_PARTS - 1);
    check(param_number("parts") == HOLD_PARTS, "hold: the case has another number of parts");
    check(param_number("hold_writes") > 0, "hold: no planned CTRL write");
    if (errors > 0)
      return;

    // CTRL READBACK WITH THE CORE STOPPED
    // A readback error does not stop the run, so the loops show it as well.
    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "hold: CTRL after reset");
    axi_write(CTRL, ctrl_value(2'b10));
    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "hold: CTRL after a write of 2");
    axi_write(CTRL, ctrl_value(2'b11));
    expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "hold: CTRL after a write of 3");
    axi_write(CTRL, ctrl_value(2'b01));
    expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "hold: CTRL after a write of 1");
    axi_write(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "hold: CTRL after a write of fffffffe");
    axi_write(CTRL, 32'hFFFF_FFFC);
    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "hold: CTRL after a write of fffffffc");
    program_case();
    word_first = 0;
    hold_writes_done = 0;

    // PARTS 0 AND 1, EACH ENDED BY A RESTARTING WRITE WITH HOLD SET
    // Part 0 locks the loops, holds them twice and ends with a DESKEW write,
    // part 1 starts held and ends with a PATH_OFFSET write.
    play_hold_part(0, word_first);
    play_hold_part(1, word_first);

    // CORE RESET WITH HOLD SET, WHICH IT KEEPS
    play_hold_part(2, word_first);
    hold_core_reset(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);
    expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "hold: CTRL after a core reset with HOLD set");
    play_hold_part(3, word_first);

    // CORE RESET WITH HOLD WRITTEN AT ITS END
    // rst_n is first sampled high at the aclk edge e, and the CTRL write is
    // taken at e, so HOLD holds from e + 1, the first cycle after the reset.
    expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "hold: CTRL before the second core reset");
    hold_core_reset(5);
    align_to_aclk(release_edge);
    release_edge += 4;
    wait_cycles(3);
    fork
      axi_write(CTRL, ctrl_value(fault == "hold_after_reset" ? 2'b01 : 2'b11), 1'b1);
      begin
        wait_cycles(2);
        rst_n = 1'b1;
      end
    join
    $display("hold: rst_n first sampled high at edge %0d, CTRL = 3 taken at edge %0d, HOLD from edge %0d",
             release_edge, last_aw_edge, release_edge + 1);
    check(last_aw_edge == release_edge && last_w_edge == release_edge,
          $sformatf("hold: CTRL write at the end of the core reset taken at edge %0d, planned at %0d", last_aw_edge, release_edge));
    play_hold_part(4, word_first);

    // AXI RESET WITH HOLD SET, WHICH IT CLEARS
    // A read waits through the reset and must find CTRL at 0.
    axi_write(CTRL, ctrl_value(2'b11));
    expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "hold: CTRL before the AXI reset");
    @(posedge clk);
    #1.0;
    s_axi_aresetn = 1'b0;
    @(negedge clk);
    ar_start = ar_count;
    r_start = r_count;
    s_axi_araddr = CTRL;
    s_axi_arvalid = 1'b1;
    wait_cycles(6);
    s_axi_aresetn = 1'b1;
    waited = 0;
    while (r_count == r_start && waited < AXI_TIMEOUT) begin
      @(negedge clk);
      waited++;
      if (ar_count > ar_start)
        s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    check(r_count == r_start + 1 && read_log[r_start % READ_LOG] === 32'h0,
          $sformatf("hold: CTRL read through the AXI reset reads %08h, expected 00000000", read_log[r_start % READ_LOG]));

    // AXI RESET WITH HOLD WRITTEN AT ITS END
    // The write waits through the reset, so it is the first request taken.
    wait_cycles(4);
    @(posedge clk);
    #1.0;
    s_axi_aresetn = 1'b0;
    @(negedge clk);
    aw_start = aw_count;
    b_start = b_count;
    s_axi_awaddr = CTRL;
    s_axi_wdata = ctrl_value(2'b10);
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    wait_cycles(6);
    s_axi_aresetn = 1'b1;
    high_edge = aclk_en ? edge_number + 1 : edge_number + 2;
    waited = 0;
    while (b_count == b_start && waited < AXI_TIMEOUT) begin
      @(negedge clk);
      waited++;
      if (aw_count > aw_start) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    accept_edge = last_aw_edge;
    $display("hold: s_axi_aresetn first sampled high at the aclk edge %0d, CTRL = 2 taken at edge %0d, HOLD from edge %0d",
             high_edge, accept_edge, accept_edge + 1);
    check(b_count == b_start + 1 && accept_edge >= high_edge && accept_edge <= high_edge + 10,
          "hold: CTRL write not taken within 4 aclk cycles after the AXI reset");
    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "hold: CTRL written after the AXI reset");

    // The registers again, then a RUN write from 0 to 1 with HOLD set.
    for (int i = 0; i < regs_lines - 1; i++)
      axi_write(regs_mem[i][43:32], regs_mem[i][31:0]);
    expect_register(CTRL, 32'h2, 32'hFFFF_FFFF, "hold: CTRL after the case's registers");
    axi_write(CTRL, ctrl_value(2'b11));
    play_hold_part(5, word_first);

    check(word_first == expect_lines, $sformatf("hold: parts hold %0d words, expect.hex %0d", word_first, expect_lines));
    check(hold_writes_done == param_number("hold_writes"), $sformatf("hold: %0d CTRL writes made", hold_writes_done));
    for (int kind = 0; kind <= RESTARTING_WRITE; kind++) begin
      $display("hold: %0d accesses with %s", hold_kind_count[kind], hold_kind_name[kind]);
      check(hold_kind_count[kind] > 0, $sformatf("hold: no planned access with %s", hold_kind_name[kind]));
    end
  endtask

  // The folder two levels above a file, with its slash, or "" for a path
  // with fewer levels.
  function automatic string tree_root(input string path);
    int slashes = 0;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/") begin
        slashes++;
        if (slashes == 2)
          return path.substr(0, i);
      end
    return "";
  endfunction

  // SECOND TEST OF A RUN
  // +then=NAME plays a second test after the first, from both resets as at
  // power-up. They fall in the low phase of clk ahead of an edge that is not
  // an aclk edge, and the edges are counted from 0 again, so the second test
  // sees the same edge numbers and aclk phase as in a run of its own. The
  // block's RAMs and its flops without a reset keep what the first test left.
  string then_name = "";

  task automatic restart_run(input string name);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    west_idle();
    if (aclk_en)
      @(negedge clk);
    close_test();
    $display("%s follows %s: both resets at edge %0d, edges counted from 0 again", name, test_name, edge_number);

    // BENCH STATE AS AT POWER-UP
    edge_number = 0;
    test_name = name;
    errors = 0;
    checks = 0;
    messages = 0;
    assertion_failures.delete();
    taken_writes = 0;
    taken_reads = 0;
    timed_writes = 0;
    timed_reads = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    last_aw_edge = 0;
    last_w_edge = 0;
    last_b_edge = 0;
    last_ar_edge = 0;
    last_r_edge = 0;
    east_count = 0;
    line_now = -1;
    playing = 1'b0;
    noise_state = 32'h1234_5678;
    for (int kind = 0; kind < 6; kind++)
      kind_count[kind] = 0;
    for (int kind = 0; kind < 5; kind++)
      hold_kind_count[kind] = 0;
    hold_writes_done = 0;
    watchdog_end = $realtime + watchdog_cycles * period_ns;

    // Fault then_without_reset leaves both resets high, which the second
    // test must see.
    if (fault != "then_without_reset") begin
      rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
      power_up();
    end
    if (name == "xcheck")
      fail("xcheck starts from unknown resets at time 0 and cannot follow another test");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "gaps": run_gaps();
      "offsets": run_plain_case("offsets");
      "skip": run_skip();
      "drift": run_drift();
      "locked": run_locked();
      "align": run_align();
      "clamp": run_clamp();
      "coefchange": run_coefchange();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "axi": run_axi();
      "frame": run_frame();
      "slip": run_slip();
      "xcheck": run_xcheck();
      "integral": run_integral();
      "hold": run_hold();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // RUN SELECTION
  // The cases are read from the tree that holds this bench, so that a
  // patched copy of the sources runs its own cases from the project's root
  // and from its own folder alike.
  initial begin
    case_root = {tree_root(`__FILE__), "tests/cases/"};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("then=%s", then_name))
      $display("test %s, then %s", test_name, then_name);
    if ($value$plusargs("cases=%s", case_root))
      $display("cases from %s", case_root);
    if ($value$plusargs("fault=%s", fault))
      $display("fault %s injected into the bench", fault);
    // The resets fall 1 ns into the run, so that their asynchronous
    // assertion acts before the first clock edge as it does at power-up; a
    // level that is low from time 0 makes no event. The four-state check
    // starts them unknown, the other runs high.
    if (test_name == "xcheck") begin
      rst_n = 1'bx;
      s_axi_aresetn = 1'bx;
    end else begin
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end
    #1.0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #0.1;
    if (test_name == "xcheck")
      checks_armed = 1'b1;
    power_up();
    run_test(test_name);
    if (then_name != "") begin
      restart_run(then_name);
      if (errors == 0)
        run_test(then_name);
    end
    finish_run();
  end

endmodule
