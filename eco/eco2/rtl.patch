diff -ru a/rtl/top/olc_register_file.sv b/rtl/top/olc_register_file.sv
--- a/rtl/top/olc_register_file.sv
+++ b/rtl/top/olc_register_file.sv
@@ -85,6 +85,13 @@
 
   logic [2:0] gain;
 
+  // Sample reset seen (revision 3). reset_acknowledged is 0 from every sample reset until software
+  // acknowledges it, and CTRL bit 2 reads its inverse. ctrl_read records a read of CTRL since the
+  // last sample reset; an acknowledge takes effect only after one, so that a sample reset between
+  // software's read and its acknowledge stays seen.
+  logic reset_acknowledged;
+  logic ctrl_read;
+
   assign byte_address = {access_address, 2'b00};
   assign is_partition = access_address[15];
   assign is_bias = (access_address[15:11] == 5'b00010);
@@ -127,10 +134,10 @@
     top_error = 1'b0;
     case (byte_address)
       TOP_ID: begin
-        top_rdata = {16'h0F1C, 8'(CHANNELS), 8'h02};
+        top_rdata = {16'h0F1C, 8'(CHANNELS), 8'h03};
       end
       TOP_CTRL: begin
-        top_rdata = {30'd0, running, armed};
+        top_rdata = {29'd0, !reset_acknowledged, running, armed};
         top_error = access_wdata[0] && (armed || running || bist_busy);
       end
       TOP_EPOCH_LEN: begin
@@ -206,6 +213,23 @@
 
   assign bias_gain = gain;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ctrl_read <= 1'b0;
+    end else if ((state == EXECUTE) && is_top && !access_write && (byte_address == TOP_CTRL)) begin
+      ctrl_read <= 1'b1;
+    end
+  end
+
+  // An acknowledge is a CTRL write that is carried out, with bit 2 set
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_acknowledged <= 1'b0;
+    end else if (top_write && (byte_address == TOP_CTRL) && access_wdata[2] && ctrl_read) begin
+      reset_acknowledged <= 1'b1;
+    end
+  end
+
   // Shadow update with every CFG write that goes out
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
