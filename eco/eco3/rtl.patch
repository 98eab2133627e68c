diff -ru a/designs/fantail_olc.json b/designs/fantail_olc.json
--- a/designs/fantail_olc.json
+++ b/designs/fantail_olc.json
@@ -4,6 +4,7 @@
     "rtl/olc_pkg.sv",
     "rtl/common/olc_clock_gate.sv",
     "rtl/common/olc_march_bist.sv",
+    "rtl/common/olc_ready_sync.sv",
     "rtl/common/olc_reset_sync.sv",
     "rtl/common/olc_sram_256x32.sv",
     "rtl/common/olc_sram_256x64.sv",
diff -ruN a/rtl/common/olc_ready_sync.sv b/rtl/common/olc_ready_sync.sv
--- a/rtl/common/olc_ready_sync.sv
+++ b/rtl/common/olc_ready_sync.sv
@@ -0,0 +1,26 @@
+// Another domain's reset state taken into this clock as data: a two-flop synchronizer that this
+// domain's own reset clears, so that the other reset's assertion passes through both flops like its
+// release. No scan bypass: both flops are scan registers of this domain.
+module olc_ready_sync (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic ready_in,
+  output logic ready_out
+);
+
+  logic meta;
+  logic held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      meta <= 1'b0;
+      held <= 1'b0;
+    end else begin
+      meta <= ready_in;
+      held <= meta;
+    end
+  end
+
+  assign ready_out = held;
+
+endmodule
diff -ruN a/rtl/top/fantail_olc.sv b/rtl/top/fantail_olc.sv
--- a/rtl/top/fantail_olc.sv
+++ b/rtl/top/fantail_olc.sv
@@ -154,9 +154,9 @@
     .rst_n_out(rst_n)
   );
 
-  // The APB half is reset by either reset, so that its handshake is known after a sample reset
-  // even where apb_presetn was never asserted
-  assign apb_reset_n = apb_presetn && smp_rst_n;
+  // The APB half is reset by apb_presetn alone (revision 4). A sample reset reaches it only as data,
+  // through the APB slave's synchronizer in apb_pclk (u_apb_slave.u_smp_ready_sync).
+  assign apb_reset_n = apb_presetn;
 
   olc_reset_sync u_apb_reset_sync (
     .clk(apb_pclk),
diff -ruN a/rtl/top/olc_apb_slave.sv b/rtl/top/olc_apb_slave.sv
--- a/rtl/top/olc_apb_slave.sv
+++ b/rtl/top/olc_apb_slave.sv
@@ -3,8 +3,9 @@
 // through the register file and raises acknowledge with the answer held, and both fall
 // again before the next access. Accesses end at once with an error while the sample domain
 // is in reset or the previous handshake has not ended, and after 1,024 wait cycles.
-// The APB half is reset by either reset (apb_rst_n), and refuses through a sample reset with
-// a register of its own.
+// The APB half is reset by apb_presetn alone (apb_rst_n, revision 4). It learns of a sample reset
+// only through a two-flop synchronizer in apb_pclk, and refuses transfers while that shows the sample
+// domain in reset.
 module olc_apb_slave (
   input  logic apb_pclk,
   input  logic apb_rst_n,
@@ -55,13 +56,14 @@
   logic [31:0] answer_rdata;
   logic answer_error;
 
-  // Sample domain out of reset, as seen in apb_pclk. It is cleared by the sample reset itself,
-  // not by the APB reset, so that it is known whichever reset came first.
-  olc_reset_sync u_smp_ready_sync (
+  // Sample domain out of reset, as seen in apb_pclk: the sample domain's reset taken as data through
+  // two registers of this domain, which only the APB reset clears. Its assertion and its release
+  // both reach the APB half at apb_pclk edges, two or three after they happen.
+  olc_ready_sync u_smp_ready_sync (
     .clk(apb_pclk),
-    .rst_n_in(smp_rst_n),
-    .scan_mode(scan_mode),
-    .rst_n_out(smp_ready)
+    .rst_n(apb_rst_n),
+    .ready_in(smp_rst_n),
+    .ready_out(smp_ready)
   );
 
   olc_sync u_acknowledge_sync (
@@ -89,10 +91,12 @@
   assign apb_pready = finish || complete || refuse;
   assign apb_pslverr = apb_pready && (error || refuse);
 
-  // Refusal while the sample domain is in reset. A sample reset holds the transfer control below
-  // in reset too, so this register has no reset and answers from the port and the reset view.
+  // Refusal while the sample domain is in reset, as the synchronizer shows it, once the two cycles
+  // after our own reset have passed. This register has no reset: it answers from the port, that view
+  // and settle, which the APB reset clears, so that it answers nothing during and just after the APB
+  // reset, when the synchronizer also shows the sample domain in reset.
   always_ff @(posedge apb_pclk) begin
-    refuse <= apb_psel && !apb_pready && !smp_ready;
+    refuse <= apb_psel && !apb_pready && !smp_ready && settle[1];
   end
 
   // Transfer control
@@ -144,6 +148,14 @@
       end else if (request && (acknowledge_seen || !smp_ready)) begin
         request <= 1'b0;
       end
+
+      // While the synchronizer shows the sample domain in reset the request is low, whatever the
+      // state: a request left from before an APB reset that has not come yet (the sample reset
+      // alone at power-up) never reaches the sample half. Where the state is known, every branch
+      // above already clears the request then.
+      if (!smp_ready) begin
+        request <= 1'b0;
+      end
     end
   end
 
diff -ruN a/rtl/top/olc_register_file.sv b/rtl/top/olc_register_file.sv
--- a/rtl/top/olc_register_file.sv
+++ b/rtl/top/olc_register_file.sv
@@ -134,7 +134,7 @@
     top_error = 1'b0;
     case (byte_address)
       TOP_ID: begin
-        top_rdata = {16'h0F1C, 8'(CHANNELS), 8'h03};
+        top_rdata = {16'h0F1C, 8'(CHANNELS), 8'h04};
       end
       TOP_CTRL: begin
         top_rdata = {29'd0, !reset_acknowledged, running, armed};
