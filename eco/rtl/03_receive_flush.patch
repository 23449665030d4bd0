--- a/rtl/port/port_ingress.sv
+++ b/rtl/port/port_ingress.sv
@@ -46,6 +46,9 @@
   logic        take_beat;
   logic        cut_frame;
   logic        drop_frame;
+  logic        after_reset;
+  logic        flush_start;
+  logic        flush_drop;
   logic [1:0]  beat_bytes;
 
   // Synchronize the receive reset
@@ -74,6 +77,7 @@
   assign take_beat = beat_valid & keep_frame & room;
   assign drop_frame = start_frame & ~stopped & ~room;
   assign cut_frame = beat_valid & ~start_frame & passing & ~stopped & ~room;
+  assign flush_start = start_frame & rx_rst_n & wr_stopped & after_reset;
 
   always_comb begin
     if (beat_keep == 8'hFF) begin
@@ -124,6 +128,30 @@
     wr_bytes <= cut_frame ? BYTES_CUT : beat_bytes;
   end
 
+  // Mark the flush that follows a receive reset
+  always_ff @(posedge clk_rx) begin
+    if (!rx_rst_n) begin
+      after_reset <= 1'b1;
+    end else if (!wr_stopped) begin
+      after_reset <= 1'b0;
+    end
+  end
+
+  // Hold the count of a frame that starts in that flush
+  // The core side ignores the drop toggle while the flush request is up,
+  // so the frame is counted only once the write side runs again. One flag
+  // is enough, because a frame starts at most six cycles into the flush
+  // and the shortest Ethernet frame takes eight beats.
+  always_ff @(posedge clk_rx) begin
+    if (!rx_rst_n) begin
+      flush_drop <= 1'b0;
+    end else if (flush_start) begin
+      flush_drop <= 1'b1;
+    end else if (!wr_stopped && !drop_frame && !cut_frame) begin
+      flush_drop <= 1'b0;
+    end
+  end
+
   // Toggle for every dropped or cut frame
   // The toggle is cleared from the second reset cycle on, after the FIFO
   // has raised its flush request, so that the core side ignores the change.
@@ -131,7 +159,7 @@
     rx_rst_delayed_n <= rx_rst_n;
     if (!rx_rst_n && !rx_rst_delayed_n) begin
       wr_drop_toggle <= 1'b0;
-    end else if (drop_frame | cut_frame) begin
+    end else if (drop_frame | cut_frame | (flush_drop & ~wr_stopped)) begin
       wr_drop_toggle <= ~wr_drop_toggle;
     end
   end
