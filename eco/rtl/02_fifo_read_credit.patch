--- a/rtl/port/port_align.sv
+++ b/rtl/port/port_align.sv
@@ -25,6 +25,14 @@
   input  logic [7:0]            b_slot,
   input  logic [8:0]            b_prb0,
 
+  // message read from the FIFO
+  input  logic                  message_body,
+  input  logic [POS_BITS-1:0]   message_pos,
+  input  logic [3:0]            message_nprb,
+  input  logic                  message_start,
+  output logic                  read_credit,
+  output logic                  starts_taken,
+
   // resynchronization
   output logic [WIDTH_BITS-1:0] width,
   output logic                  resync,
@@ -94,6 +102,9 @@
   logic [POS_BITS-1:0] committed_gap;
   logic                read_half;
 
+  logic [POS_BITS-1:0] message_lead;
+  logic [1:0]          starts_in_flight;
+
   // decode the read issue command
   assign command_read = (rd_cmd == RD_READ);
   assign command_start = (rd_cmd == RD_START);
@@ -140,7 +151,9 @@
   assign head_behind_read = head_read_distance[POS_BITS-1];
   assign head_equal = (head_distance == '0);
   assign head_late = head_first & (head_behind | head_behind_read);
-  assign head_sample = (state == RUN) & head_valid & ~head_end & (head_first | ~dropping) & ~head_late;
+  // A sample that the read has passed is dropped at once. Waiting for its
+  // antenna to be pulled up to the read would hold stream B for a cycle.
+  assign head_sample = (state == RUN) & head_valid & ~head_end & (head_first | ~dropping) & ~head_late & ~head_behind_read;
   assign head_write = head_sample & head_equal;
   assign head_fill = head_sample & ~head_equal & ~head_behind;
 
@@ -173,6 +186,34 @@
     end
   end
 
+  // count message starts on their way from the unpacker to the head
+  // The FIFO reads the last word of a frame only when none is left, so a
+  // gap fill, the slot start wait or the derotator's hold of a message's
+  // first sample never holds back the symbol's last end marker. A frame
+  // that a flush cuts ends without a last word, so a second start can
+  // follow its own, which is why the count has two bits.
+  always_ff @(posedge clk) begin
+    if (!rst_core_n) begin
+      starts_in_flight <= '0;
+    end
+    else begin
+      starts_in_flight <= starts_in_flight + 2'(message_start) - 2'(pop & head_first);
+    end
+  end
+
+  assign starts_taken = (starts_in_flight == '0);
+
+  // let the FIFO read a frame's last word once its message ends inside the window
+  // The lead of its last position over the read position is formed in one
+  // sum. The credit is high outside the running state, while the unpacker
+  // holds no message body, and for a message behind the read position,
+  // which is dropped as late.
+  assign message_lead = message_pos + POS_BITS'({message_nprb, 3'd0}) + POS_BITS'({message_nprb, 2'd0}) + ~read_position;
+
+  always_ff @(posedge clk) begin
+    read_credit <= (state != RUN) | ~message_body | message_lead[POS_BITS-1] | (message_lead[POS_BITS-2:9] == '0);
+  end
+
   // track the state and the message being dropped
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
--- a/rtl/port/port_fifo.sv
+++ b/rtl/port/port_fifo.sv
@@ -17,6 +17,8 @@
   input  logic        rst_core_n,
   output logic        rd_valid,
   input  logic        rd_ready,
+  input  logic        read_credit,
+  input  logic        starts_taken,
   output logic [63:0] rd_data,
   output logic        rd_last,
   output logic        rd_error,
@@ -327,11 +329,18 @@
   // Pace the read of a frame's last word
   // A complete frame is read faster than the unpacker empties it, so the
   // last word waits until the output word and the unpacker's own word
-  // are gone. Its read then stays a fixed time ahead of the end marker,
-  // which the estimate latency counts from.
+  // are gone, and until its message's first sample has left the aligner's
+  // head. From this read, which the estimate latency counts from, only the
+  // unpacker's own pace lies before the frame's end marker.
   assign next_last = side_band[rd_bin[5:0]][3];
   assign word_slot = ~out_valid | rd_ready;
-  assign last_slot = ~out_valid & rd_ready;
+  assign last_slot = ~out_valid & rd_ready & starts_taken & read_credit;
+
+  // Read a frame's last word only on the aligner's credit
+  // Body words may wait at the window inside the unpacker and the derotator,
+  // as in release 1.1, but the last word waits in the FIFO until the whole
+  // message lies inside the window. None of the message's samples then waits
+  // at the window, so a stall there never holds back the estimate.
   assign ren = rst_core_n & (rd_state == RD_RUN) & ~empty & frame_ready & (next_last ? last_slot : word_slot);
   assign mid_frame_next = read_fire ? (~out_cut & ~out_side[3]) : mid_frame;
 
--- a/rtl/port/port_unpack.sv
+++ b/rtl/port/port_unpack.sv
@@ -18,6 +18,12 @@
   // last word of a frame with samples
   output logic        body_read,
 
+  // message in the body, for the aligner's read credit
+  output logic        message_body,
+  output logic [12:0] message_pos,
+  output logic [3:0]  message_nprb,
+  output logic        message_start,
+
   // stream A
   output logic        a_valid,
   input  logic        a_ready,
@@ -178,7 +184,8 @@
     .a_ns        (a_ns),
     .a_slot      (a_slot),
     .a_prb0      (a_prb0),
-    .a_nprb      (a_nprb)
+    .a_nprb      (a_nprb),
+    .message_start (message_start)
   );
 
   // Flag the last word of a frame in its body
