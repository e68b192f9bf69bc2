// Proportional-integral loop filters of the four antennas, with their lock flags.
module jtr_loop_filter
  import jtr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ea_valid,
  input  logic [3:0][15:0]           ea,
  input  logic [3:0][COEF_W-1:0]     kp,
  input  logic [3:0][COEF_W-1:0]     ki,
  input  logic [3:0]                 at_floor,     // tracker at its lower end
  output logic                       step_valid,
  output logic [3:0][PHASE_W-1:0]    step,
  output logic [3:0][31:0]           integrals,
  output logic [3:0]                 locked        // error level below the lock threshold
);

  localparam int GAIN_W = COEF_W + 16;
  localparam int SUM_W = 33;

  // SATURATION
  function automatic logic signed [PHASE_W-1:0] clamp_step(input logic signed [SUM_W-11:0] x);
    if (x[SUM_W-11:PHASE_W-1] != {(SUM_W-9-PHASE_W){x[SUM_W-11]}})
      return x[SUM_W-11] ? 16'sh8000 : 16'sh7fff;
    else
      return x[PHASE_W-1:0];
  endfunction

  function automatic logic signed [31:0] clamp_integral(input logic signed [SUM_W-1:0] x);
    if (x[SUM_W-1] != x[SUM_W-2])
      return x[SUM_W-1] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    else
      return x[31:0];
  endfunction

  // FILTER
  logic signed [31:0]        integral [4];
  logic signed [GAIN_W-1:0]  kp_term [4];
  logic signed [GAIN_W-1:0]  ki_term [4];
  logic signed [SUM_W-1:0]   step_sum [4];
  logic signed [SUM_W-1:0]   integral_sum [4];
  logic signed [PHASE_W-1:0] step_next [4];
  logic signed [31:0]        integral_next [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      kp_term[a] = signed'({1'b0, kp[a]}) * signed'(ea[a]);
      ki_term[a] = signed'({1'b0, ki[a]}) * signed'(ea[a]);
      step_sum[a] = SUM_W'(kp_term[a]) + SUM_W'(integral[a]);
      integral_sum[a] = SUM_W'(ki_term[a]) + SUM_W'(integral[a]);
      step_next[a] = clamp_step(step_sum[a][SUM_W-1:10]);
      integral_next[a] = clamp_integral(integral_sum[a]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      for (int a = 0; a < 4; a++)
        integral[a] <= '0;
    end else begin
      step_valid <= ea_valid;
      // An antenna held at the tracker's lower end keeps its integrator at
      // zero or above, since a negative one there is wind-up.
      for (int a = 0; a < 4; a++) begin
        if (ea_valid)
          integral[a] <= (at_floor[a] && integral_next[a][31]) ? '0 : integral_next[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ea_valid) begin
      for (int a = 0; a < 4; a++)
        step[a] <= step_next[a];
    end
  end

  // LOCK
  // The error level follows the error's magnitude, taken up to 255, over
  // about 256 updates, in 1/256 of an error LSB. The flag sets below 11 LSB
  // and clears above 15.
  localparam int LEVEL_W = 16;
  localparam logic [LEVEL_W-1:0] LEVEL_START = 16'd8192;
  localparam logic [LEVEL_W-1:0] LEVEL_LOCK = 16'd2816;
  localparam logic [LEVEL_W-1:0] LEVEL_UNLOCK = 16'd3840;

  logic [LEVEL_W-1:0] level [4];
  logic [LEVEL_W-1:0] level_next [4];
  logic [15:0]        magnitude [4];
  logic [7:0]         counted [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      magnitude[a] = ea[a][15] ? 16'(-ea[a]) : ea[a];
      counted[a] = |magnitude[a][15:8] ? 8'hff : magnitude[a][7:0];
      level_next[a] = level[a] + LEVEL_W'(counted[a]) - LEVEL_W'(level[a][LEVEL_W-1:8]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 4'b0000;
      for (int a = 0; a < 4; a++)
        level[a] <= LEVEL_START;
    end else if (ea_valid) begin
      for (int a = 0; a < 4; a++) begin
        level[a] <= level_next[a];
        if (level_next[a] < LEVEL_LOCK)
          locked[a] <= 1'b1;
        else if (level_next[a] > LEVEL_UNLOCK)
          locked[a] <= 1'b0;
      end
    end
  end

  // READBACK
  always_comb begin
    for (int a = 0; a < 4; a++)
      integrals[a] = integral[a];
  end

endmodule
