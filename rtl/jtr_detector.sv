// Slicer and Mueller-Muller timing error detector of a stream.
module jtr_detector
  import jtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2*SOFT_W-1:0]    y,
  input  logic                   y_valid,
  output logic [2*SOFT_W-1:0]    str_soft,
  output logic [2*DEC_W-1:0]     str_dec,
  output logic                   str_valid,
  output logic [TED_W-1:0]       ted_err,
  output logic                   ted_valid
);

  localparam int LEVEL_W = DEC_W + 1;
  localparam int ERROR_W = TED_W + 4;

  // SLICER
  // The index (y + 512) >>> 6 is the top four bits of y with the sign inverted.
  always_ff @(posedge clk) begin
    if (y_valid) begin
      str_soft <= y;
      str_dec <= {~y[2*SOFT_W-1], y[2*SOFT_W-2:2*SOFT_W-DEC_W], ~y[SOFT_W-1], y[SOFT_W-2:SOFT_W-DEC_W]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      str_valid <= 1'b0;
      ted_valid <= 1'b0;
    end else begin
      str_valid <= y_valid;
      ted_valid <= str_valid;
    end
  end

  // LEVELS
  // The level 2 i - 15 is the top four bits of y followed by a one.
  logic signed [SOFT_W-1:0]  y_i;
  logic signed [SOFT_W-1:0]  y_q;
  logic signed [LEVEL_W-1:0] d_i;
  logic signed [LEVEL_W-1:0] d_q;

  assign y_i = str_soft[2*SOFT_W-1:SOFT_W];
  assign y_q = str_soft[SOFT_W-1:0];
  assign d_i = {str_soft[2*SOFT_W-1:2*SOFT_W-DEC_W], 1'b1};
  assign d_q = {str_soft[SOFT_W-1:SOFT_W-DEC_W], 1'b1};

  // PREVIOUS SYMBOL
  logic signed [SOFT_W-1:0]  last_y_i;
  logic signed [SOFT_W-1:0]  last_y_q;
  logic signed [LEVEL_W-1:0] last_d_i;
  logic signed [LEVEL_W-1:0] last_d_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_y_i <= '0;
      last_y_q <= '0;
      last_d_i <= '0;
      last_d_q <= '0;
    end else if (str_valid) begin
      last_y_i <= y_i;
      last_y_q <= y_q;
      last_d_i <= d_i;
      last_d_q <= d_q;
    end
  end

  // TIMING ERROR
  logic signed [ERROR_W-1:0] error;

  assign error = ERROR_W'(y_i * last_d_i) + ERROR_W'(y_q * last_d_q)
               - ERROR_W'(last_y_i * d_i) - ERROR_W'(last_y_q * d_q);

  always_ff @(posedge clk) begin
    if (str_valid)
      ted_err <= TED_W'(error >>> 4);
  end

endmodule
