// Frame marker of the east words, with slip.
module jtr_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        east_rst_n,   // core reset, asserted at once
  input  logic        live,         // no flush at this edge or the next
  input  logic        word_valid,
  input  logic [15:0] frame_len,
  input  logic        slip_pending,
  output logic        slip_take,
  output logic        east_valid,
  output logic        east_frame
);

  logic [15:0] count;
  logic [16:0] count_next;
  logic        word;
  logic        advance;

  // A word registered at the edge at which a flush starts never leaves the
  // block, so it is neither absorbed nor counted.
  assign word = word_valid && live;
  assign count_next = {1'b0, count} + 17'd1;
  assign slip_take = word && slip_pending;
  assign advance = word && !slip_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else if (advance)
      count <= (count_next >= {1'b0, frame_len}) ? '0 : count_next[15:0];
  end

  // The east valid and marker follow the core reset at once.
  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      east_valid <= 1'b0;
      east_frame <= 1'b0;
    end else begin
      east_valid <= word;
      east_frame <= advance && count == '0;
    end
  end

endmodule