@@ -187,6 +194,13 @@
   // place of the rest of a frame was never read.
   assign body_read = rd_valid & rd_ready & rd_last & ~rd_cut & (state == PARSE_BODY);
 
+  // Give the aligner the message whose words are read
+  // The fields are the message's own from its header check on, and no
+  // word of its body is read before the state reaches PARSE_HEADER.
+  assign message_body = (state == PARSE_HEADER) | (state == PARSE_BODY);
+  assign message_pos = field_pos0;
+  assign message_nprb = field_nprb;
+
   // Accept half-words by state
   assign item_free = ~item_valid | item_ready;
 
--- a/rtl/port/port_unpack_emit.sv
+++ b/rtl/port/port_unpack_emit.sv
@@ -39,7 +39,10 @@
   output logic [4:0]  a_ns,
   output logic [7:0]  a_slot,
   output logic [8:0]  a_prb0,
-  output logic [3:0]  a_nprb
+  output logic [3:0]  a_nprb,
+
+  // first sample of a message leaves
+  output logic        message_start
 );
 
   logic [15:0] previous_hw;
@@ -154,6 +157,7 @@
   assign emit_sample = pair_valid & ~pair_header & advance & (step < pair_count);
   assign end_step = pair_valid & ~pair_header & advance & (step >= pair_count);
   assign emit_end = end_step & sent;
+  assign message_start = emit_sample & first_pending;
   assign pair_done = load_fields | (pair_valid & ~pair_header & advance & (step + 2'd1 >= step_total));
   assign item_ready = ~pair_valid | pair_done;
   assign take_item = item_valid & item_ready;
--- a/rtl/port/ulc_port.sv
+++ b/rtl/port/ulc_port.sv
@@ -93,6 +93,14 @@
   logic                  fifo_drop;
   logic                  body_read;
 
+  // unpacker to aligner, and the aligner's read credit
+  logic                  message_body;
+  logic [POS_BITS-1:0]   message_pos;
+  logic [3:0]            message_nprb;
+  logic                  message_start;
+  logic                  read_credit;
+  logic                  starts_taken;
+
   // stream A
   logic                  a_valid;
   logic                  a_ready;
@@ -238,6 +246,8 @@
     .rst_core_n     (core_reset_n),
     .rd_valid       (fifo_valid),
     .rd_ready       (fifo_ready),
+    .read_credit    (read_credit),
+    .starts_taken   (starts_taken),
     .rd_data        (fifo_data),
     .rd_last        (fifo_last),
     .rd_error       (fifo_error),
@@ -260,6 +270,10 @@
     .rd_cut           (fifo_cut),
     .rd_drop          (fifo_drop),
     .body_read        (body_read),
+    .message_body     (message_body),
+    .message_pos      (message_pos),
+    .message_nprb     (message_nprb),
+    .message_start    (message_start),
     .a_valid          (a_valid),
     .a_ready          (a_ready),
     .a_end            (a_end),
@@ -377,6 +391,12 @@
     .b_sym      (b_sym),
     .b_slot     (b_slot),
     .b_prb0     (b_prb0),
+    .message_body  (message_body),
+    .message_pos   (message_pos),
+    .message_nprb  (message_nprb),
+    .message_start (message_start),
+    .read_credit   (read_credit),
+    .starts_taken  (starts_taken),
     .width      (width),
     .resync     (resync),
     .read_valid (read_valid),
