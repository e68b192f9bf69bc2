// Slot spacing of the sample history, the assumption of the Farrow proof.
module history_slots
  import jtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2*SAMPLE_W-1:0] ant_iq,
  input  logic [3:0]            ant_valid,
  input  logic [7:0]            offset
);

  logic                    skew;
  logic                    overrun;
  logic [6*2*SAMPLE_W-1:0] window;
  logic                    window_slot;
  logic                    window_full;

  jtr_history u_history (
    .clk, .rst_n, .ant_iq, .ant_valid, .offset,
    .skew, .overrun, .window, .window_slot, .window_full
  );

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
    if (started && rst_n)
      assert (!(window_slot && slot_q));

endmodule
