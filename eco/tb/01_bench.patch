--- a/tb/ulc_probes.sv
+++ b/tb/ulc_probes.sv
@@ -24,6 +24,7 @@
   // Results
   int latency_largest [PARTITIONS];
   int latency_count [PARTITIONS];
+  int latency_compared [PARTITIONS];
 
   function automatic void fail(input string message);
     errors++;
@@ -47,9 +48,11 @@
     int partitions;
     int largest;
     int count;
+    int compared;
     partitions = 0;
     largest = 0;
     count = 0;
+    compared = 0;
     for (int partition = 0; partition < PARTITIONS; partition++) begin
       if (bound[partition] != 0)
         partitions++;
@@ -59,16 +62,19 @@
     if (partitions != PARTITIONS)
       fail($sformatf("probes bound in %0d of %0d partitions", partitions, PARTITIONS));
     for (int partition = 0; partition < PARTITIONS; partition++) begin
-      $display("ulc_probes: partition %0d largest estimate latency %0d cycles over %0d estimates", partition,
-               latency_largest[partition], latency_count[partition]);
+      $display("ulc_probes: partition %0d largest estimate latency %0d cycles over %0d estimates, %0d compared with the design's count",
+               partition, latency_largest[partition], latency_count[partition], latency_compared[partition]);
       if (measuring[partition])
         $display("ulc_probes: partition %0d still waits for a sample with its new estimate", partition);
       count += latency_count[partition];
+      compared += latency_compared[partition];
       if (latency_largest[partition] > largest)
         largest = latency_largest[partition];
     end
     if (count == 0)
       fail("no estimate latency measured, no DMRS symbol end or no load seen");
+    if (compared != count)
+      fail($sformatf("%0d of %0d measured estimates compared with the design's count", compared, count));
     return largest;
   endfunction
 
@@ -197,6 +203,8 @@
   input logic        resync,
   input logic        angle_busy,
   input logic        est_load,
+  input logic [7:0]  est_latency,
+  input logic        est_latency_valid,
   input logic        e0_valid,
   input logic [1:0]  work_seen,
   input logic signed [15:0] work_i [2],
@@ -261,15 +269,29 @@
                          cycle));
         end else begin
           latency = int'(cycle - pilot_read[partition] - 1);
-          $display("ulc_probes: partition %0d estimate latency %0d cycles, pilot read at %0d, symbol end %0d later",
-                   partition, latency, pilot_read[partition], symbol_end[partition] - pilot_read[partition]);
+          $display("ulc_probes: partition %0d estimate latency %0d cycles, pilot read at %0d, symbol end %0d later, design count %0d",
+                   partition, latency, pilot_read[partition], symbol_end[partition] - pilot_read[partition],
+                   est_latency);
           latency_count[partition]++;
           if (latency > latency_largest[partition])
             latency_largest[partition] = latency;
