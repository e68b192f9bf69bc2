diff -ruN a/rtl/jtr_axi_slave.sv b/rtl/jtr_axi_slave.sv
--- a/rtl/jtr_axi_slave.sv
+++ b/rtl/jtr_axi_slave.sv
@@ -18,7 +18,7 @@
   output logic        s_axi_arready,
   output logic        s_axi_rvalid,
   input  logic        s_axi_rready,
-  output logic [23:0] s_axi_rdata,
+  output logic [31:0] s_axi_rdata,
 
   // REQUEST TOGGLE
   output logic        req,
@@ -26,7 +26,7 @@
   output logic [9:0]  req_addr,        // word address
   output logic [23:0] req_wdata,
   input  logic        ack,
-  input  logic [23:0] ack_rdata
+  input  logic [31:0] ack_rdata
 );
 
   logic take_write;
diff -ruN a/rtl/jtr_loop_filter.sv b/rtl/jtr_loop_filter.sv
--- a/rtl/jtr_loop_filter.sv
+++ b/rtl/jtr_loop_filter.sv
@@ -9,7 +9,8 @@
   input  logic [3:0][COEF_W-1:0]     kp,
   input  logic [3:0][COEF_W-1:0]     ki,
   output logic                       step_valid,
-  output logic [3:0][PHASE_W-1:0]    step
+  output logic [3:0][PHASE_W-1:0]    step,
+  output logic [3:0][31:0]           integrals
 );
 
   localparam int GAIN_W = COEF_W + 16;
@@ -71,4 +72,10 @@
     end
   end
 
+  // READBACK
+  always_comb begin
+    for (int a = 0; a < 4; a++)
+      integrals[a] = integral[a];
+  end
+
 endmodule
diff -ruN a/rtl/jtr_regfile.sv b/rtl/jtr_regfile.sv
--- a/rtl/jtr_regfile.sv
+++ b/rtl/jtr_regfile.sv
@@ -12,7 +12,7 @@
   input  logic [9:0]                        req_addr,
   input  logic [23:0]                       req_wdata,
   output logic                              ack,
-  output logic [23:0]                       ack_rdata,
+  output logic [31:0]                       ack_rdata,
 
   // CONFIGURATION BUS
   output logic [3:0]                        cfg_we,
@@ -30,7 +30,8 @@
   output logic [3:0][3:0][COEF_W-1:0]       dmat,
   output logic [3:0][COEF_W-1:0]            kp,
   output logic [3:0][COEF_W-1:0]            ki,
-  input  logic [3:0]                        clamp_hit
+  input  logic [3:0]                        clamp_hit,
+  input  logic [3:0][31:0]                  integral
 );
 
   // AXI PHASE
@@ -161,7 +162,7 @@
   end
 
   // READ DATA
-  logic [23:0] top_rdata;
+  logic [31:0] top_rdata;
 
   always_comb begin
     top_rdata = '0;
@@ -182,6 +183,8 @@
         top_rdata[COEF_W-1:0] = kp[index[1:0]];
       if (index[7:2] == 6'h09)
         top_rdata[COEF_W-1:0] = ki[index[1:0]];
+      if (index[7:2] == 6'h0A)
+        top_rdata = integral[index[1:0]];
     end
   end
 
@@ -193,7 +196,7 @@
     if (start && !req_write && !path_sel)
       ack_rdata <= top_rdata;
     else if (path_read[3])
-      ack_rdata <= cfg_rdata[req_addr[7:6]];
+      ack_rdata <= 32'(cfg_rdata[req_addr[7:6]]);
   end
 
   // ACKNOWLEDGE
diff -ruN a/rtl/jtr_top.sv b/rtl/jtr_top.sv
--- a/rtl/jtr_top.sv
+++ b/rtl/jtr_top.sv
@@ -265,6 +265,7 @@
   logic                        step_valid;
   logic [3:0][PHASE_W-1:0]     step;
   logic [3:0]                  clamp_hit;
+  logic [3:0][31:0]            loop_integral;
 
   jtr_decouple u_decouple (
     .clk       (clk),
@@ -284,7 +285,8 @@
     .kp         (kp),
     .ki         (ki),
     .step_valid (step_valid),
-    .step       (step)
+    .step       (step),
+    .integrals  (loop_integral)
   );
 
   jtr_phase_tracker u_phase_tracker (
@@ -355,8 +357,8 @@
   logic [9:0]  req_addr;
   logic [23:0] req_wdata;
   logic        ack;
-  logic [23:0] ack_rdata;
-  logic [23:0] axi_rdata;
+  logic [31:0] ack_rdata;
+  logic [31:0] axi_rdata;
 
   jtr_axi_slave u_axi_slave (
     .aclk          (aclk),
@@ -384,7 +386,7 @@
     .ack_rdata     (ack_rdata)
   );
 
-  assign s_axi_rdata = {8'h00, axi_rdata};
+  assign s_axi_rdata = axi_rdata;
   assign s_axi_bresp = 2'b00;
   assign s_axi_rresp = 2'b00;
 
@@ -411,7 +413,8 @@
     .dmat         (dmat),
     .kp           (kp),
     .ki           (ki),
-    .clamp_hit    (clamp_hit)
+    .clamp_hit    (clamp_hit),
+    .integral     (loop_integral)
   );
 
   // Scan chains are stitched after synthesis.
