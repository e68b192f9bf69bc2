// Release 1.3 and release 2.0 equalizer side by side on the same ports.
module equalizer_miter
  import jtr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [4*2*XO_W-1:0]        xi_iq,
  input  logic [3:0]                 xi_valid,
  input  logic [4*TAPS*2*COEF_W-1:0] coef
);

  localparam int ACC_W = 26;
  localparam int HIGH_W = 14;
  localparam int ROUND_W = ACC_W - 10;

  logic [2*SOFT_W-1:0] y_old;
  logic [2*SOFT_W-1:0] y_new;
  logic                y_valid_old;
  logic                y_valid_new;

  jtr_equalizer_13 u_old (
    .clk, .rst_n, .xi_iq, .xi_valid, .coef,
    .y       (y_old),
    .y_valid (y_valid_old)
  );

  jtr_equalizer u_new (
    .clk, .rst_n, .xi_iq, .xi_valid, .coef,
    .y       (y_new),
    .y_valid (y_valid_new)
  );

  // RESET AT THE START
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // WRITTEN SINCE THE RESET
  logic weight_seen;
  logic real_seen;
  logic imag_seen;
  logic round_seen;
  logic output_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_seen <= 1'b0;
      real_seen <= 1'b0;
      imag_seen <= 1'b0;
      round_seen <= 1'b0;
      output_seen <= 1'b0;
    end else begin
      weight_seen <= weight_seen || u_old.start || u_old.first;
      real_seen <= real_seen || u_old.first;
      imag_seen <= imag_seen || u_old.second;
      round_seen <= round_seen || u_old.sum_valid;
      output_seen <= output_seen || u_old.round_valid;
    end
  end

  // HALF SUMS OF THE NEW FORM JOINED
  function automatic logic [ACC_W-1:0] joined(logic [HIGH_W-1:0] high0, logic [HIGH_W-1:0] high1,
                                              logic [10:0] low);
    return ((ACC_W'(signed'(high0)) + ACC_W'(signed'(high1))) << 10) + ACC_W'(low);
  endfunction

  function automatic logic [SOFT_W-1:0] clamp(logic [ROUND_W-1:0] value);
    if (signed'(value) > signed'(ROUND_W'(511)))
      return SOFT_W'(511);
    else if (signed'(value) < signed'(-ROUND_W'(512)))
      return SOFT_W'(-512);
    else
      return value[SOFT_W-1:0];
  endfunction

  // CONTROL
  always_comb begin
    if (started && rst_n) begin
      assert (y_valid_old == y_valid_new);
      assert (u_old.first == u_new.first);
      assert (u_old.second == u_new.second);
      assert (u_old.sum_valid == u_new.sum_valid);
      assert (u_old.round_valid == u_new.round_valid);
    end
  end

`ifdef PART_REGISTERS
  // OPERAND REGISTERS
  always_comb begin
    if (started && rst_n) begin
      assert (u_old.u == u_new.u);
      if (u_old.first || u_old.second)
        assert (weight_seen);
      if (weight_seen)
        assert (u_old.weight == u_new.weight);
    end
  end
`endif

  // SUMS OF ONE CYCLE
  // With u and weight merged these hold for every state. Parts sum_ur and
  // sum_ui prove them alone, because the solver takes far longer on both at
  // once, and part datapath then assumes them.
  logic sum_ur_joined;
  logic sum_ui_joined;

  assign sum_ur_joined = u_old.sum_ur == joined(u_new.sum_ur_high[0], u_new.sum_ur_high[1], u_new.sum_ur_low);
  assign sum_ui_joined = u_old.sum_ui == joined(u_new.sum_ui_high[0], u_new.sum_ui_high[1], u_new.sum_ui_low);

`ifdef PART_SUM_UR
  always_comb
    assert (sum_ur_joined);
`endif

`ifdef PART_SUM_UI
  always_comb
    assert (sum_ui_joined);
`endif

`ifdef PART_DATAPATH
  always_comb begin
    assume (sum_ur_joined);
    assume (sum_ui_joined);
  end

  // PORTS
  always_comb
    if (started && rst_n && y_valid_old)
      assert (y_old == y_new);

  // HALF SUMS AND OUTPUT
  always_comb begin
    if (started && rst_n) begin
      if (u_old.first || u_old.second)
        assert (weight_seen);

      if (u_old.second || u_old.sum_valid)
        assert (real_seen);
      if (u_old.sum_valid)
        assert (imag_seen);
      if (real_seen) begin
        assert (u_old.real_ur == joined(u_new.real_ur_high[0], u_new.real_ur_high[1], u_new.real_ur_low));
        assert (u_old.real_ui == joined(u_new.real_ui_high[0], u_new.real_ui_high[1], u_new.real_ui_low));
      end
      if (imag_seen) begin
        assert (u_old.imag_ur == joined(u_new.imag_ur_high[0], u_new.imag_ur_high[1], u_new.imag_ur_low));
        assert (u_old.imag_ui == joined(u_new.imag_ui_high[0], u_new.imag_ui_high[1], u_new.imag_ui_low));
      end

      if (u_old.round_valid)
        assert (round_seen);
      if (round_seen)
        assert (u_old.y_round == {clamp(u_new.y_round[2*ROUND_W-1:ROUND_W]), clamp(u_new.y_round[ROUND_W-1:0])});

      if (y_valid_old)
        assert (output_seen);
      if (output_seen)
        assert (y_old == y_new);
    end
  end
`endif

endmodule
