// Equalizer row of a path over the four exchanged antennas.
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
  // Antennas 0 and 1 sum apart from antennas 2 and 3, so the multiply-add stops one adder level
  // short and the round stage adds the two pairs.
  localparam int PAIR_W = ACC_W - 2;       // half the terms, no spare bit

  logic signed [PAIR_W-1:0] sum_ur [2];
  logic signed [PAIR_W-1:0] sum_ui [2];

  always_comb begin
    logic signed [XO_W-1:0] ur;
    logic signed [XO_W-1:0] ui;
    for (int p = 0; p < 2; p++) begin
      sum_ur[p] = '0;
      sum_ui[p] = '0;
      for (int a = 2 * p; a < 2 * p + 2; a++) begin
        for (int t = 0; t < TAPS; t++) begin
          ur = u[a][t][2*XO_W-1:XO_W];
          ui = u[a][t][XO_W-1:0];
          sum_ur[p] = sum_ur[p] + PAIR_W'(weight[a][t] * ur);
          sum_ui[p] = sum_ui[p] + PAIR_W'(weight[a][t] * ui);
        end
      end
    end
  end

  // HALF SUMS
  // Each pair sum is kept as its bits from 10 up; the low ten bits of the two
  // pairs are added at once, in one short carry chain, so the round stage
  // still sees every carry and the registers hold 39 bits a half sum, not 48.
  localparam int HIGH_W = PAIR_W - 10;
  localparam int LOW_W = 11;               // two ten-bit words and their carry

  logic signed [HIGH_W-1:0] sum_ur_high [2];
  logic signed [HIGH_W-1:0] sum_ui_high [2];
  logic [LOW_W-1:0]         sum_ur_low;
  logic [LOW_W-1:0]         sum_ui_low;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sum_ur_high[p] = sum_ur[p][PAIR_W-1:10];
      sum_ui_high[p] = sum_ui[p][PAIR_W-1:10];
    end
    sum_ur_low = LOW_W'(sum_ur[0][9:0]) + LOW_W'(sum_ur[1][9:0]);
    sum_ui_low = LOW_W'(sum_ui[0][9:0]) + LOW_W'(sum_ui[1][9:0]);
  end

  logic signed [HIGH_W-1:0] real_ur_high [2];   // wr ur, by antenna pair
  logic signed [HIGH_W-1:0] real_ui_high [2];   // wr ui
  logic signed [HIGH_W-1:0] imag_ur_high [2];   // wi ur
  logic signed [HIGH_W-1:0] imag_ui_high [2];   // wi ui
  logic [LOW_W-1:0]         real_ur_low;
  logic [LOW_W-1:0]         real_ui_low;
  logic [LOW_W-1:0]         imag_ur_low;
  logic [LOW_W-1:0]         imag_ui_low;

  always_ff @(posedge clk) begin
    if (first) begin
      real_ur_high <= sum_ur_high;
      real_ui_high <= sum_ui_high;
      real_ur_low <= sum_ur_low;
      real_ui_low <= sum_ui_low;
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      imag_ur_high <= sum_ur_high;
      imag_ui_high <= sum_ui_high;
      imag_ur_low <= sum_ur_low;
      imag_ui_low <= sum_ui_low;
    end
  end

  // ROUND
  localparam int ROUND_W = ACC_W - 10;

  logic signed [ACC_W-1:0]    high_r;
  logic signed [ACC_W-1:0]    high_i;
  logic signed [ACC_W-1:0]    bias_r;
  logic signed [ACC_W-1:0]    bias_i;
  logic [2*ROUND_W-1:0]       y_round;     // not yet saturated

  assign high_r = ACC_W'(real_ur_high[0]) + ACC_W'(real_ur_high[1])
                - ACC_W'(imag_ui_high[0]) - ACC_W'(imag_ui_high[1]);
  assign high_i = ACC_W'(real_ui_high[0]) + ACC_W'(real_ui_high[1])
                + ACC_W'(imag_ur_high[0]) + ACC_W'(imag_ur_high[1]);
  assign bias_r = (high_r <<< 10) + ACC_W'(real_ur_low) - ACC_W'(imag_ui_low) + ACC_W'(512);
  assign bias_i = (high_i <<< 10) + ACC_W'(real_ui_low) + ACC_W'(imag_ur_low) + ACC_W'(512);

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
