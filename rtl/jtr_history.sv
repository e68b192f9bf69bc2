// West side of a path: lead counters, sample history buffer and read window.
module jtr_history
  import jtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2*SAMPLE_W-1:0]     ant_iq,
  input  logic [3:0]                ant_valid,     // own antenna in bit 0
  input  logic [7:0]                offset,        // PATH_OFFSET as written
  output logic                      skew,
  output logic                      overrun,
  output logic [6*2*SAMPLE_W-1:0]   window,        // sample r - j in word j
  output logic                      window_slot,
  output logic                      window_full    // r >= 5
);

  localparam int IQ_W = 2 * SAMPLE_W;

  // INPUT REGISTERS
  logic [IQ_W-1:0] sample_q;
  logic [3:0]      valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= ant_valid;
  end

  always_ff @(posedge clk) begin
    if (ant_valid[0])
      sample_q <= ant_iq;
  end

  // LEAD COUNTERS AND ADVANCE
  logic [7:0] lead [4];
  logic [3:0] ready;
  logic       advance;

  always_comb begin
    for (int a = 0; a < 4; a++)
      ready[a] = valid_q[a] | (lead[a] != 8'd0);
  end

  assign advance = &ready;

  for (genvar a = 0; a < 4; a++) begin : g_lead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        lead[a] <= '0;
      else if (valid_q[a] != advance) begin
        if (advance)
          lead[a] <= lead[a] - 8'd1;
        else if (lead[a] != 8'hFF)
          lead[a] <= lead[a] + 8'd1;
      end
    end
  end

  // WRITE AND READ POINTERS
  logic [7:0] offset_used;
  logic [8:0] own_reach;
  logic       write_en;
  logic [7:0] write_addr;
  logic [7:0] advance_count;
  logic [7:0] read_addr;

  assign offset_used = (offset == 8'hFF) ? 8'hFE : offset;
  assign own_reach = {1'b0, lead[0]} + {1'b0, offset_used};
  assign write_en = valid_q[0] && own_reach < 9'd255;
  assign read_addr = advance_count + ~offset_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_addr <= '0;
    else if (valid_q[0])
      write_addr <= write_addr + 8'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance_count <= '0;
    else if (advance)
      advance_count <= advance_count + 8'd1;
  end

  // STATUS EVENTS
  assign skew = valid_q != 4'b0000 && valid_q != 4'b1111;
  assign overrun = valid_q[0] && !write_en;

  // READ INDEX
  // fill counts reads of r >= 0 up to 5. The first such read is the first at
  // which the read address wraps to zero, since r starts at -1 - offset.
  // Slots fall on even m in every path, whatever the offsets.
  logic [2:0] fill;
  logic       read_live;
  logic       read_valid;
  logic       read_slot;
  logic       read_full;

  assign read_live = fill != 3'd0 || read_addr == 8'd0;
  assign read_valid = advance && read_live;
  assign read_slot = advance && !advance_count[0];
  assign read_full = fill == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill <= '0;
    else if (read_valid && fill != 3'd5)
      fill <= fill + 3'd1;
  end

  // HISTORY BUFFER
  logic [31:0]     read_word;
  logic [IQ_W-1:0] read_data_q;
  logic [7:0]      unused_read_byte;

  jtr_sram_2p u_history (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data ({8'd0, sample_q}),
    .rd_en   (advance),
    .rd_addr (read_addr),
    .rd_data (read_word)
  );

  assign unused_read_byte = read_word[31:IQ_W];

  // The macro's clock-to-output leaves no room for logic before this register.
  always_ff @(posedge clk) begin
    read_data_q <= read_word[IQ_W-1:0];
  end

  // READ PIPELINE
  // The flags follow the read: taken with the macro's address, then with the
  // read data register, then with the window.
  logic fetch_valid;
  logic fetch_slot;
  logic fetch_full;
  logic data_valid;
  logic data_slot;
  logic data_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_slot <= 1'b0;
      fetch_full <= 1'b0;
      data_valid <= 1'b0;
      data_slot <= 1'b0;
      data_full <= 1'b0;
      window_slot <= 1'b0;
      window_full <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      fetch_slot <= read_slot;
      fetch_full <= read_full;
      data_valid <= fetch_valid;
      data_slot <= fetch_slot;
      data_full <= fetch_full;
      window_slot <= data_slot;
      window_full <= data_full;
    end
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (data_valid)
      window <= {window[5*IQ_W-1:0], read_data_q};
  end

endmodule
