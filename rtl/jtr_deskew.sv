// Deskew delay lines of the four streams, one two-port SRAM each.
module jtr_deskew
  import jtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                str_valid,
  input  logic [3:0][2*SOFT_W-1:0]  str_soft,
  input  logic [3:0][2*DEC_W-1:0]   str_dec,
  input  logic [3:0][7:0]           deskew,
  output logic                      word_valid,   // read made, east word due at the next edge
  output logic [3:0][2*SOFT_W-1:0]  east_soft,
  output logic [3:0][2*DEC_W-1:0]   east_dec
);

  localparam int WORD_W = 2 * SOFT_W + 2 * DEC_W;

  // FILL
  logic [7:0] position;                    // symbol number modulo 256
  logic       wrapped;
  logic [7:0] deskew_max;
  logic       filled;

  always_comb begin
    deskew_max = deskew[0];
    for (int k = 1; k < 4; k++) begin
      if (deskew[k] > deskew_max)
        deskew_max = deskew[k];
    end
  end

  assign filled = wrapped || position >= deskew_max;

  // READ ADDRESSES
  logic            read_en;
  logic [3:0][7:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      wrapped <= 1'b0;
      read_en <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_en <= str_valid[0] && filled;
      word_valid <= read_en;
      if (str_valid[0]) begin
        position <= position + 8'd1;
        if (position == 8'hff)
          wrapped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (str_valid[0] && filled) begin
      for (int k = 0; k < 4; k++)
        read_addr[k] <= position - deskew[k];
    end
  end

  // DELAY LINES
  // The read data goes straight into the east registers: the macro's
  // clock-to-output leaves no room for logic in front of them.
  logic [3:0][31:0] line_data;

  for (genvar k = 0; k < 4; k++) begin : g_line
    jtr_sram_2p u_sram (
      .clk     (clk),
      .wr_en   (str_valid[k]),
      .wr_addr (position),
      .wr_data ({{(32 - WORD_W){1'b0}}, str_soft[k], str_dec[k]}),
      .rd_en   (read_en),
      .rd_addr (read_addr[k]),
      .rd_data (line_data[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      east_soft[k] <= line_data[k][WORD_W-1:2*DEC_W];
      east_dec[k] <= line_data[k][2*DEC_W-1:0];
    end
  end

endmodule
