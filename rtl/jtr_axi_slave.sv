// AXI4-Lite slave that passes one request at a time to the register file.
module jtr_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,       // register file out of reset

  // AXI4-LITE
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [23:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,

  // REQUEST TOGGLE
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,        // word address
  output logic [23:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  logic take_write;
  logic take_read;
  logic waiting;

  assign s_axi_awready = take_write;
  assign s_axi_wready = take_write;
  assign s_axi_arready = take_read;

  // CHANNEL SELECTION
  // Ready is raised one edge after the valids are seen, so that every AXI
  // output comes straight from a register of this clock. A complete write
  // wins over a read that waits at the same edge.
  logic idle;
  logic write_present;
  logic write_taken;
  logic read_taken;
  logic done;

  assign idle = !(take_write || take_read || waiting || s_axi_bvalid || s_axi_rvalid);
  assign write_present = s_axi_awvalid && s_axi_wvalid;
  assign write_taken = take_write && write_present;
  assign read_taken = take_read && s_axi_arvalid;
  assign done = waiting && (ack == req);

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      take_write <= 1'b0;
      take_read <= 1'b0;
    end else begin
      take_write <= idle && cfg_rst_n && write_present;
      take_read <= idle && cfg_rst_n && !write_present && s_axi_arvalid;
    end
  end

  // REQUEST
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      waiting <= 1'b0;
    end else if (write_taken || read_taken) begin
      req <= !req;
      req_write <= write_taken;
      req_addr <= write_taken ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
      waiting <= 1'b1;
    end else if (done) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n)
      req_wdata <= '0;
    else if (write_taken)
      req_wdata <= s_axi_wdata;
  end

  // RESPONSE
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= (done && req_write) || (s_axi_bvalid && !s_axi_bready);
      s_axi_rvalid <= (done && !req_write) || (s_axi_rvalid && !s_axi_rready);
    end
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n)
      s_axi_rdata <= '0;
    else if (done && !req_write)
      s_axi_rdata <= ack_rdata;
  end

endmodule
