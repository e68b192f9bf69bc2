// Equalizer row of release 1.3 with pair sums and the saturation behind the round register, the second step of the retiming.
module jtr_equalizer
  import jtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [4*2*XO_W-1:0]           xi_iq,
  input  logic [3:0]                    xi_valid,
  input  logic [4*TAPS*2*COEF_W-1:0]    coef,         // tap t of antenna a in word TAPS a + t
  output logic [2*SOFT_W-1:0]           y,
  output logic                          y_valid
);

  localparam int TERMS = 4 * TAPS;
  localparam int PRODUCT_W = COEF_W + XO_W;
  localparam int GROWTH = (TERMS > 8) ? 4 : (TERMS > 4) ? 3 : 2;
  localparam int ACC_W = PRODUCT_W + 1 + GROWTH;

  // EXCHANGE HISTORY
  // Word 0 of each antenna is the input register of its xi lane. The row
  // takes the exchange only when all four lanes are valid.
  logic              start;
  logic [2*XO_W-1:0] u [4][TAPS];

  assign start = &xi_valid;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int t = 0; t < TAPS; t++)
          u[a][t] <= '0;
      end else if (start) begin
        u[a][0] <= xi_iq[a*2*XO_W +: 2*XO_W];
        for (int t = 1; t < TAPS; t++)
          u[a][t] <= u[a][t-1];
      end
    end
  end

  // HALF CYCLES
  // The first half multiplies by the real parts and the second by the
  // imaginary parts. Coefficient writes land in the same order, real part
  // first, so no symbol mixes an old and a new value.
  logic first;
  logic second;
  logic sum_valid;
  logic round_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
      sum_valid <= 1'b0;
      round_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      first <= start;
      second <= first;
      sum_valid <= second;
      round_valid <= sum_valid;
      y_valid <= round_valid;
    end
  end

  // OPERANDS
  // Each tap's multiplier operand is a register that takes the real part for
  // the first half and the imaginary part for the second.
  logic signed [COEF_W-1:0] weight [4][TAPS];

  always_ff @(posedge clk) begin
    if (start || first) begin
      for (int a = 0; a < 4; a++) begin
        for (int t = 0; t < TAPS; t++) begin
          if (first)
            weight[a][t] <= coef[(a*TAPS+t)*2*COEF_W +: COEF_W];
          else
            weight[a][t] <= coef[(a*TAPS+t)*2*COEF_W+COEF_W +: COEF_W];
        end
      end
    end
  end

  // PRODUCTS
  logic signed [ACC_W-1:0] sum_ur;
  logic signed [ACC_W-1:0] sum_ui;

  always_comb begin
    logic signed [XO_W-1:0] ur;
    logic signed [XO_W-1:0] ui;
    logic signed [ACC_W-3:0] pair_ur [2];
    logic signed [ACC_W-3:0] pair_ui [2];
    for (int p = 0; p < 2; p++) begin
      pair_ur[p] = '0;
      pair_ui[p] = '0;
      for (int a = 2 * p; a < 2 * p + 2; a++) begin
        for (int t = 0; t < TAPS; t++) begin
          ur = u[a][t][2*XO_W-1:XO_W];
          ui = u[a][t][XO_W-1:0];
          pair_ur[p] = pair_ur[p] + (ACC_W-2)'(weight[a][t] * ur);
          pair_ui[p] = pair_ui[p] + (ACC_W-2)'(weight[a][t] * ui);
        end
      end
    end
    sum_ur = ACC_W'(pair_ur[0]) + ACC_W'(pair_ur[1]);
    sum_ui = ACC_W'(pair_ui[0]) + ACC_W'(pair_ui[1]);
  end

  // HALF SUMS
  logic signed [ACC_W-1:0] real_ur;        // wr ur
  logic signed [ACC_W-1:0] real_ui;        // wr ui
  logic signed [ACC_W-1:0] imag_ur;        // wi ur
  logic signed [ACC_W-1:0] imag_ui;        // wi ui

  always_ff @(posedge clk) begin
    if (first) begin
      real_ur <= sum_ur;
      real_ui <= sum_ui;
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      imag_ur <= sum_ur;
      imag_ui <= sum_ui;
    end
  end

  // ROUND
  localparam int ROUND_W = ACC_W - 10;

  logic signed [ACC_W-1:0]    bias_r;
  logic signed [ACC_W-1:0]    bias_i;
  logic [2*ROUND_W-1:0]       y_round;     // not yet saturated

  assign bias_r = real_ur - imag_ui + ACC_W'(512);
  assign bias_i = real_ui + imag_ur + ACC_W'(512);

  always_ff @(posedge clk) begin
    if (sum_valid)
      y_round <= {ROUND_W'(bias_r >>> 10), ROUND_W'(bias_i >>> 10)};
  end

  // SATURATE AND OUTPUT
  logic signed [SOFT_W-1:0]   y_r;
  logic signed [SOFT_W-1:0]   y_i;

  jtr_saturate #(.IN_W(ROUND_W), .OUT_W(SOFT_W)) u_sat_r (
    .value  (y_round[2*ROUND_W-1:ROUND_W]),
    .result (y_r)
  );

  jtr_saturate #(.IN_W(ROUND_W), .OUT_W(SOFT_W)) u_sat_i (
    .value  (y_round[ROUND_W-1:0]),
    .result (y_i)
  );

  always_ff @(posedge clk) begin
    if (round_valid)
      y <= {y_r, y_i};
  end

endmodule
