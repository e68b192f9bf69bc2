// Release 1.3 and release 2.0 Farrow filter side by side on the same ports.
module farrow_miter
  import jtr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [6*2*SAMPLE_W-1:0] window,
  input  logic                    window_slot,
  input  logic                    window_full,
  input  logic [PHASE_W-1:0]      phase_step,
  input  logic                    phase_skip,
  input  logic                    phase_valid
);

  logic [2*XO_W-1:0] xo_old;
  logic [2*XO_W-1:0] xo_new;
  logic              xo_valid_old;
  logic              xo_valid_new;

  jtr_farrow_13 u_old (
    .clk, .rst_n, .window, .window_slot, .window_full, .phase_step, .phase_skip, .phase_valid,
    .xo_iq    (xo_old),
    .xo_valid (xo_valid_old)
  );

  jtr_farrow u_new (
    .clk, .rst_n, .window, .window_slot, .window_full, .phase_step, .phase_skip, .phase_valid,
    .xo_iq    (xo_new),
    .xo_valid (xo_valid_new)
  );

  // 1.3 P0 FOR THE SCRIPT
  (* keep *) logic [SAMPLE_W-1:0] point1_old;

  assign point1_old = u_old.point[1];

  // RESET AT THE START
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // SLOT SPACING
  logic slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_q <= 1'b0;
    else
      slot_q <= window_slot;
  end

  always_comb
    assume (!(window_slot && slot_q));

  // WRITTEN SINCE THE RESET
  logic phase_seen;
  logic load_seen;
  logic stage1_seen;
  logic stage2_seen;
  logic z_seen;
  logic output_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      load_seen <= 1'b0;
      stage1_seen <= 1'b0;
      stage2_seen <= 1'b0;
      z_seen <= 1'b0;
      output_seen <= 1'b0;
    end else begin
      phase_seen <= phase_seen || phase_valid;
      load_seen <= load_seen || u_old.load;
      stage1_seen <= stage1_seen || u_old.busy[0] || u_old.busy[1];
      stage2_seen <= stage2_seen || u_old.busy[1] || u_old.busy[2];
      z_seen <= z_seen || u_old.busy[2];
      output_seen <= output_seen || u_old.busy[3];
    end
  end

  // CONTROL
  always_comb begin
    if (started && rst_n) begin
      assert (xo_valid_old == xo_valid_new);
      assert (u_old.busy == u_new.busy);
      assert (u_old.update_q == u_new.update_q);
      assert (u_old.tau == u_new.tau);
      assert (u_old.pending == u_new.pending);
      if (u_old.update_q)
        assert (phase_seen);
      if (u_old.busy[0])
        assert (slot_q);
      assert (!(u_new.load && u_new.busy[0]));
      if (u_old.busy != 4'd0)
        assert (load_seen);
      if (u_old.busy[1] || u_old.busy[2])
        assert (stage1_seen);
      if (u_old.busy[2] || u_old.busy[3])
        assert (stage2_seen);
      if (u_old.busy[3])
        assert (z_seen);
      if (xo_valid_old)
        assert (output_seen);
    end
  end

`ifdef PART_REGISTERS
  // PHASE AND WORKING REGISTERS
  always_comb begin
    if (started && rst_n) begin
      if (phase_seen)
        assert (u_old.step_q == u_new.step_q && u_old.skip_q == u_new.skip_q);
      if (load_seen) begin
        assert (u_old.mu == u_new.mu);
        for (int i = 0; i < 4; i++)
          assert (u_old.point_q[i] == u_new.point_q[i]);
      end
      if (u_old.busy[0] || u_old.busy[1]) begin
        assert (u_new.a3 == u_old.a3);
        assert (u_new.a2 == u_old.a2);
        assert (u_new.a1 == u_old.a1);
        assert (u_new.p0 == u_old.point[1]);
      end
    end
  end

`endif

`ifdef PART_STAGE1
  // STAGE 1
  always_comb
    if (started && rst_n && stage1_seen)
      assert (u_old.stage1_h2 == u_new.stage1_h2 && u_old.stage1_a1 == u_new.stage1_a1
              && u_old.stage1_p0 == u_new.stage1_p0 && u_old.stage1_mu == u_new.stage1_mu);
`endif

`ifdef PART_STAGE2
  // STAGE 2
  always_comb
    if (started && rst_n && stage2_seen)
      assert (u_old.stage2_h1 == u_new.stage2_h1 && u_old.stage2_p0 == u_new.stage2_p0
              && u_old.stage2_mu == u_new.stage2_mu && u_old.stage2_mu_scaled == u_new.stage2_mu_scaled);
`endif

`ifdef PART_OUTPUT
  // STAGE 3 AND PORTS
  always_comb begin
    if (started && rst_n) begin
      if (z_seen)
        assert (u_old.z_i == u_new.z_i);
      if (output_seen)
        assert (xo_old == xo_new);
      if (xo_valid_old)
        assert (xo_old == xo_new);
    end
  end
`endif

endmodule
