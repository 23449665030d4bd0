// Rigging-ULC bench probes

package ulc_probes_pkg;
  localparam int PARTITIONS = 8;

  // Probe instances bound in each partition, six when the RTL is simulated
  localparam int PROBES = 6;
  int bound [PARTITIONS];
  int errors = 0;
  string first_error = "";

  // Frames in flight, each as the core cycle of its last word's FIFO read
  longint fifo_frames [PARTITIONS][$];
  longint body_frames [PARTITIONS][$];
  longint message_ends [PARTITIONS][$];

  // Estimate under way
  bit measuring [PARTITIONS];
  bit loaded [PARTITIONS];
  longint pilot_read [PARTITIONS];
  longint symbol_end [PARTITIONS];
  longint load_cycle [PARTITIONS];

  // Results
  int latency_largest [PARTITIONS];
  int latency_count [PARTITIONS];
  int latency_compared [PARTITIONS];

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 8)
      $display("ulc_probes: ERROR %s", message);
  endfunction

  // Take the partition number from a path such as ulc_tb.dut.u_port3.u_fifo.u_probe
  function automatic int partition_of(input string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_port" && path[i + 6] >= "0" && path[i + 6] <= "7")
        return int'(path[i + 6] - "0");
    fail($sformatf("no partition in the path %s", path));
    return 0;
  endfunction

  // Give the largest latency measured over the run, per partition in the log
  function automatic int largest_latency();
    int partitions;
    int largest;
    int count;
    int compared;
    partitions = 0;
    largest = 0;
    count = 0;
    compared = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (bound[partition] != 0)
        partitions++;
      if (bound[partition] != 0 && bound[partition] != PROBES)
        fail($sformatf("partition %0d has %0d of its %0d probes", partition, bound[partition], PROBES));
    end
    if (partitions != PARTITIONS)
      fail($sformatf("probes bound in %0d of %0d partitions", partitions, PARTITIONS));
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      $display("ulc_probes: partition %0d largest estimate latency %0d cycles over %0d estimates, %0d compared with the design's count",
               partition, latency_largest[partition], latency_count[partition], latency_compared[partition]);
      if (measuring[partition])
        $display("ulc_probes: partition %0d still waits for a sample with its new estimate", partition);
      count += latency_count[partition];
      compared += latency_compared[partition];
      if (latency_largest[partition] > largest)
        largest = latency_largest[partition];
    end
    if (count == 0)
      fail("no estimate latency measured, no DMRS symbol end or no load seen");
    if (compared != count)
      fail($sformatf("%0d of %0d measured estimates compared with the design's count", compared, count));
    return largest;
  endfunction

  function automatic void clear(input int partition);
    fifo_frames[partition].delete();
    body_frames[partition].delete();
    message_ends[partition].delete();
    measuring[partition] = 1'b0;
    loaded[partition] = 1'b0;
  endfunction
endpackage

// Last-word reads of the receive FIFO
module ulc_fifo_probe (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       ren,
  input logic       next_last,
  input logic       out_valid,
  input logic       rd_ready,
  input logic [3:0] out_side,
  input logic       out_cut
);
  import ulc_probes_pkg::*;

  int partition;
  longint cycle = 0;
  longint last_read = -1;

  initial begin
    partition = partition_of($sformatf("%m"));
    bound[partition]++;
  end

  always @(posedge clk_core)
    cycle++;

  // Sample in mid-cycle, as the bench does
  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      clear(partition);
      last_read = -1;
    end else begin
      if (ren && next_last)
        last_read = cycle;

      // A word that a flush put in place of the rest of a frame was never read
      if (out_valid && rd_ready && out_side[3])
        fifo_frames[partition].push_back(out_cut ? -1 : last_read);
    end
  end
endmodule

// Frame ends in the parser
module ulc_unpack_probe (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       finish,
  input logic [2:0] state
);
  import ulc_probes_pkg::*;

  localparam logic [2:0] PARSE_BODY = 3'd3;

  int partition;
  longint read_cycle;

  initial begin
    partition = partition_of($sformatf("%m"));
    bound[partition]++;
  end

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && finish) begin
      if (fifo_frames[partition].size() == 0) begin
        fail($sformatf("partition %0d: a frame ended in the parser without a FIFO read", partition));
      end else begin
        read_cycle = fifo_frames[partition].pop_front();
        if (state == PARSE_BODY)
          body_frames[partition].push_back(read_cycle);
      end
    end
  end
endmodule

