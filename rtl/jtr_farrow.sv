// Phase, slot skips and cubic Farrow interpolator of a path.
module jtr_farrow
  import jtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [6*2*SAMPLE_W-1:0]   window,
  input  logic                      window_slot,
  input  logic                      window_full,
  input  logic [PHASE_W-1:0]        phase_step,
  input  logic                      phase_skip,
  input  logic                      phase_valid,
  output logic [2*XO_W-1:0]         xo_iq,
  output logic                      xo_valid
);

  localparam int IQ_W = 2 * SAMPLE_W;
  localparam int MU_W = 10;

  // PHASE INPUT REGISTERS
  logic [PHASE_W-1:0] step_q;
  logic               skip_q;
  logic               update_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_q <= 1'b0;
    else
      update_q <= phase_valid;
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      step_q <= phase_step;
      skip_q <= phase_skip;
    end
  end

  // PHASE AND PENDING SKIPS
  logic [PHASE_W-1:0] tau;
  logic [3:0]         pending;
  logic               add_skip;
  logic               drop;
  logic               load;

  assign add_skip = update_q && skip_q;
  assign drop = window_slot && pending != 4'd0;
  assign load = window_slot && pending == 4'd0 && window_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tau <= '0;
    else if (update_q)
      tau <= tau + step_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else if (drop != add_skip) begin
      if (drop)
        pending <= pending - 4'd1;
      else
        pending <= pending + 4'd1;
    end
  end

  // BASE SELECT
  // tau stays within -4096 to 8191, so bits 15 and 12 give the base -1, 0 or 1.
  logic [IQ_W-1:0] word [6];
  logic [IQ_W-1:0] pick [4];               // p[-1] to p[2]

  always_comb begin
    for (int j = 0; j < 6; j++)
      word[j] = window[j*IQ_W +: IQ_W];
    for (int i = 0; i < 4; i++) begin
      if (tau[15])
        pick[i] = word[5-i];
      else if (tau[12])
        pick[i] = word[3-i];
      else
        pick[i] = word[4-i];
    end
  end

  // INPUT REGISTER
  // The cubic coefficients a3, a2, a1 and p0 are computed before the working
  // register: from the window's I half in the load cycle, and from the Q
  // samples held at the load in the cycle after it. One set of adders serves
  // both halves; the select is busy[0], a register, so that load drives only
  // the enables. Slots are never in consecutive cycles (the history takes them
  // at even reads), so busy[0] and load never meet.
  logic signed [SAMPLE_W-1:0] point_q [4];     // Q half of the window, held from the load
  logic signed [SAMPLE_W-1:0] source [4];      // I in the load cycle, then Q
  logic signed [15:0]         next_a3;
  logic signed [15:0]         next_a2;
  logic signed [15:0]         next_a1;
  logic signed [15:0]         a3;              // half in work, I then Q
  logic signed [15:0]         a2;
  logic signed [15:0]         a1;
  logic signed [SAMPLE_W-1:0] p0;
  logic [MU_W-1:0]            mu;
  logic [3:0]                 busy;            // cycles 1 to 4 after the load

  always_comb begin
    for (int i = 0; i < 4; i++)
      source[i] = busy[0] ? point_q[i] : pick[i][IQ_W-1:SAMPLE_W];
    next_a3 = 16'(source[3]) - 16'(source[0]) + 16'sd3 * (16'(source[1]) - 16'(source[2]));
    next_a2 = 16'sd3 * (16'(source[0]) + 16'(source[2])) - 16'sd6 * 16'(source[1]);
    next_a1 = 16'sd6 * 16'(source[2]) - 16'sd2 * 16'(source[0])
            - 16'sd3 * 16'(source[1]) - 16'(source[3]);
  end

  always_ff @(posedge clk) begin
    if (load || busy[0]) begin
      a3 <= next_a3;
      a2 <= next_a2;
      a1 <= next_a1;
      p0 <= source[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 4; i++)
        point_q[i] <= pick[i][SAMPLE_W-1:0];
      mu <= tau[11:2];
    end
  end

  // The check runs at the falling edge, so that it never judges the power-up
  // state before the resets act.
  always @(negedge clk) begin
    if (load === 1'b1)
      assert (busy[0] !== 1'b1)
        else $error("jtr_farrow: slots in two consecutive cycles");
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      xo_valid <= 1'b0;
    end else begin
      busy <= {busy[2:0], load};
      xo_valid <= busy[3];
    end
  end

  // STAGE 1
  // Each stage takes I in one cycle and Q in the next, so Q runs one cycle
  // behind I. The Horner steps of stages 1 and 2 add the coefficient inside
  // the product as 1024 a, which keeps the floor and leaves one carry chain.
  logic signed [25:0]         sum3;            // 1024 a2 + a3 mu
  logic signed [15:0]         h2;
  logic signed [15:0]         stage1_h2;
  logic signed [15:0]         stage1_a1;
  logic signed [SAMPLE_W-1:0] stage1_p0;
  logic [MU_W-1:0]            stage1_mu;

  assign sum3 = signed'({a2, 10'd0}) + a3 * signed'({1'b0, mu});
  assign h2 = sum3[25:10];

  always_ff @(posedge clk) begin
    if (busy[0] || busy[1]) begin
      stage1_h2 <= h2;
      stage1_a1 <= a1;
      stage1_p0 <= p0;
      stage1_mu <= mu;
    end
  end

  // STAGE 2
  logic signed [25:0]         sum2;            // 1024 a1 + h2 mu
  logic signed [15:0]         h1;
  logic signed [15:0]         stage2_h1;
  logic signed [SAMPLE_W-1:0] stage2_p0;
  logic [MU_W-1:0]            stage2_mu;
  logic [MU_W+9:0]            stage2_mu_scaled;     // 683 mu

  assign sum2 = signed'({stage1_a1, 10'd0}) + stage1_h2 * signed'({1'b0, stage1_mu});
  assign h1 = sum2[25:10];

  always_ff @(posedge clk) begin
    if (busy[1] || busy[2]) begin
      stage2_h1 <= h1;
      stage2_p0 <= stage1_p0;
      stage2_mu <= stage1_mu;
      stage2_mu_scaled <= stage1_mu * 20'd683;
    end
  end

  // STAGE 3 AND SCALING
  // The last Horner step and the scaling by 683 are folded into one product
  // so that the cycle has one carry chain. With h1 mu = 1024 g + fraction,
  // 683 g equals (683 mu h1 - 683 fraction) / 1024 exactly, which keeps the
  // floor of h0 bit for bit. total is 1024 (683 h0 + 8192), where
  // 683 a0 = 4098 p0.
  logic [MU_W-1:0]      fraction;
  logic signed [34:0]   total;
  logic signed [10:0]   rounded;
  logic signed [XO_W-1:0] z;
  logic [XO_W-1:0]      z_i;

  assign fraction = MU_W'(stage2_h1[MU_W-1:0] * stage2_mu);
  assign total = 35'sd4196352 * 35'(stage2_p0) + 35'sd8388608
               + stage2_h1 * signed'({1'b0, stage2_mu_scaled})
               - 35'sd683 * signed'({1'b0, fraction});
  assign rounded = 11'(total >>> 24);

  jtr_saturate #(.IN_W(11), .OUT_W(XO_W)) u_sat (
    .value  (rounded),
    .result (z)
  );

  always_ff @(posedge clk) begin
    if (busy[2])
      z_i <= z;
  end

  // EXCHANGE OUTPUT
  always_ff @(posedge clk) begin
    if (busy[3])
      xo_iq <= {z_i, z};
  end

endmodule
