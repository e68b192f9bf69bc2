--- a/rtl/jtr_regfile.sv
+++ b/rtl/jtr_regfile.sv
@@ -22,6 +22,7 @@
 
   // CORE CONTROL
   output logic                              run,
+  output logic                              hold,
   output logic                              restart,
   output logic [15:0]                       frame_len,
   output logic                              slip_pending,
@@ -138,6 +139,16 @@
 
   assign slip_pending = |frame_slip;
 
+  // LOOP HOLD
+  // Cleared by the synchronized reset at once, an edge ahead of the other
+  // registers, which no request can see.
+  always_ff @(posedge clk or negedge cfg_rst_n) begin
+    if (!cfg_rst_n)
+      hold <= 1'b0;
+    else if (write_ctrl)
+      hold <= req_wdata[1];
+  end
+
   // RESTART REQUEST
   always_ff @(posedge clk) begin
     if (!cfg_rst_n)
@@ -168,7 +179,7 @@
     top_rdata = '0;
     if (top_sel) begin
       if (index == 8'h00)
-        top_rdata[0] = run;
+        top_rdata[1:0] = {hold, run};
       if (index == 8'h01)
         top_rdata[3:0] = clamp;
       if (index == 8'h02)
--- a/rtl/jtr_top.sv
+++ b/rtl/jtr_top.sv
@@ -102,6 +102,7 @@
   // inactive like the two resets, since it acts as an asynchronous reset and
   // sits in a scan chain itself.
   logic run;
+  logic hold;
   logic restart;
   logic path_rst_n;
   logic datapath_rst_n;
@@ -261,6 +262,7 @@
   logic [3:0][COEF_W-1:0]      kp;
   logic [3:0][COEF_W-1:0]      ki;
   logic                        ea_valid;
+  logic                        loop_update;
   logic [3:0][15:0]            ea;
   logic                        step_valid;
   logic [3:0][PHASE_W-1:0]     step;
@@ -277,10 +279,12 @@
     .ea        (ea)
   );
 
+  assign loop_update = ea_valid && !hold;
+
   jtr_loop_filter u_loop_filter (
     .clk        (clk),
     .rst_n      (datapath_rst_n),
-    .ea_valid   (ea_valid),
+    .ea_valid   (loop_update),
     .ea         (ea),
     .kp         (kp),
     .ki         (ki),
@@ -405,6 +409,7 @@
     .cfg_wdata    (cfg_wdata),
     .cfg_rdata    (cfg_rdata),
     .run          (run),
+    .hold         (hold),
     .restart      (restart),
     .frame_len    (frame_len),
     .slip_pending (slip_pending),