// End markers leaving the sample emitter
module ulc_emit_probe (
  input logic clk,
  input logic rst_n,
  input logic end_step,
  input logic sent
);
  import ulc_probes_pkg::*;

  int partition;
  longint read_cycle;

  initial begin
    partition = partition_of($sformatf("%m"));
    bound[partition]++;
  end

  // A message that sent no sample gets no end marker
  always @(negedge clk) begin
    if (rst_n === 1'b1 && end_step) begin
      if (body_frames[partition].size() == 0) begin
        fail($sformatf("partition %0d: an end marker without a frame from the parser", partition));
      end else begin
        read_cycle = body_frames[partition].pop_front();
        if (sent)
          message_ends[partition].push_back(read_cycle);
      end
    end
  end
endmodule

// Symbol ends and loads of the estimator
module ulc_estimate_probe (
  input logic        clk,
  input logic        rst_core_n,
  input logic        b_valid,
  input logic        b_ready,
  input logic        b_end,
  input logic        conclude,
  input logic        complete,
  input logic        resync,
  input logic        angle_busy,
  input logic        est_load,
  input logic [7:0]  est_latency,
  input logic        est_latency_valid,
  input logic        e0_valid,
  input logic [1:0]  work_seen,
  input logic signed [15:0] work_i [2],
  input logic signed [15:0] work_q [2]
);
  import ulc_probes_pkg::*;

  int partition;
  longint cycle = 0;
  longint read_cycle;
  int latency;
  bit beat_before = 1'b0;
  logic [65:0] work_before;
  logic [65:0] work_now;

  initial begin
    partition = partition_of($sformatf("%m"));
    bound[partition]++;
  end

  always @(posedge clk)
    cycle++;

  assign work_now = {work_seen, work_i[1], work_q[1], work_i[0], work_q[0]};

  always @(negedge clk) begin
    if (rst_core_n !== 1'b1) begin
      beat_before = 1'b0;
    end else begin
      // Match each end marker on stream B to its frame, and start at the symbol's last one
      if (b_valid && b_ready && b_end) begin
        if (message_ends[partition].size() == 0) begin
          fail($sformatf("partition %0d: an end marker on stream B that the emitter never sent", partition));
          read_cycle = -1;
        end else begin
          read_cycle = message_ends[partition].pop_front();
        end
        if (conclude && complete && !resync) begin
          if (read_cycle < 0 || read_cycle >= cycle)
            fail($sformatf("partition %0d: no FIFO read found for the last pilot of the symbol ending at cycle %0d",
                           partition, cycle));
          measuring[partition] = 1'b1;
          loaded[partition] = 1'b0;
          pilot_read[partition] = read_cycle;
          symbol_end[partition] = cycle;
        end
      end

      // A resync before the angles start drops the estimate
      if (resync && !angle_busy && measuring[partition] && !loaded[partition]) begin
        $display("ulc_probes: partition %0d: estimate of the symbol ending at cycle %0d dropped by a resync",
                 partition, symbol_end[partition]);
        measuring[partition] = 1'b0;
      end

      // Count from the cycle in which the macro presents the word to the cycle that loads the derotator
      // The read enable is high a cycle before that, and the derotator's registers change at the end of the
      // load cycle. This is how the plan's stage table counts.
      if (est_load) begin
        if (!measuring[partition] || loaded[partition]) begin
          fail($sformatf("partition %0d: estimate loaded at cycle %0d with no symbol end seen before it", partition,
                         cycle));
        end else begin
          latency = int'(cycle - pilot_read[partition] - 1);
          $display("ulc_probes: partition %0d estimate latency %0d cycles, pilot read at %0d, symbol end %0d later, design count %0d",
                   partition, latency, pilot_read[partition], symbol_end[partition] - pilot_read[partition],
                   est_latency);
          latency_count[partition]++;
          if (latency > latency_largest[partition])
            latency_largest[partition] = latency;

          // Hold the design's count of the same estimate to the measurement, saturated as the register is
          if (est_latency_valid === 1'b1) begin
            latency_compared[partition]++;
            if (int'(est_latency) != ((latency > 255) ? 255 : latency))
              fail($sformatf("partition %0d: estimate loaded at cycle %0d counted %0d cycles by the design, %0d by the probes",
                             partition, cycle, est_latency, latency));
          end
        end
        loaded[partition] = 1'b1;
        load_cycle[partition] = cycle;
      end

      // The design's count must come with the load and only then
      if (est_latency_valid !== est_load)
        fail($sformatf("partition %0d: latency count valid %b and load %b at cycle %0d", partition, est_latency_valid,
                       est_load, cycle));
      if (measuring[partition] && !loaded[partition] && cycle > symbol_end[partition] + 1000) begin
        fail($sformatf("partition %0d: no estimate loaded within 1000 cycles of the symbol end at cycle %0d", partition,
                       symbol_end[partition]));
        measuring[partition] = 1'b0;
      end

      // The pilot pair bank and its flags load on a beat of stream B only
      if (work_now !== work_before && !beat_before)
        fail($sformatf("partition %0d: estimator pilot history changed at cycle %0d without a beat of stream B",
                       partition, cycle));
      beat_before = e0_valid;
    end
    work_before = work_now;
  end
endmodule

// First sample out of the derotator with a new estimate
module ulc_derotate_probe (
  input logic clk,
  input logic rst_core_n,
  input logic pop,
  input logic head_valid,
  input logic b_valid,
  input logic b_ready
);
  import ulc_probes_pkg::*;

  int partition;
  longint cycle = 0;
  longint pops = 0;
  longint outputs = 0;
  longint target = -1;
  longint starved = 0;

  initial begin
    partition = partition_of($sformatf("%m"));
    bound[partition]++;
  end

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (rst_core_n !== 1'b1) begin
      pops = 0;
      outputs = 0;
      target = -1;
      starved = 0;
    end else begin
      // The phase and slope registers take the estimate at the edge after the load cycle
      if (measuring[partition] && loaded[partition] && target < 0 && cycle > load_cycle[partition]) begin
        if (pop)
          target = pops;
        else if (!head_valid)
          starved++;
      end

      // Report the first sample out with the new estimate, and the cycles in which none was waiting
      if (target >= 0 && b_valid && outputs == target) begin
        $display("ulc_probes: partition %0d first new sample out %0d cycles after the load, %0d without traffic",
                 partition, cycle - load_cycle[partition], starved);
        measuring[partition] = 1'b0;
        loaded[partition] = 1'b0;
        target = -1;
        starved = 0;
      end

      if (pop)
        pops++;
      if (b_valid && b_ready)
        outputs++;
    end
  end
endmodule

// Aligner writes and slot reports
module ulc_align_probe (
  input logic        clk,
  input logic        rst_core_n,
  input logic [1:0]  rd_cmd,
  input logic        item_valid [2],
  input logic        item_ready [2],
  input logic        command_read,
  input logic        st_seen,
  input logic [7:0]  st_slot
);
  import ulc_probes_pkg::*;

  int partition;
  longint cycle = 0;
  logic [7:0] slot_before;
  bit command_before = 1'b0;

  initial begin
    partition = partition_of($sformatf("%m"));
    bound[partition]++;
  end

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (rst_core_n === 1'b1) begin
      // Each antenna buffer takes one position a cycle and yields only to a read
      for (int antenna = 0; antenna < 2; antenna++)
        if (item_valid[antenna] && !item_ready[antenna] && !command_read)
          fail($sformatf("partition %0d: antenna %0d buffer refused a position at cycle %0d with no read", partition,
                         antenna, cycle));

      // The slot number changes only with a slot start report, or at a command that ends the wait
      if (st_slot !== slot_before && !st_seen && !command_before)
        fail($sformatf("partition %0d: st_slot changed from %0d to %0d at cycle %0d without st_seen", partition,
                       slot_before, st_slot, cycle));
    end
    command_before = (rd_cmd == ulc_pkg::RD_START || rd_cmd == ulc_pkg::RD_RESYNC);
    slot_before = st_slot;
  end
endmodule

// Verdict of the probes at the end of the run
module ulc_probes_report;
  import ulc_probes_pkg::*;

  int limit;
  int largest;

  initial begin
    if (!$value$plusargs("probe_limit=%d", limit))
      limit = 0;
  end

  // Run at the bench's $finish, so the whole run is measured
  final begin
    largest = largest_latency();
    $display("PROBE estimate_latency_cycles %0d", largest);
    if (limit != 0 && largest > limit)
      fail($sformatf("estimate latency of %0d cycles, limit %0d", largest, limit));
    if (errors == 0)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL %0d errors, first: %s", errors, first_error);
  end
endmodule

bind port_fifo ulc_fifo_probe u_probe (.*);
bind port_unpack ulc_unpack_probe u_probe (.*);
bind port_unpack_emit ulc_emit_probe u_probe (.*);
bind port_estimate ulc_estimate_probe u_probe (.*);
bind port_derotate ulc_derotate_probe u_probe (.*);
bind port_align ulc_align_probe u_probe (.*);
bind ulc_tb ulc_probes_report u_probes_report ();
