// Frame marker of the east words, with slip.
module jtr_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [15:0] frame_len,
  input  logic        slip_pending,
  output logic        slip_take,
  output logic        east_valid,
  output logic        east_frame
);

  logic [15:0] count;
  logic [16:0] count_next;
  logic        advance;

  assign count_next = {1'b0, count} + 17'd1;
  assign slip_take = word_valid && slip_pending;
  assign advance = word_valid && !slip_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      east_valid <= 1'b0;
      east_frame <= 1'b0;
    end else begin
      east_valid <= word_valid;
      east_frame <= advance && count == '0;
      if (advance)
        count <= (count_next >= {1'b0, frame_len}) ? '0 : count_next[15:0];
    end
  end

endmodule
