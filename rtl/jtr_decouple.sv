// Decoupling matrix on the four stream errors, two rows a cycle.
module jtr_decouple
  import jtr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  ted_valid,
  input  logic [3:0][TED_W-1:0]       ted_err,
  input  logic [3:0][3:0][COEF_W-1:0] dmat,
  output logic                        ea_valid,
  output logic [3:0][15:0]            ea
);

  localparam int PROD_W = TED_W + COEF_W;
  localparam int PAIR_W = PROD_W + 1;
  localparam int SUM_W = PROD_W + 2;

  // ERROR CAPTURE
  logic                    ted_v;
  logic signed [TED_W-1:0] ted [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (ted_valid[s])
        ted[s] <= signed'(ted_err[s]);
    end
  end

  // SEQUENCE
  // Rows 0 and 1 multiply in the cycle of ted_v. Rows 2 and 3 multiply in the
  // cycle of second, while rows 0 and 1 are summed, and are summed in the
  // cycle of last.
  logic second;
  logic last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ted_v <= 1'b0;
      second <= 1'b0;
      last <= 1'b0;
      ea_valid <= 1'b0;
    end else begin
      ted_v <= ted_valid[0];
      second <= ted_v;
      last <= second;
      ea_valid <= last;
    end
  end

  // The multipliers serve two rows in consecutive cycles, so symbols must be
  // at least two cycles apart. The check runs at the falling edge, so that it
  // never judges the power-up state before the resets act.
  always @(negedge clk) begin
    if (ted_v === 1'b1)
      assert (ted_valid[0] !== 1'b1)
        else $error("jtr_decouple: detector errors in two consecutive cycles");
  end

  // PRODUCTS
  logic signed [COEF_W-1:0] coef [2][4];
  logic signed [PROD_W-1:0] prod [2][4];
  logic signed [PAIR_W-1:0] pair_next [2][2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 4; s++) begin
        coef[r][s] = signed'(dmat[second ? r + 2 : r][s]);
        prod[r][s] = coef[r][s] * ted[s];
      end
      pair_next[r][0] = PAIR_W'(prod[r][0]) + PAIR_W'(prod[r][1]);
      pair_next[r][1] = PAIR_W'(prod[r][2]) + PAIR_W'(prod[r][3]);
    end
  end

  logic signed [PAIR_W-1:0] pair [2][2];

  always_ff @(posedge clk) begin
    if (ted_v || second)
      pair <= pair_next;
  end

  // ROW SUMS
  logic signed [SUM_W-1:0] row_sum [2];
  logic signed [15:0]      row_ea [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_sum[r] = SUM_W'(pair[r][0]) + SUM_W'(pair[r][1]) + SUM_W'(512);
      row_ea[r] = row_sum[r][SUM_W-1:10];
    end
  end

  logic [1:0][15:0] ea_first;              // rows 0 and 1, one cycle ahead

  always_ff @(posedge clk) begin
    if (second)
      ea_first <= {row_ea[1], row_ea[0]};
  end

  always_ff @(posedge clk) begin
    if (last)
      ea <= {row_ea[1], row_ea[0], ea_first};
  end

endmodule