+
+          // Hold the design's count of the same estimate to the measurement, saturated as the register is
+          if (est_latency_valid === 1'b1) begin
+            latency_compared[partition]++;
+            if (int'(est_latency) != ((latency > 255) ? 255 : latency))
+              fail($sformatf("partition %0d: estimate loaded at cycle %0d counted %0d cycles by the design, %0d by the probes",
+                             partition, cycle, est_latency, latency));
+          end
         end
         loaded[partition] = 1'b1;
         load_cycle[partition] = cycle;
       end
+
+      // The design's count must come with the load and only then
+      if (est_latency_valid !== est_load)
+        fail($sformatf("partition %0d: latency count valid %b and load %b at cycle %0d", partition, est_latency_valid,
+                       est_load, cycle));
       if (measuring[partition] && !loaded[partition] && cycle > symbol_end[partition] + 1000) begin
         fail($sformatf("partition %0d: no estimate loaded within 1000 cycles of the symbol end at cycle %0d", partition,
                        symbol_end[partition]));
--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [3:0] KIND_END = 4'd2;
   localparam logic [3:0] KIND_WAIT = 4'd3;
   localparam logic [3:0] KIND_ZEROS = 4'd4;
+  localparam logic [3:0] KIND_RESET = 4'd5;
   localparam logic [3:0] KIND_CHOICE = 4'd6;
 
   // script operations
@@ -49,6 +50,8 @@
   localparam logic [7:0] OP_WRITE_READ = 8'h19;
   localparam logic [7:0] OP_TEST_MODE = 8'h1A;
   localparam logic [7:0] OP_CHOICES = 8'h1B;
+  localparam logic [7:0] OP_WAIT_ALIGN = 8'h29;
+  localparam logic [7:0] OP_RX_PERIOD = 8'h2A;
 
   // access flags
   localparam int FLAG_SLVERR_TOO = 2;
@@ -328,6 +331,25 @@
     endcase
   endfunction
 
+  // One period for every receive clock, in fs, or 0 for each port's own offset
+  longint unsigned rx_period_fs = 0;
+
+  function automatic real rx_period(input int port);
+    if (rx_period_fs != 0)
+      return real'(rx_period_fs) * 1.0e-6;
+    return 6.4 * (1.0 + rx_ppm(port) * 1.0e-6);
+  endfunction
+
+  // Core reset started by a receive reset record, released at this core cycle
+  longint unsigned core_release = 0;
+
+  always @(core_drive)
+    if (core_release != 0 && core_cycle >= core_release) begin
+      rst_core_n = 1'b1;
+      core_release = 0;
+      $display("ulc_tb: cycle %0d, rst_core_n released", core_cycle);
+    end
+
   // Place a receive clock edge on the falling edge of clk_core in the core cycle in which it falls
   // An edge of its own would cost the simulator a time step. Every flop of the block is on a rising edge, so a
   // simulation without delays sees the same order of rising edges, and each receive clock keeps its mean period.
@@ -343,6 +365,7 @@
     real period;
     int index;
     int idle_left;
+    int reset_left;
     bit idle_done;
     bit fetching;
 
@@ -351,6 +374,14 @@
       fh_tvalid[port] = 1'b0;
       if (!fh_loaded[port])
         return;
+
+      // Release a receive reset at this edge and go on to the next record, which counts its idle cycles from here
+      if (reset_left > 0) begin
+        reset_left--;
+        if (reset_left > 0)
+          return;
+        rst_rx_n[port] = 1'b1;
+      end
       if (idle_left > 0) begin
         idle_left--;
         return;
@@ -390,6 +421,27 @@
             else
               fetching = 1'b0;
           end
+          KIND_RESET: begin
+            fetching = 1'b0;
+            if (!idle_done && record[87:72] != 16'd0) begin
+              idle_left = int'(record[87:72]) - 1;
+              idle_done = 1'b1;
+            end else begin
+              rst_rx_n[port] = 1'b0;
+              reset_left = (record[31:0] > 0) ? int'(record[31:0]) : 1;
+              idle_done = 1'b0;
+              index++;
+              $display("ulc_tb: cycle %0d, rst_rx%0d_n low for %0d clk_rx cycles", core_cycle, port, reset_left);
+
+              // Pull rst_core_n down in the same step, unless a record of another port already did
+              if (record[63:32] != 32'd0 && core_release == 0) begin
+                rst_core_n = 1'b0;
+                core_release = core_cycle + longint'(record[63:32]);
+                $display("ulc_tb: cycle %0d, rst_core_n low with rst_rx%0d_n for %0d core cycles", core_cycle, port,
+                         record[63:32]);
+              end
+            end
+          end
           default: begin
             fh_done[port] = 1'b1;
             fetching = 1'b0;
@@ -407,6 +459,7 @@
       fh_loaded[port] = 1'b0;
       index = 0;
       idle_left = 0;
+      reset_left = 0;
       idle_done = 1'b0;
       wait (setup_done);
       $readmemh($sformatf("%s/fh%0d.hex", data_dir, port), records);
@@ -418,11 +471,11 @@
       real moment;
       clk_rx[port] = 1'b0;
       wait (setup_done);
-      period = 6.4 * (1.0 + rx_ppm(port) * 1.0e-6);
       moment = 0.3 + 0.77 * port;
       forever begin
         #(on_core_fall(moment) - $realtime);
         clk_rx[port] = 1'b1;
+        period = rx_period(port);
         moment += period * 0.5;
         #(on_core_fall(moment) - $realtime);
         clk_rx[port] = 1'b0;
@@ -1130,6 +1183,34 @@
     judge_access(op, response, read_data, completed);
   endtask
 
+  // Largest EST_LATENCY of the run
+  // A counter clear or a core reset loses the value, so the partitions are read before every clear that follows
+  // fronthaul traffic, wherever the script asks, and at the end. The run prints the largest reading once.
+  int latency_largest = 0;
+  bit latency_unread = 1'b0;
+
+  function automatic bit clears_latency(input logic [15:0] address);
+    return address[9:0] == 10'h014 && address >= 16'h1000 && address < 16'h3400;
+  endfunction
+
+  task automatic read_estimate_latency(output logic [31:0] largest);
+    logic [1:0] response;
+    logic [31:0] read_data;
+    bit completed;
+    largest = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      axi_access(1'b0, 16'h1000 + 16'h0400 * port[15:0] + 16'h0014, 32'd0, response, read_data, completed);
+      if (!completed || response != 2'b00)
+        fail($sformatf("EST_LATENCY of partition %0d could not be read", port));
+      $display("ulc_tb: partition %0d EST_LATENCY %0d", port, read_data[7:0]);
+      if (read_data[7:0] > largest)
+        largest = {24'd0, read_data[7:0]};
+    end
+    if (int'(largest) > latency_largest)
+      latency_largest = int'(largest);
+    latency_unread = 1'b0;
+  endtask
+
   // Script interpreter
   initial begin
     logic [119:0] op;
@@ -1149,9 +1230,17 @@
       waiting_for = $sformatf("script line %0d", index + 1);
       index++;
       case (op[119:112])
-        OP_END: finish_run();
+        OP_END: begin
+          if (latency_unread)
+            read_estimate_latency(largest);
+          if (latency_largest > 0)
+            $display("FIGURE estimate_latency_cycles %0d", latency_largest);
+          finish_run();
+        end
 
         OP_WRITE, OP_READ: begin
+          if (op[119:112] == OP_WRITE && latency_unread && clears_latency(op[79:64]))
+            read_estimate_latency(largest);
           axi_access(op[119:112] == OP_WRITE, op[79:64], op[63:32], response, read_data, completed);
           if (!completed)
             fail($sformatf("access to %04h did not complete", op[79:64]));
@@ -1160,12 +1249,29 @@
 
         OP_WAIT_CYCLES: wait_cycles(longint'(op[95:64]));
 
+        // Wait for a core cycle that is a multiple of the period, to start in step with the receive clocks
+        OP_WAIT_ALIGN: begin
+          if (op[95:64] == 32'd0)
+            fail("no period to align to");
+          else
+            do
+              @(core_drive);
+            while (core_cycle % longint'(op[95:64]) != 0);
+        end
+
+        OP_RX_PERIOD: begin
+          rx_period_fs = longint'(op[95:64]);
+          if (rx_period_fs != 0)
+            $display("ulc_tb: cycle %0d, every clk_rx period %0d fs", core_cycle, rx_period_fs);
+        end
+
         OP_WAIT_BEATS: begin
           waiting_for = $sformatf("%0d output beats of segment %0d", op[95:64], segment_number);
           wait (segment_beat >= int'(op[95:64]));
         end
 
         OP_RELEASE_FH: begin
+          latency_unread = 1'b1;
           for (int port = 0; port < PORTS; port++)
             if (op[64 + port])
               fh_released[port]++;
@@ -1313,21 +1419,11 @@
         end
 
         OP_FIGURE_ESTIMATE: begin
-          largest = 0;
-          for (int port = 0; port < PORTS; port++) begin
-            axi_access(1'b0, 16'h1000 + 16'h0400 * port[15:0] + 16'h0014, 32'd0, response, read_data, completed);
-            if (!completed || response != 2'b00)
-              fail($sformatf("EST_LATENCY of partition %0d could not be read", port));
-            $display("ulc_tb: partition %0d EST_LATENCY %0d", port, read_data[7:0]);
-            if (read_data[7:0] > largest)
-              largest = {24'd0, read_data[7:0]};
-          end
+          read_estimate_latency(largest);
           if (largest == 0)
             fail("no partition recorded an estimate latency");
           if (op[95:64] != 32'd0 && largest > op[95:64])
             fail($sformatf("estimate latency of %0d cycles, limit %0d", largest, op[95:64]));
-          if (op[32])
-            $display("FIGURE estimate_latency_cycles %0d", largest);
         end
 
         OP_CHECK_TOLERATED: begin
