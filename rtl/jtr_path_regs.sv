// Configuration registers of a path on the configuration bus.
module jtr_path_regs
  import jtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          cfg_rst_n,
  input  logic                          cfg_we,
  input  logic [CFG_ADDR_W-1:0]         cfg_addr,
  input  logic [CFG_DATA_W-1:0]         cfg_wdata,
  output logic [CFG_DATA_W-1:0]         cfg_rdata,
  input  logic                          skew,
  input  logic                          overrun,
  output logic [7:0]                    offset,
  output logic [4*TAPS*2*COEF_W-1:0]    coef
);

  localparam int TAP_W = 2;

  // BUS INPUT REGISTERS
  logic                  we_q;
  logic [CFG_ADDR_W-1:0] addr_q;
  logic [CFG_DATA_W-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      we_q <= 1'b0;
    else
      we_q <= cfg_we;
  end

  always_ff @(posedge clk) begin
    addr_q <= cfg_addr;
  end

  always_ff @(posedge clk) begin
    if (cfg_we)
      wdata_q <= cfg_wdata;
  end

  // DECODE
  logic             coef_hit;
  logic [1:0]       coef_antenna;
  logic [TAP_W-1:0] coef_tap;
  logic             offset_write;
  logic             status_write;
  logic             coef_write;

  assign coef_antenna = addr_q[3:2];
  assign coef_tap = addr_q[1:0];
  assign coef_hit = addr_q[CFG_ADDR_W-1:4] == CFG_COEF[CFG_ADDR_W-1:4] && 32'(coef_tap) < TAPS;
  assign offset_write = we_q && addr_q == CFG_OFFSET;
  assign status_write = we_q && addr_q == CFG_STATUS;
  assign coef_write = we_q && coef_hit;

  // PATH_OFFSET
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      offset <= '0;
    else if (offset_write)
      offset <= wdata_q[7:0];
  end

  // PATH_STATUS
  logic [1:0] status;
  logic [1:0] status_clear;

  assign status_clear = status_write ? wdata_q[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      status <= '0;
    else
      status <= (status & ~status_clear) | {overrun, skew};
  end

  // COEF
  // The real part is written first and the imaginary part one edge later,
  // the order in which the equalizer's two halves use them, so every symbol
  // sees either the old or the new coefficient.
  logic [COEF_W-1:0] weight_r [4][TAPS];
  logic [COEF_W-1:0] weight_i [4][TAPS];
  logic              imag_pending;
  logic [1:0]        imag_antenna;
  logic [TAP_W-1:0]  imag_tap;
  logic [COEF_W-1:0] imag_data;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      imag_pending <= 1'b0;
    else
      imag_pending <= coef_write;
  end

  always_ff @(posedge clk) begin
    if (coef_write) begin
      imag_antenna <= coef_antenna;
      imag_tap <= coef_tap;
      imag_data <= wdata_q[COEF_W-1:0];
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      always_ff @(posedge clk) begin
        if (!cfg_rst_n)
          weight_r[a][t] <= '0;
        else if (coef_write && 32'(coef_antenna) == a && 32'(coef_tap) == t)
          weight_r[a][t] <= wdata_q[2*COEF_W-1:COEF_W];
      end

      always_ff @(posedge clk) begin
        if (!cfg_rst_n)
          weight_i[a][t] <= '0;
        else if (imag_pending && 32'(imag_antenna) == a && 32'(imag_tap) == t)
          weight_i[a][t] <= imag_data;
      end

      assign coef[(a*TAPS+t)*2*COEF_W +: 2*COEF_W] = {weight_r[a][t], weight_i[a][t]};
    end
  end

  // READ BACK
  logic [2*COEF_W-1:0] coef_word;

  always_comb begin
    coef_word = '0;
    for (int a = 0; a < 4; a++) begin
      for (int t = 0; t < TAPS; t++) begin
        if (32'(coef_antenna) == a && 32'(coef_tap) == t)
          coef_word = {weight_r[a][t], weight_i[a][t]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (addr_q == CFG_OFFSET)
      cfg_rdata <= CFG_DATA_W'(offset);
    else if (addr_q == CFG_STATUS)
      cfg_rdata <= CFG_DATA_W'(status);
    else if (coef_hit)
      cfg_rdata <= coef_word;
    else
      cfg_rdata <= '0;
  end

endmodule
