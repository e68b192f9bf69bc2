// Top of the four-path joint symbol-timing recovery block.
module jtr_top
  import jtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk_en,

  // WEST
  input  logic [23:0] ant0_iq,
  input  logic [23:0] ant1_iq,
  input  logic [23:0] ant2_iq,
  input  logic [23:0] ant3_iq,
  input  logic        ant0_valid,
  input  logic        ant1_valid,
  input  logic        ant2_valid,
  input  logic        ant3_valid,

  // EAST
  output logic [19:0] str0_soft,
  output logic [19:0] str1_soft,
  output logic [19:0] str2_soft,
  output logic [19:0] str3_soft,
  output logic [7:0]  str0_dec,
  output logic [7:0]  str1_dec,
  output logic [7:0]  str2_dec,
  output logic [7:0]  str3_dec,
  output logic        str0_valid,
  output logic        str1_valid,
  output logic        str2_valid,
  output logic        str3_valid,
  output logic        str0_frame,
  output logic        str1_frame,
  output logic        str2_frame,
  output logic        str3_frame,

  // AXI4-LITE
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  // The core reset reaches the east valids and markers at once, and the rest
  // of the core only at clk edges, so that no register that it leaves alone
  // sees it change between edges.
  logic aclk;
  logic core_rst_n;
  logic core_sync_n;
  logic cfg_rst_n;
  logic axi_rst_n;

  jtr_clk_gate u_aclk_gate (
    .clk     (clk),
    .en      (aclk_en),
    .test_en (scan_en),
    .gclk    (aclk)
  );

  jtr_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  jtr_rst_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  jtr_rst_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_cfg_rst_sync (
    .clk       (clk),
    .rst_in_n  (s_axi_aresetn),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  jtr_rst_sync u_axi_rst_sync (
    .clk       (aclk),
    .rst_in_n  (s_axi_aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // DATAPATH RESET
  // One register flushes the paths and the top datapath, always at a clk
  // edge. It follows rst_n through u_core_sync, which gives the release its
  // timing, and core_rst_n sampled through two stages (east_sync), which
  // also sees a pulse that no edge samples low, since core_rst_n stays low
  // until two edges after it. reset_seen tells the release of a reset that
  // u_core_sync saw, while east_sync is still low, from such a pulse.
  // Test mode holds the register inactive like the resets, since it acts as
  // an asynchronous reset and sits in a scan chain itself. Registers that the
  // flush leaves alone take datapath state only while datapath_rst_n is high,
  // so that the cleared registers' outputs never reach them untimed, and the
  // slip only from a word that no flush cuts off (live).
  logic       run;
  logic       hold;
  logic       restart;
  logic [2:0] east_sync;                   // core_rst_n sampled at the last three edges
  logic       reset_seen;
  logic       path_next_n;
  logic       path_rst_n;
  logic       datapath_rst_n;
  logic       live;

  always_ff @(posedge clk) begin
    east_sync <= {east_sync[1:0], core_rst_n};
  end

  always_ff @(posedge clk) begin
    reset_seen <= !(east_sync[1] && core_sync_n) && (reset_seen || !core_sync_n);
  end

  assign path_next_n = core_sync_n && (east_sync[1] || reset_seen) && run && !restart;

  always_ff @(posedge clk) begin
    path_rst_n <= path_next_n;
  end

  assign datapath_rst_n = path_rst_n || test_mode;
  assign live = datapath_rst_n && path_next_n;

  // WEST VALIDS
  // A path has no parameter to tell its antenna, so each sees its own valid
  // in bit 0 and the others after it in rising antenna order.
  logic [3:0]      ant_valid;
  logic [3:0][3:0] path_ant_valid;

  assign ant_valid = {ant3_valid, ant2_valid, ant1_valid, ant0_valid};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++)
        path_ant_valid[k][i] = ant_valid[(k + i) % 4];
    end
  end

  // PATHS
  // The exchange is wiring only. Path a's xo reaches bits 20a+19 to 20a of
  // every path's xi.
  logic [3:0][2*XO_W-1:0]        xo_iq;
  logic [3:0]                    xo_valid;
  logic [3:0][2*SOFT_W-1:0]      path_soft;
  logic [3:0][2*DEC_W-1:0]       path_dec;
  logic [3:0]                    path_valid;
  logic [3:0][TED_W-1:0]         ted_err;
  logic [3:0]                    ted_valid;
  logic [3:0][PHASE_W-1:0]       phase_step;
  logic                          phase_skip;
  logic                          phase_valid;
  logic [3:0]                    cfg_we;
  logic [CFG_ADDR_W-1:0]         cfg_addr;
  logic [CFG_DATA_W-1:0]         cfg_wdata;
  logic [3:0][CFG_DATA_W-1:0]    cfg_rdata;

  jtr_path u_path0 (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .ant_iq      (ant0_iq),
    .ant_valid   (path_ant_valid[0]),
    .xo_iq       (xo_iq[0]),
    .xo_valid    (xo_valid[0]),
    .xi_iq       (xo_iq),
    .xi_valid    (xo_valid),
    .str_soft    (path_soft[0]),
    .str_dec     (path_dec[0]),
    .str_valid   (path_valid[0]),
    .ted_err     (ted_err[0]),
    .ted_valid   (ted_valid[0]),
    .phase_step  (phase_step[0]),
    .phase_skip  (phase_skip),
    .phase_valid (phase_valid),
    .cfg_we      (cfg_we[0]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    ()
  );

  jtr_path u_path1 (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .ant_iq      (ant1_iq),
    .ant_valid   (path_ant_valid[1]),
    .xo_iq       (xo_iq[1]),
    .xo_valid    (xo_valid[1]),
    .xi_iq       (xo_iq),
    .xi_valid    (xo_valid),
    .str_soft    (path_soft[1]),
    .str_dec     (path_dec[1]),
    .str_valid   (path_valid[1]),
    .ted_err     (ted_err[1]),
    .ted_valid   (ted_valid[1]),
    .phase_step  (phase_step[1]),
    .phase_skip  (phase_skip),
    .phase_valid (phase_valid),
    .cfg_we      (cfg_we[1]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    ()
  );

  jtr_path u_path2 (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .ant_iq      (ant2_iq),
    .ant_valid   (path_ant_valid[2]),
    .xo_iq       (xo_iq[2]),
    .xo_valid    (xo_valid[2]),
    .xi_iq       (xo_iq),
    .xi_valid    (xo_valid),
    .str_soft    (path_soft[2]),
    .str_dec     (path_dec[2]),
    .str_valid   (path_valid[2]),
    .ted_err     (ted_err[2]),
    .ted_valid   (ted_valid[2]),
    .phase_step  (phase_step[2]),
    .phase_skip  (phase_skip),
    .phase_valid (phase_valid),
    .cfg_we      (cfg_we[2]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    ()
  );

  jtr_path u_path3 (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .ant_iq      (ant3_iq),
    .ant_valid   (path_ant_valid[3]),
    .xo_iq       (xo_iq[3]),
    .xo_valid    (xo_valid[3]),
    .xi_iq       (xo_iq),
    .xi_valid    (xo_valid),
    .str_soft    (path_soft[3]),
    .str_dec     (path_dec[3]),
    .str_valid   (path_valid[3]),
    .ted_err     (ted_err[3]),
    .ted_valid   (ted_valid[3]),
    .phase_step  (phase_step[3]),
    .phase_skip  (phase_skip),
    .phase_valid (phase_valid),
    .cfg_we      (cfg_we[3]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    ()
  );

  // TIMING LOOP
  logic [3:0][3:0][COEF_W-1:0] dmat;
  logic [3:0][COEF_W-1:0]      kp;
  logic [3:0][COEF_W-1:0]      ki;
  logic                        ea_valid;
  logic                        loop_update;
  logic [3:0][15:0]            ea;
  logic                        step_valid;
  logic [3:0][PHASE_W-1:0]     step;
  logic [3:0]                  clamp_hit;
  logic [3:0]                  at_floor;
  logic [3:0]                  loop_locked;
  logic [3:0][31:0]            loop_integral;

  jtr_decouple u_decouple (
    .clk       (clk),
    .rst_n     (datapath_rst_n),
    .ted_valid (ted_valid),
    .ted_err   (ted_err),
    .dmat      (dmat),
    .ea_valid  (ea_valid),
    .ea        (ea)
  );

  assign loop_update = ea_valid && !hold;

  jtr_loop_filter u_loop_filter (
    .clk        (clk),
    .rst_n      (datapath_rst_n),
    .ea_valid   (loop_update),
    .ea         (ea),
    .kp         (kp),
    .ki         (ki),
    .at_floor   (at_floor),
    .step_valid (step_valid),
    .step       (step),
    .integrals  (loop_integral),
    .locked     (loop_locked)
  );

  jtr_phase_tracker u_phase_tracker (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .step_valid    (step_valid),
    .step          (step),
    .locked        (loop_locked),
    .phase_valid   (phase_valid),
    .phase_step    (phase_step),
    .phase_skip    (phase_skip),
    .clamp_hit     (clamp_hit),
    .at_floor      (at_floor)
  );

  // DESKEW AND FRAMER
  logic [3:0][7:0]          deskew;
  logic [15:0]              frame_len;
  logic                     slip_pending;
  logic                     slip_take;
  logic                     word_valid;
  logic [3:0][2*SOFT_W-1:0] east_soft;
  logic [3:0][2*DEC_W-1:0]  east_dec;
  logic                     east_valid;
  logic                     east_frame;

  jtr_deskew u_deskew (
    .clk        (clk),
    .rst_n      (datapath_rst_n),
    .str_valid  (path_valid),
    .str_soft   (path_soft),
    .str_dec    (path_dec),
    .deskew     (deskew),
    .word_valid (word_valid),
    .east_soft  (east_soft),
    .east_dec   (east_dec)
  );

  jtr_framer u_framer (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .east_rst_n   (core_rst_n),
    .live         (live),
    .word_valid   (word_valid),
    .frame_len    (frame_len),
    .slip_pending (slip_pending),
    .slip_take    (slip_take),
    .east_valid   (east_valid),
    .east_frame   (east_frame)
  );

  assign str0_soft = east_soft[0];
  assign str1_soft = east_soft[1];
  assign str2_soft = east_soft[2];
  assign str3_soft = east_soft[3];
  assign str0_dec = east_dec[0];
  assign str1_dec = east_dec[1];
  assign str2_dec = east_dec[2];
  assign str3_dec = east_dec[3];
  assign str0_valid = east_valid;
  assign str1_valid = east_valid;
  assign str2_valid = east_valid;
  assign str3_valid = east_valid;
  assign str0_frame = east_frame;
  assign str1_frame = east_frame;
  assign str2_frame = east_frame;
  assign str3_frame = east_frame;

  // REGISTERS
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [23:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic [31:0] axi_rdata;

  jtr_axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (axi_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata[23:0]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (axi_rdata),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  assign s_axi_rdata = axi_rdata;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  jtr_regfile u_regfile (
    .clk          (clk),
    .cfg_rst_n    (cfg_rst_n),
    .east_up      (east_sync[2:1]),
    .datapath_rst_n (datapath_rst_n),
    .aclk_en      (aclk_en),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .run          (run),
    .hold         (hold),
    .restart      (restart),
    .frame_len    (frame_len),
    .slip_pending (slip_pending),
    .slip_take    (slip_take),
    .deskew       (deskew),
    .dmat         (dmat),
    .kp           (kp),
    .ki           (ki),
    .clamp_hit    (clamp_hit),
    .integral     (loop_integral)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
