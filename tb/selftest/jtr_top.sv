// A faulty stand-in for the block, to show that the bench's port assertions fire.
module jtr_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk_en,
  input  logic [23:0] ant0_iq,
  input  logic [23:0] ant1_iq,
  input  logic [23:0] ant2_iq,
  input  logic [23:0] ant3_iq,
  input  logic        ant0_valid,
  input  logic        ant1_valid,
  input  logic        ant2_valid,
  input  logic        ant3_valid,
  output logic [19:0] str0_soft,
  output logic [19:0] str1_soft,
  output logic [19:0] str2_soft,
  output logic [19:0] str3_soft,
  output logic [7:0]  str0_dec,
  output logic [7:0]  str1_dec,
  output logic [7:0]  str2_dec,
  output logic [7:0]  str3_dec,
  output logic        str0_valid,
  output logic        str1_valid,
  output logic        str2_valid,
  output logic        str3_valid,
  output logic        str0_frame,
  output logic        str1_frame,
  output logic        str2_frame,
  output logic        str3_frame,
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic toggle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;

  // EAST FAULTS
  // valids that differ, one valid in core reset, a marker without valid
  assign str0_valid = toggle;
  assign str1_valid = 1'b0;
  assign str2_valid = toggle;
  assign str3_valid = toggle | !rst_n;
  assign str0_frame = 1'b1;
  assign str1_frame = 1'b1;
  assign str2_frame = 1'b1;
  assign str3_frame = 1'b1;
  assign str0_soft = 20'h0;
  assign str1_soft = 20'h0;
  assign str2_soft = 20'h0;
  assign str3_soft = 20'h0;
  assign str0_dec = 8'h0;
  assign str1_dec = 8'h0;
  assign str2_dec = 8'h0;
  assign str3_dec = 8'h0;
  assign scan_out = 8'h00;

  // AXI FAULTS
  // ready in reset, responses that drop before READY, read data that
  // changes while held
  assign s_axi_awready = 1'b1;
  assign s_axi_wready = s_axi_aresetn;
  assign s_axi_arready = s_axi_aresetn;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b10;

  always_ff @(posedge clk) begin
    s_axi_bvalid <= s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid;
    s_axi_rvalid <= s_axi_arvalid && !s_axi_rvalid;
    s_axi_rdata <= s_axi_rdata + 32'd1;
  end

endmodule
