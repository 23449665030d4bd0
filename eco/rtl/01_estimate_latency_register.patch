--- a/rtl/port/port_estimate.sv
+++ b/rtl/port/port_estimate.sv
@@ -25,6 +25,9 @@
   input  logic [8:0]            b_prb0,
   input  logic [3:0]            b_nprb,
 
+  // last FIFO word of a frame with samples, in the splitter
+  input  logic                  body_read,
+
   // configuration and resynchronization
   input  logic [13:0]           cfg_dmrs_mask,
   input  logic                  cfg_delta,
@@ -47,9 +50,6 @@
   output logic                  est_latency_valid
 );
 
-  // cycles from an end marker on stream A to the same beat on stream B
-  localparam int DEROTATE_LATENCY = 7;
-
   // beat flags that travel down the pipeline
   typedef struct packed {
     logic       valid;
@@ -822,21 +822,24 @@
     end
   end
 
-  // latency from the end marker on stream A to the load
+  // count the cycles since the FIFO read of the last word of a frame with samples
+  // The splitter takes that word one cycle after the read, so the count
+  // starts at 2. It is held from the symbol's last end marker to the load,
+  // so that a frame read in between does not restart it.
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
       latency_count <= '0;
       est_latency <= '0;
       est_latency_valid <= 1'b0;
     end else begin
-      if (e0_valid && conclude && complete) begin
-        latency_count <= 8'd1;
+      if (body_read && !est_pending) begin
+        latency_count <= 8'd2;
       end else if (latency_count != 8'hff) begin
         latency_count <= latency_count + 8'd1;
       end
       est_latency_valid <= u1_valid;
       if (u1_valid) begin
-        est_latency <= 8'(UNPACK_TO_END + DEROTATE_LATENCY) + latency_count + 8'd1;
+        est_latency <= latency_count;
       end
     end
   end
--- a/rtl/port/port_unpack.sv
+++ b/rtl/port/port_unpack.sv
@@ -15,6 +15,9 @@
   input  logic        rd_cut,
   input  logic        rd_drop,
 
+  // last word of a frame with samples
+  output logic        body_read,
+
   // stream A
   output logic        a_valid,
   input  logic        a_ready,
@@ -178,6 +181,12 @@
     .a_nprb      (a_nprb)
   );
 
+  // Flag the last word of a frame in its body
+  // It enters the splitter in the cycle after its FIFO read, which the
+  // estimator counts the estimate latency from. A word that a flush put in
+  // place of the rest of a frame was never read.
+  assign body_read = rd_valid & rd_ready & rd_last & ~rd_cut & (state == PARSE_BODY);
+
   // Accept half-words by state
   assign item_free = ~item_valid | item_ready;
 
--- a/rtl/port/ulc_port.sv
+++ b/rtl/port/ulc_port.sv
@@ -91,6 +91,7 @@
   logic [1:0]            fifo_bytes;
   logic                  fifo_cut;
   logic                  fifo_drop;
+  logic                  body_read;
 
   // stream A
   logic                  a_valid;
@@ -258,6 +259,7 @@
     .rd_bytes         (fifo_bytes),
     .rd_cut           (fifo_cut),
     .rd_drop          (fifo_drop),
+    .body_read        (body_read),
     .a_valid          (a_valid),
     .a_ready          (a_ready),
     .a_end            (a_end),
@@ -339,6 +341,7 @@
     .b_slot              (b_slot),
     .b_prb0              (b_prb0),
     .b_nprb              (b_nprb),
+    .body_read           (body_read),
     .cfg_dmrs_mask       (cfg_dmrs_mask),
     .cfg_delta           (cfg_delta),
     .cfg_nscid           (cfg_nscid),
--- a/rtl/ulc_pkg.sv
+++ b/rtl/ulc_pkg.sv
@@ -16,7 +16,4 @@
   localparam logic [1:0] RD_START = 2'd2;
   localparam logic [1:0] RD_RESYNC = 2'd3;
 
-  // cycles from the FIFO read of a message's last word to its end marker
-  localparam int UNPACK_TO_END = 11;
-
 endpackage
