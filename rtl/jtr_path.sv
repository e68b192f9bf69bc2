// Path partition: history, interpolator, equalizer row and detector of one antenna and stream.
module jtr_path
  import jtr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cfg_rst_n,
  input  logic [2*SAMPLE_W-1:0]      ant_iq,
  input  logic [3:0]                 ant_valid,     // own antenna in bit 0
  output logic [2*XO_W-1:0]          xo_iq,
  output logic                       xo_valid,
  input  logic [4*2*XO_W-1:0]        xi_iq,
  input  logic [3:0]                 xi_valid,
  output logic [2*SOFT_W-1:0]        str_soft,
  output logic [2*DEC_W-1:0]         str_dec,
  output logic                       str_valid,
  output logic [TED_W-1:0]           ted_err,
  output logic                       ted_valid,
  input  logic [PHASE_W-1:0]         phase_step,
  input  logic                       phase_skip,
  input  logic                       phase_valid,
  input  logic                       cfg_we,
  input  logic [CFG_ADDR_W-1:0]      cfg_addr,
  input  logic [CFG_DATA_W-1:0]      cfg_wdata,
  output logic [CFG_DATA_W-1:0]      cfg_rdata,
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  // CONFIGURATION
  logic [7:0]                 offset;
  logic [4*TAPS*2*COEF_W-1:0] coef;
  logic                       skew;
  logic                       overrun;

  // The status events come from registers that the datapath reset clears.
  // They are taken only while it is high, so that the clear never reaches the
  // status register between two edges.
  jtr_path_regs u_regs (
    .clk       (clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .skew      (skew && rst_n),
    .overrun   (overrun && rst_n),
    .offset    (offset),
    .coef      (coef)
  );

  // HISTORY AND WINDOW
  logic [6*2*SAMPLE_W-1:0] window;
  logic                    window_slot;
  logic                    window_full;

  jtr_history u_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .ant_iq      (ant_iq),
    .ant_valid   (ant_valid),
    .offset      (offset),
    .skew        (skew),
    .overrun     (overrun),
    .window      (window),
    .window_slot (window_slot),
    .window_full (window_full)
  );

  // INTERPOLATOR
  jtr_farrow u_farrow (
    .clk         (clk),
    .rst_n       (rst_n),
    .window      (window),
    .window_slot (window_slot),
    .window_full (window_full),
    .phase_step  (phase_step),
    .phase_skip  (phase_skip),
    .phase_valid (phase_valid),
    .xo_iq       (xo_iq),
    .xo_valid    (xo_valid)
  );

  // EQUALIZER ROW
  logic [2*SOFT_W-1:0] y;
  logic                y_valid;

  jtr_equalizer u_equalizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .xi_iq    (xi_iq),
    .xi_valid (xi_valid),
    .coef     (coef),
    .y        (y),
    .y_valid  (y_valid)
  );

  // SLICER AND DETECTOR
  jtr_detector u_detector (
    .clk       (clk),
    .rst_n     (rst_n),
    .y         (y),
    .y_valid   (y_valid),
    .str_soft  (str_soft),
    .str_dec   (str_dec),
    .str_valid (str_valid),
    .ted_err   (ted_err),
    .ted_valid (ted_valid)
  );

  // SCAN
  // The chains are stitched after synthesis, so the RTL only ties the outputs.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

endmodule
