// Register file, request handshake and configuration bus master on clk.
module jtr_regfile
  import jtr_pkg::*;
(
  input  logic                              clk,
  input  logic                              cfg_rst_n,
  input  logic [1:0]                        east_up,         // core_rst_n three and two edges ago
  input  logic                              datapath_rst_n,  // flush, at clk edges
  input  logic                              aclk_en,

  // REQUEST TOGGLE
  input  logic                              req,
  input  logic                              req_write,
  input  logic [9:0]                        req_addr,
  input  logic [23:0]                       req_wdata,
  output logic                              ack,
  output logic [31:0]                       ack_rdata,

  // CONFIGURATION BUS
  output logic [3:0]                        cfg_we,
  output logic [CFG_ADDR_W-1:0]             cfg_addr,
  output logic [CFG_DATA_W-1:0]             cfg_wdata,
  input  logic [3:0][CFG_DATA_W-1:0]        cfg_rdata,

  // CORE CONTROL
  output logic                              run,
  output logic                              hold,
  output logic                              restart,
  output logic [15:0]                       frame_len,
  output logic                              slip_pending,
  input  logic                              slip_take,
  output logic [3:0][7:0]                   deskew,
  output logic [3:0][3:0][COEF_W-1:0]       dmat,
  output logic [3:0][COEF_W-1:0]            kp,
  output logic [3:0][COEF_W-1:0]            ki,
  input  logic [3:0]                        clamp_hit,
  input  logic [3:0][31:0]                  integral
);

  // AXI PHASE
  // High in the clk cycle after an aclk edge, when the request registers
  // have settled and a result registered at the next edge is seen by the
  // following aclk edge.
  logic axi_phase;

  always_ff @(posedge clk) begin
    axi_phase <= aclk_en;
  end

  // REQUEST DECODE
  logic [3:0] path_read;                   // path read in flight, one bit an edge
  logic       start;
  logic       top_sel;
  logic       path_sel;
  logic [7:0] index;

  assign start = axi_phase && (req != ack) && !(|path_read);
  assign top_sel = req_addr[9:8] == 2'b00;
  assign path_sel = req_addr[9:8] == 2'b01;
  assign index = req_addr[7:0];

  logic top_write;
  logic path_write;
  logic path_start_read;
  logic write_ctrl;
  logic write_status;
  logic write_frame_len;
  logic write_frame_slip;
  logic write_deskew;
  logic write_dmat;
  logic write_kp;
  logic write_ki;
  logic write_offset;

  assign top_write = start && req_write && top_sel;
  assign path_write = start && req_write && path_sel;
  assign path_start_read = start && !req_write && path_sel;
  assign write_ctrl = top_write && index == 8'h00;
  assign write_status = top_write && index == 8'h01;
  assign write_frame_len = top_write && index == 8'h02;
  assign write_frame_slip = top_write && index == 8'h03;
  assign write_deskew = top_write && index[7:2] == 6'h01;
  assign write_dmat = top_write && index[7:4] == 4'h1;
  assign write_kp = top_write && index[7:2] == 6'h08;
  assign write_ki = top_write && index[7:2] == 6'h09;
  assign write_offset = path_write && req_addr[CFG_ADDR_W-1:0] == CFG_OFFSET;

  // TOP REGISTERS
  logic [3:0]  clamp;
  logic [15:0] frame_slip;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      run <= 1'b0;
      frame_len <= 16'd1024;
      deskew <= '0;
      kp <= '0;
      ki <= '0;
    end else begin
      if (write_ctrl)
        run <= req_wdata[0];
      if (write_frame_len)
        frame_len <= req_wdata[15:0];
      if (write_deskew)
        deskew[index[1:0]] <= req_wdata[7:0];
      if (write_kp)
        kp[index[1:0]] <= req_wdata[COEF_W-1:0];
      if (write_ki)
        ki[index[1:0]] <= req_wdata[COEF_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      for (int s = 0; s < 4; s++) begin
        if (!cfg_rst_n)
          dmat[a][s] <= (a == s) ? COEF_W'(1024) : '0;
        else if (write_dmat && index[3:2] == a[1:0] && index[1:0] == s[1:0])
          dmat[a][s] <= req_wdata[COEF_W-1:0];
      end
    end
  end

  // A clamp in the same cycle as a clearing write stays set. The flushed
  // datapath sets nothing.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      clamp <= '0;
    else
      clamp <= (clamp & ~({4{write_status}} & req_wdata[3:0])) | (clamp_hit & {4{datapath_rst_n}});
  end

  // SLIP GIVEN BACK
  // The core reset holds the east valid low and clears it at once, so a word
  // that took a slip at edge X leaves the block only if core_rst_n is high at
  // X and still at X + 1, which east_up shows at X + 2. A slip whose word was
  // kept off the port is given back at X + 3, unless a write has replaced the
  // count since.
  logic [2:0] taken;                       // slip taken one to three edges ago
  logic       give_back;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n || write_frame_slip)
      taken <= '0;
    else
      taken <= {taken[1:0], slip_take};
  end

  assign give_back = taken[2] && !(&east_up);

  // A write replaces the slip still to be taken.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      frame_slip <= '0;
    else if (write_frame_slip)
      frame_slip <= req_wdata[15:0];
    else if (slip_take != give_back)
      frame_slip <= give_back ? frame_slip + 16'd1 : frame_slip - 16'd1;
  end

  assign slip_pending = |frame_slip;

  // LOOP HOLD
  // Cleared by the synchronized reset at once, an edge ahead of the other
  // registers, which no request can see.
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      hold <= 1'b0;
    else if (write_ctrl)
      hold <= req_wdata[1];
  end

  // RESTART REQUEST
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      restart <= 1'b0;
    else
      restart <= write_deskew || write_offset || (write_ctrl && req_wdata[0] && !run);
  end

  // CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      cfg_we <= '0;
    else
      cfg_we <= {3'b000, path_write} << req_addr[7:6];
  end

  always_ff @(posedge clk) begin
    if (start && path_sel) begin
      cfg_addr <= req_addr[CFG_ADDR_W-1:0];
      cfg_wdata <= req_wdata;
    end
  end

  // READ DATA
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    if (top_sel) begin
      if (index == 8'h00)
        top_rdata[1:0] = {hold, run};
      if (index == 8'h01)
        top_rdata[3:0] = clamp;
      if (index == 8'h02)
        top_rdata[15:0] = frame_len;
      if (index == 8'h03)
        top_rdata[15:0] = frame_slip;
      if (index[7:2] == 6'h01)
        top_rdata[7:0] = deskew[index[1:0]];
      if (index[7:4] == 4'h1)
        top_rdata[COEF_W-1:0] = dmat[index[3:2]][index[1:0]];
      if (index[7:2] == 6'h08)
        top_rdata[COEF_W-1:0] = kp[index[1:0]];
      if (index[7:2] == 6'h09)
        top_rdata[COEF_W-1:0] = ki[index[1:0]];
      if (index[7:2] == 6'h0A && datapath_rst_n)
        top_rdata = integral[index[1:0]];
    end
  end

  // The path answers two edges after cfg_addr. Its word is taken at the
  // fourth edge, which like every acknowledge edge falls between two aclk
  // edges, so that ack and the read data never change at an edge where the
  // slave samples them. The word is held as a level until the next request.
  always_ff @(posedge clk) begin
    if (start && !req_write && !path_sel)
      ack_rdata <= top_rdata;
    else if (path_read[3])
      ack_rdata <= 32'(cfg_rdata[req_addr[7:6]]);
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      path_read <= '0;
      ack <= 1'b0;
    end else begin
      path_read <= {path_read[2:0], path_start_read};
      if ((start && !path_start_read) || path_read[3])
        ack <= !ack;
    end
  end

endmodule
