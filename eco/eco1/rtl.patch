diff -ru a/rtl/partition/olc_channel_registers.sv b/rtl/partition/olc_channel_registers.sv
--- a/rtl/partition/olc_channel_registers.sv
+++ b/rtl/partition/olc_channel_registers.sv
@@ -121,13 +121,11 @@
     end
   end
 
-  // MISSED saturates; a write clears it and wins over a count
+  // MISSED counts modulo 2^16 and ignores writes, so that software reading differences loses no count
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       missed <= '0;
-    end else if (reg_write && reg_index == CH_MISSED) begin
-      missed <= '0;
-    end else if (miss && !(&missed)) begin
+    end else if (miss) begin
       missed <= missed + 16'd1;
     end
   end
diff -ru a/rtl/top/fantail_olc.sv b/rtl/top/fantail_olc.sv
--- a/rtl/top/fantail_olc.sv
+++ b/rtl/top/fantail_olc.sv
@@ -105,7 +105,6 @@
   logic epoch_done;
   logic epoch_dropped;
   logic estimator_busy;
-  logic dropped_clear;
   logic [15:0] dropped;
   logic collector_busy;
 
@@ -242,7 +241,6 @@
     .start_at(start_at),
     .epoch_len(epoch_len),
     .epoch(epoch),
-    .dropped_clear(dropped_clear),
     .dropped(dropped),
     .collector_busy(collector_busy),
     .estimator_busy(estimator_busy),
@@ -335,7 +333,6 @@
     .data_last(data_last),
     .epoch_done(epoch_done),
     .epoch_dropped(epoch_dropped),
-    .dropped_clear(dropped_clear),
     .dropped(dropped),
     .busy(collector_busy)
   );
diff -ru a/rtl/top/olc_dump_collector.sv b/rtl/top/olc_dump_collector.sv
--- a/rtl/top/olc_dump_collector.sv
+++ b/rtl/top/olc_dump_collector.sv
@@ -32,7 +32,6 @@
   output logic data_last,
   output logic epoch_done,
   output logic epoch_dropped,
-  input  logic dropped_clear,
   output logic [15:0] dropped,
   output logic busy
 );
@@ -227,13 +226,11 @@
     end
   end
 
-  // Dropped epochs, saturating; a clear in the same cycle wins
+  // Dropped epochs, modulo 2^16; never cleared but by reset
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped <= '0;
-    end else if (dropped_clear) begin
-      dropped <= '0;
-    end else if (state == DONE && drop && dropped != '1) begin
+    end else if (state == DONE && drop) begin
       dropped <= dropped + 16'd1;
     end
   end
diff -ru a/rtl/top/olc_register_file.sv b/rtl/top/olc_register_file.sv
--- a/rtl/top/olc_register_file.sv
+++ b/rtl/top/olc_register_file.sv
@@ -25,7 +25,6 @@
   input  logic [31:0] start_at,
   input  logic [17:0] epoch_len,
   input  logic [15:0] epoch,
-  output logic dropped_clear,
   input  logic [15:0] dropped,
   input  logic collector_busy,
   input  logic estimator_busy,
@@ -128,7 +127,7 @@
     top_error = 1'b0;
     case (byte_address)
       TOP_ID: begin
-        top_rdata = {16'h0F1C, 8'(CHANNELS), 8'h01};
+        top_rdata = {16'h0F1C, 8'(CHANNELS), 8'h02};
       end
       TOP_CTRL: begin
         top_rdata = {30'd0, running, armed};
@@ -187,14 +186,12 @@
       stop <= 1'b0;
       epoch_len_write <= 1'b0;
       start_at_write <= 1'b0;
-      dropped_clear <= 1'b0;
       bist_start <= 1'b0;
     end else begin
       arm <= top_write && (byte_address == TOP_CTRL) && access_wdata[0];
       stop <= top_write && (byte_address == TOP_CTRL) && access_wdata[1];
       epoch_len_write <= top_write && (byte_address == TOP_EPOCH_LEN);
       start_at_write <= top_write && (byte_address == TOP_START_AT);
-      dropped_clear <= top_write && (byte_address == TOP_DROPPED);
       bist_start <= top_write && (byte_address == TOP_BIST_CTRL) && access_wdata[0];
     end
   end
