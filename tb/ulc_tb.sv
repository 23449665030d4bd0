// Rigging-ULC top-level testbench

module ulc_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int PORTS = 8;
  localparam int SCRIPT_DEPTH = 8192;
  localparam int FH_DEPTH = 16384;
  localparam int WT_DEPTH = 4096;
  localparam int EXP_DEPTH = 65536;
  localparam int ERROR_LIMIT = 8;
  localparam int AXI_GUARD = 4000;

  // record kinds of the stream files
  localparam logic [3:0] KIND_BEAT = 4'd0;
  localparam logic [3:0] KIND_SEGMENT = 4'd1;
  localparam logic [3:0] KIND_END = 4'd2;
  localparam logic [3:0] KIND_WAIT = 4'd3;
  localparam logic [3:0] KIND_ZEROS = 4'd4;
  localparam logic [3:0] KIND_RESET = 4'd5;
  localparam logic [3:0] KIND_CHOICE = 4'd6;
  localparam logic [3:0] KIND_SWITCH = 4'd8;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h03;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h04;
  localparam logic [7:0] OP_RELEASE_FH = 8'h05;
  localparam logic [7:0] OP_WAIT_FH = 8'h06;
  localparam logic [7:0] OP_RELEASE_WT = 8'h07;
  localparam logic [7:0] OP_WAIT_WT = 8'h08;
  localparam logic [7:0] OP_WAIT_OUT = 8'h09;
  localparam logic [7:0] OP_CHECK_MODE = 8'h0A;
  localparam logic [7:0] OP_DRAIN = 8'h0B;
  localparam logic [7:0] OP_READY = 8'h0C;
  localparam logic [7:0] OP_RESET_PULSE = 8'h0D;
  localparam logic [7:0] OP_RESET_ASSERT = 8'h0E;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h0F;
  localparam logic [7:0] OP_ACCESS_AFTER_RESET = 8'h10;
  localparam logic [7:0] OP_RESET_IN_FLIGHT = 8'h11;
  localparam logic [7:0] OP_MEASURE = 8'h12;
  localparam logic [7:0] OP_FIGURE_ESTIMATE = 8'h13;
  localparam logic [7:0] OP_CHECK_TOLERATED = 8'h14;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h15;
  localparam logic [7:0] OP_SEGMENT = 8'h16;
  localparam logic [7:0] OP_WATCHDOG = 8'h17;
  localparam logic [7:0] OP_CHECK_PINS = 8'h18;
  localparam logic [7:0] OP_WRITE_READ = 8'h19;
  localparam logic [7:0] OP_TEST_MODE = 8'h1A;
  localparam logic [7:0] OP_CHOICES = 8'h1B;
  localparam logic [7:0] OP_WAIT_ALIGN = 8'h29;
  localparam logic [7:0] OP_RX_PERIOD = 8'h2A;
  localparam logic [7:0] OP_WAIT_SINCE_RELEASE = 8'h2B;
  localparam logic [7:0] OP_WRITE_SHIFT = 8'h2C;

  // access flags
  localparam int FLAG_SLVERR_TOO = 2;
  localparam int FLAG_WRITE = 3;
  localparam int FLAG_NONZERO = 4;

  // reset domains
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_CFG = 1;
  localparam int DOMAIN_RX = 2;

  // ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // clocks and resets
  localparam real CORE_START = 1.0;
  real core_period = 0.9412;
  logic clk_core = 1'b0;
  logic clk_rx [PORTS];
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_rx_n [PORTS];
  event core_drive;
  realtime drive_time = -1.0;
  longint unsigned core_cycle = 0;

  // test ports
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  // fronthaul
  logic [63:0] fh_tdata [PORTS];
  logic [7:0] fh_tkeep [PORTS];
  logic fh_tvalid [PORTS];
  logic fh_tlast [PORTS];
  logic fh_tuser [PORTS];

  // weights
  logic [127:0] wt_tdata = '0;
  logic wt_tvalid = 1'b0;
  logic wt_tready;
  logic wt_tlast = 1'b0;

  // combined output
  logic [63:0] cmb_tdata;
  logic cmb_tvalid;
  logic cmb_tready = 1'b0;
  logic cmb_tlast;
  logic cmb_tuser;

  // configuration port
  logic [15:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = 4'hF;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 1'b1;
  logic [15:0] cfg_araddr = '0;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 1'b1;
  logic cfg_irq;
  logic clk_cfg_phase;

  ulc_top dut (
    .clk_core      (clk_core),
    .clk_rx0       (clk_rx[0]),
    .clk_rx1       (clk_rx[1]),
    .clk_rx2       (clk_rx[2]),
    .clk_rx3       (clk_rx[3]),
    .clk_rx4       (clk_rx[4]),
    .clk_rx5       (clk_rx[5]),
    .clk_rx6       (clk_rx[6]),
    .clk_rx7       (clk_rx[7]),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_rx0_n     (rst_rx_n[0]),
    .rst_rx1_n     (rst_rx_n[1]),
    .rst_rx2_n     (rst_rx_n[2]),
    .rst_rx3_n     (rst_rx_n[3]),
    .rst_rx4_n     (rst_rx_n[4]),
    .rst_rx5_n     (rst_rx_n[5]),
    .rst_rx6_n     (rst_rx_n[6]),
    .rst_rx7_n     (rst_rx_n[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fh0_tdata     (fh_tdata[0]),
    .fh0_tkeep     (fh_tkeep[0]),
    .fh0_tvalid    (fh_tvalid[0]),
    .fh0_tlast     (fh_tlast[0]),
    .fh0_tuser     (fh_tuser[0]),
    .fh1_tdata     (fh_tdata[1]),
    .fh1_tkeep     (fh_tkeep[1]),
    .fh1_tvalid    (fh_tvalid[1]),
    .fh1_tlast     (fh_tlast[1]),
    .fh1_tuser     (fh_tuser[1]),
    .fh2_tdata     (fh_tdata[2]),
    .fh2_tkeep     (fh_tkeep[2]),
    .fh2_tvalid    (fh_tvalid[2]),
    .fh2_tlast     (fh_tlast[2]),
    .fh2_tuser     (fh_tuser[2]),
    .fh3_tdata     (fh_tdata[3]),
    .fh3_tkeep     (fh_tkeep[3]),
    .fh3_tvalid    (fh_tvalid[3]),
    .fh3_tlast     (fh_tlast[3]),
    .fh3_tuser     (fh_tuser[3]),
    .fh4_tdata     (fh_tdata[4]),
    .fh4_tkeep     (fh_tkeep[4]),
    .fh4_tvalid    (fh_tvalid[4]),
    .fh4_tlast     (fh_tlast[4]),
    .fh4_tuser     (fh_tuser[4]),
    .fh5_tdata     (fh_tdata[5]),
    .fh5_tkeep     (fh_tkeep[5]),
    .fh5_tvalid    (fh_tvalid[5]),
    .fh5_tlast     (fh_tlast[5]),
    .fh5_tuser     (fh_tuser[5]),
    .fh6_tdata     (fh_tdata[6]),
    .fh6_tkeep     (fh_tkeep[6]),
    .fh6_tvalid    (fh_tvalid[6]),
    .fh6_tlast     (fh_tlast[6]),
    .fh6_tuser     (fh_tuser[6]),
    .fh7_tdata     (fh_tdata[7]),
    .fh7_tkeep     (fh_tkeep[7]),
    .fh7_tvalid    (fh_tvalid[7]),
    .fh7_tlast     (fh_tlast[7]),
    .fh7_tuser     (fh_tuser[7]),
    .wt_tdata      (wt_tdata),
    .wt_tvalid     (wt_tvalid),
    .wt_tready     (wt_tready),
    .wt_tlast      (wt_tlast),
    .cmb_tdata     (cmb_tdata),
    .cmb_tvalid    (cmb_tvalid),
    .cmb_tready    (cmb_tready),
    .cmb_tlast     (cmb_tlast),
    .cmb_tuser     (cmb_tuser),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_bresp     (cfg_bresp),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_araddr    (cfg_araddr),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_irq       (cfg_irq),
    .clk_cfg_phase (clk_cfg_phase)
  );

  // Run state
  string test_name = "workload";
  string cases_dir = "tests/cases";
  string test_dir = "tests/cases/workload";
  string data_name = "";
  string data_dir = "tests/cases/workload";
  bit setup_done = 1'b0;
  bit finished = 1'b0;
  int errors = 0;
  string first_error = "";
  longint unsigned watchdog_cycles = 64'd2000000;
  string waiting_for = "power-up";
  longint unsigned out_beats = 0;
  int segment_beat = 0;
  longint unsigned release_cycle = 0;

  int fh_released [PORTS];
  int fh_started [PORTS];
  logic [PORTS-1:0] fh_done = '1;
  bit fh_loaded [PORTS];
  int wt_released = 0;
  int wt_started = 0;
  bit wt_stalled = 1'b1;

  logic [71:0] expected [EXP_DEPTH];
  logic [135:0] weights [WT_DEPTH];
  logic [119:0] script [SCRIPT_DEPTH];

  // Record a failure and stop once enough are known
  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_LIMIT)
      $display("ulc_tb: ERROR at cycle %0d: %s", core_cycle, message);
    if (errors >= ERROR_LIMIT && !finished) begin
      $display("ulc_tb: stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("ulc_tb: test %s passed after %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("ulc_tb: test %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  // Read the run name and its files
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      rst_rx_n[port] = 1'b0;
      fh_released[port] = 0;
      fh_started[port] = 0;
    end
    void'($value$plusargs("period_ns=%f", core_period));

    // Cases built outside the sign-off set may lie in another folder
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("test=%s", test_name));
    test_dir = {cases_dir, "/", test_name};
    data_dir = test_dir;

    // A run may replay the streams of another with its own script
    if ($value$plusargs("data=%s", data_name))
      data_dir = {cases_dir, "/", data_name};
    $display("ulc_tb: test %s, clk_core period %0.4f ns, script in %s, streams in %s", test_name, core_period,
             test_dir, data_dir);
    $readmemh({test_dir, "/script.hex"}, script);
    $readmemh({data_dir, "/wt.hex"}, weights);
    $readmemh({data_dir, "/exp.hex"}, expected);

    // Refuse a run whose files are missing, which would otherwise end at once
    if (script[0] === '0 || expected[0] === '0 || weights[0] === '0 || $isunknown(script[0]))
      fail($sformatf("no script or streams in %s and %s", test_dir, data_dir));
    setup_done = 1'b1;
  end

  // Stop a run that no longer makes progress
  initial begin
    forever begin
      #(1000.0);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog expired after %0d core cycles, waiting for %s, %0d beats into the segment",
                       core_cycle, waiting_for, segment_beat));
        finish_run();
      end
    end
  end

  // Receive clocks, each with its own offset and phase
  function automatic real rx_ppm(input int port);
    case (port)
      0: return -97.0;
      1: return 61.0;
      2: return -23.0;
      3: return 88.0;
      4: return 4.0;
      5: return -71.0;
      6: return 36.0;
      default: return 99.0;
    endcase
  endfunction

  // One period for every receive clock, in fs, or 0 for each port's own offset
  longint unsigned rx_period_fs = 0;

  function automatic real rx_period(input int port);
    if (rx_period_fs != 0)
      return real'(rx_period_fs) * 1.0e-6;
    return 6.4 * (1.0 + rx_ppm(port) * 1.0e-6);
  endfunction

  // Core reset started by a receive reset record, released at this core cycle
  longint unsigned core_release = 0;

  always @(core_drive)
    if (core_release != 0 && core_cycle >= core_release) begin
      rst_core_n = 1'b1;
      core_release = 0;
      $display("ulc_tb: cycle %0d, rst_core_n released", core_cycle);
    end

  // Place a receive clock edge on the falling edge of clk_core in the core cycle in which it falls
  // An edge of its own would cost the simulator a time step. Every flop of the block is on a rising edge, so a
  // simulation without delays sees the same order of rising edges, and each receive clock keeps its mean period.
  function automatic real on_core_fall(input real moment);
    longint cycle;
    cycle = (moment > CORE_START) ? longint'($floor((moment - CORE_START) / core_period)) : 0;
    return CORE_START + (real'(cycle) + 0.5) * core_period;
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : g_fh
    logic [95:0] records [FH_DEPTH];
    logic [95:0] record;
    real period;
    int index;
    int idle_left;
    int reset_left;
    bit idle_done;
    bit fetching;

    // Present the next beat or idle cycle
    function automatic void step();
      fh_tvalid[port] = 1'b0;
      if (!fh_loaded[port])
        return;

      // Release a receive reset at this edge and go on to the next record, which counts its idle cycles from here
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left > 0)
          return;
        rst_rx_n[port] = 1'b1;
      end
      if (idle_left > 0) begin
        idle_left--;
        return;
      end
      fetching = 1'b1;
      while (fetching) begin
        record = records[index];
        case (record[95:92])
          KIND_BEAT: begin
            fetching = 1'b0;
            if (!idle_done && record[87:72] != 16'd0) begin
              idle_left = int'(record[87:72]) - 1;
              idle_done = 1'b1;
            end else begin
              fh_tdata[port] = record[63:0];
              fh_tkeep[port] = record[71:64];
              fh_tlast[port] = record[88];
              fh_tuser[port] = record[89];
              fh_tvalid[port] = 1'b1;
              idle_done = 1'b0;
              index++;
            end
          end
          KIND_SEGMENT: begin
            if (fh_released[port] > fh_started[port]) begin
              fh_started[port]++;
              fh_done[port] = 1'b0;
              index++;
            end else begin
              fh_done[port] = 1'b1;
              fetching = 1'b0;
            end
          end
          KIND_WAIT: begin
            if (segment_beat >= int'(record[31:0]))
              index++;
            else
              fetching = 1'b0;
          end
          KIND_RESET: begin
            fetching = 1'b0;
            if (!idle_done && record[87:72] != 16'd0) begin
              idle_left = int'(record[87:72]) - 1;
              idle_done = 1'b1;
            end else begin
              rst_rx_n[port] = 1'b0;
              reset_left = (record[31:0] > 0) ? int'(record[31:0]) : 1;
              idle_done = 1'b0;
              index++;
              $display("ulc_tb: cycle %0d, rst_rx%0d_n low for %0d clk_rx cycles", core_cycle, port, reset_left);

              // Pull rst_core_n down in the same step, unless a record of another port already did
              if (record[63:32] != 32'd0 && core_release == 0) begin
                rst_core_n = 1'b0;
                core_release = core_cycle + longint'(record[63:32]);
                $display("ulc_tb: cycle %0d, rst_core_n low with rst_rx%0d_n for %0d core cycles", core_cycle, port,
                         record[63:32]);
              end
            end
          end
          default: begin
            fh_done[port] = 1'b1;
            fetching = 1'b0;
          end
        endcase
      end
    endfunction

    initial begin
      fh_tdata[port] = '0;
      fh_tkeep[port] = '0;
      fh_tvalid[port] = 1'b0;
      fh_tlast[port] = 1'b0;
      fh_tuser[port] = 1'b0;
      fh_loaded[port] = 1'b0;
      index = 0;
      idle_left = 0;
      reset_left = 0;
      idle_done = 1'b0;
      wait (setup_done);
      $readmemh($sformatf("%s/fh%0d.hex", data_dir, port), records);
      fh_loaded[port] = 1'b1;
    end

    // Clock and source share one process, and the source drives at the falling edge
    initial begin
      real moment;
      clk_rx[port] = 1'b0;
      wait (setup_done);
      moment = 0.3 + 0.77 * port;
      forever begin
        #(on_core_fall(moment) - $realtime);
        clk_rx[port] = 1'b1;
        period = rx_period(port);
        moment += period * 0.5;
        #(on_core_fall(moment) - $realtime);
        clk_rx[port] = 1'b0;
        step();
        moment += period * 0.5;
      end
    end
  end

  // Output checker, back-pressure and throughput measurement
  int segment_number = 0;
  int exp_index = 0;
  longint unsigned zero_left = 0;
  int tolerated = 0;
  int choices = 4;
  bit discard = 1'b1;
  bit segment_complete = 1'b0;

  // OUT_SHIFT writes in mid-stream and the windows of beats after them, counted within the segment
  int shift_writes = 0;
  int shift_windows = 0;
  int shift_bound = 0;
  int shift_answer_beat = 0;
  bit shift_answered = 1'b0;
  bit shift_switched = 1'b0;

  // Beats still allowed after a configuration reset, from reads issued before it
  bit quiet = 1'b0;
  int quiet_limit = 0;
  int quiet_beats = 0;

  int ready_mode = READY_HIGH;
  int ready_low_share = 0;
  int measure_state = 0;
  int measure_beats = 256;
  int measure_skip = 0;
  int measure_burst = 0;
  longint unsigned measure_start = 0;
  longint unsigned measure_first = 0;
  longint unsigned latency_cycles = 0;
  longint unsigned window_cycles = 0;
  bit access_write_open = 1'b0;
  bit access_read_open = 1'b0;
  bit response_monitor = 1'b0;
  longint unsigned last_activity = 0;

  function automatic void update_complete();
    segment_complete = (expected[exp_index][71:68] == KIND_SEGMENT || expected[exp_index][71:68] == KIND_END)
                       && zero_left == 0;
  endfunction

  function automatic string beat_text(input logic [63:0] data, input logic last, input logic user);
    return $sformatf("%016h last %0b user %0b", data, last, user);
  endfunction

  function automatic void take_beat(input logic [63:0] data, input logic last, input logic user);
    logic [71:0] record;
    logic [63:0] want;
    logic want_last;
    bit matched;
    bit old_match;
    bit new_match;
    out_beats++;
    if (quiet) begin
      quiet_beats++;
      if (quiet_beats > quiet_limit) begin
        fail($sformatf("segment %0d: beat %s after the reset, beyond the %0d reads in flight", segment_number,
                       beat_text(data, last, user), quiet_limit));
        return;
      end
    end
    if (discard)
      return;
    record = expected[exp_index];
    case (record[71:68])
      KIND_BEAT: begin
        if (data !== record[63:0] || last !== record[64] || (!record[66] && user !== record[65]))
          fail($sformatf("segment %0d beat %0d: got %s, expected %s", segment_number, segment_beat,
                         beat_text(data, last, user), beat_text(record[63:0], record[64], record[65])));
        exp_index++;
      end
      KIND_ZEROS: begin
        if (zero_left == 0)
          zero_left = longint'(record[31:0]);
        want_last = (zero_left == 1) ? record[64] : 1'b0;
        if (data !== 64'd0 || last !== want_last || (!record[66] && user !== record[65]))
          fail($sformatf("segment %0d beat %0d: got %s, expected %s", segment_number, segment_beat,
                         beat_text(data, last, user), beat_text(64'd0, want_last, record[65])));
        zero_left--;
        if (zero_left == 0)
          exp_index++;
      end
      KIND_CHOICE: begin
        matched = 1'b0;
        for (int n = 0; n < choices; n++) begin
          want = expected[exp_index + n][63:0];
          if (!matched && data === want && last === record[64]) begin
            matched = 1'b1;
            if (n != 0)
              tolerated++;
          end
        end
        if (!matched)
          fail($sformatf("segment %0d beat %0d: got %s, expected %s or one of its partial sums", segment_number,
                         segment_beat, beat_text(data, last, user), beat_text(record[63:0], record[64], record[65])));
        exp_index += choices;
      end

      // Either shift around a write, switching once, and the new one from the bound on
      KIND_SWITCH: begin
        if (record[67]) begin
          shift_windows++;
          shift_switched = 1'b0;
        end
        want = expected[exp_index + 1][63:0];
        old_match = data === record[63:0] && last === record[64] && (record[66] || user === record[65]);
        new_match = data === want && last === record[64] && (record[66] || user === record[65]);
        if (!old_match && !new_match)
          fail($sformatf("segment %0d beat %0d: got %s, expected %s with the old OUT_SHIFT or %016h with the new one",
                         segment_number, segment_beat, beat_text(data, last, user),
                         beat_text(record[63:0], record[64], record[65]), want));
        else if (!old_match && shift_writes < shift_windows)
          fail($sformatf("segment %0d beat %0d: got %s, rounded with an OUT_SHIFT not yet written", segment_number,
                         segment_beat, beat_text(data, last, user)));
        else if (!new_match && shift_switched)
          fail($sformatf("segment %0d beat %0d: got %s, rounded with the old OUT_SHIFT after a beat with the new one",
                         segment_number, segment_beat, beat_text(data, last, user)));
        else if (!new_match && shift_writes == shift_windows && shift_answered
                 && segment_beat >= shift_answer_beat + shift_bound)
          fail($sformatf("segment %0d beat %0d: got %s, rounded with the old OUT_SHIFT in beat %0d after the write was answered, at most %0d allowed",
                         segment_number, segment_beat, beat_text(data, last, user), segment_beat - shift_answer_beat + 1,
                         shift_bound));
        else if (!old_match && !shift_switched) begin
          shift_switched = 1'b1;
          if (shift_answered)
            $display("ulc_tb: segment %0d beat %0d, first beat with OUT_SHIFT write %0d, beat %0d after its answer",
                     segment_number, segment_beat, shift_writes, segment_beat - shift_answer_beat + 1);
          else
            $display("ulc_tb: segment %0d beat %0d, first beat with OUT_SHIFT write %0d, before its answer",
                     segment_number, segment_beat, shift_writes);
        end
        exp_index += 2;
      end
      default: fail($sformatf("segment %0d: output beat %s after the last expected beat", segment_number,
                              beat_text(data, last, user)));
    endcase
    segment_beat++;
    update_complete();
  endfunction

  // Follow the measurement window beat by beat
  function automatic void measure_step(input bit beat);
    case (measure_state)
      1: if (beat) begin
        measure_first = core_cycle;
        measure_burst = 1;
        measure_state = 2;
      end
      2: if (!beat)
        measure_state = 3;
      else
        measure_burst++;
      3: if (beat) begin
        latency_cycles = core_cycle - measure_first;
        measure_skip = 0;
        measure_state = 4;
      end
      4: if (beat) begin
        measure_skip++;
        if (measure_skip == 32) begin
          measure_start = core_cycle;
          measure_skip = 0;
          measure_state = 5;
        end
      end
      5: if (beat) begin
        measure_skip++;
        if (measure_skip == measure_beats) begin
          window_cycles = core_cycle - measure_start;
          measure_state = 6;
        end
      end
      default: ;
    endcase
  endfunction

  // Sample the outputs in mid-cycle, before the falling edge
  function automatic void sample_outputs();
    if (cmb_tvalid === 1'b1 && cmb_tready === 1'b1) begin
      take_beat(cmb_tdata, cmb_tlast, cmb_tuser);
      measure_step(1'b1);
      last_activity = core_cycle;
    end else if (cmb_tready === 1'b1) begin
      measure_step(1'b0);
    end
    if (cmb_tvalid === 1'b1)
      last_activity = core_cycle;
    wt_ready_seen = (wt_tready === 1'b1);

    // Watch for an answer that no access asked for
    if (response_monitor && (clk_cfg_phase === 1'b1 || test_mode === 1'b1)) begin
      if (cfg_bvalid === 1'b1 && !access_write_open)
        fail("cfg_bvalid without a write in progress");
      if (cfg_rvalid === 1'b1 && !access_read_open)
        fail("cfg_rvalid without a read in progress");
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_LOW: cmb_tready = 1'b0;
      READY_RANDOM: cmb_tready = ($urandom_range(0, 255) >= ready_low_share);
      default: cmb_tready = 1'b1;
    endcase
  endfunction

  // Weight source
  logic [135:0] wt_record;
  int wt_index = 0;
  bit wt_ready_seen = 1'b0;
  bit wt_fetching = 1'b0;

  function automatic void drive_weights();
    if (!setup_done)
      return;
    if (wt_tvalid && wt_ready_seen) begin
      wt_index++;
      wt_tvalid = 1'b0;
    end
    if (wt_tvalid)
      return;
    wt_fetching = 1'b1;
    while (wt_fetching) begin
      wt_record = weights[wt_index];
      case (wt_record[135:132])
        KIND_BEAT: begin
          wt_fetching = 1'b0;
          if ($urandom_range(0, 7) != 0) begin
            wt_tdata = wt_record[127:0];
            wt_tlast = wt_record[128];
            wt_tvalid = 1'b1;
          end
        end
        KIND_SEGMENT: begin
          if (wt_released > wt_started) begin
            wt_started++;
            wt_stalled = 1'b0;
            wt_index++;
          end else begin
            wt_stalled = 1'b1;
            wt_fetching = 1'b0;
          end
        end
        KIND_WAIT: begin
          if (segment_beat >= int'(wt_record[31:0]))
            wt_index++;
          else
            wt_fetching = 1'b0;
        end
        default: begin
          wt_stalled = 1'b1;
          wt_fetching = 1'b0;
        end
      endcase
    end
  endfunction

  // Core clock: drive and sample at the falling edge
  // Outputs change only at rising edges, so the falling edge serves as both the sample point of the last rising
  // edge and the drive point for the next one. Ready is driven before the sample, because a beat is taken at the
  // next rising edge with the ready driven now. The weight source moves on with the ready seen a cycle earlier.
  initial begin
    #(CORE_START);
    forever begin
      clk_core = 1'b1;
      #(core_period * 0.5);
      core_cycle++;
      drive_ready();
      drive_weights();
      sample_outputs();
      drive_time = $realtime;
      clk_core = 1'b0;
      ->core_drive;
      #(core_period * 0.5);
    end
  end

  // Configuration port master, timed by clk_cfg_phase
  logic s_awready = 1'b0;
  logic s_wready = 1'b0;
  logic s_bvalid = 1'b0;
  logic [1:0] s_bresp = 2'b00;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic [31:0] s_rdata = '0;
  logic [1:0] s_rresp = 2'b00;
  logic s_irq = 1'b0;
  int s_segment_beat = 0;
  int access_answer_beat = 0;
  bit access_accepted = 1'b0;
  bit access_abort = 1'b0;

  // Sample at the drive point before a clk_cfg rising edge and return at the drive point after it
  // A call made at such a drive point samples there. In test mode clk_cfg is clk_core, so every core edge counts.
  task automatic cfg_edge();
    int guard;
    guard = 0;
    while (!($realtime == drive_time && (clk_cfg_phase === 1'b1 || test_mode === 1'b1))) begin
      @(core_drive);
      guard++;
      if (guard > 64) begin
        fail("clk_cfg_phase stopped toggling");
        finish_run();
      end
    end
    s_awready = cfg_awready;
    s_wready = cfg_wready;
    s_bvalid = cfg_bvalid;
    s_bresp = cfg_bresp;
    s_arready = cfg_arready;
    s_rvalid = cfg_rvalid;
    s_rdata = cfg_rdata;
    s_rresp = cfg_rresp;
    s_irq = cfg_irq;
    s_segment_beat = segment_beat;
    @(core_drive);
  endtask

  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [1:0] response, output logic [31:0] read_data, output bit completed);
    bit address_done;
    bit data_done;
    int guard;
    completed = 1'b0;
    response = 2'b11;
    read_data = '0;
    access_accepted = 1'b0;

    // Present the request after a clk_cfg edge
    cfg_edge();
    if (write) begin
      cfg_awaddr = address;
      cfg_awvalid = 1'b1;
      cfg_wdata = data;
      cfg_wvalid = 1'b1;
      access_write_open = 1'b1;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1'b1;
      access_read_open = 1'b1;
    end
    address_done = 1'b0;
    data_done = !write;
    guard = 0;

    // Wait for the address and data handshakes
    while (!(address_done && data_done)) begin
      cfg_edge();
      if (write && s_bvalid)
        fail($sformatf("write response before the write to %04h was taken", address));
      if (!write && s_rvalid)
        fail($sformatf("read response before the read of %04h was taken", address));
      if (write) begin
        if (cfg_awvalid && s_awready)
          address_done = 1'b1;
        if (cfg_wvalid && s_wready)
          data_done = 1'b1;
        if (address_done)
          cfg_awvalid = 1'b0;
        if (data_done)
          cfg_wvalid = 1'b0;
      end else if (cfg_arvalid && s_arready) begin
        address_done = 1'b1;
        cfg_arvalid = 1'b0;
      end
      if (access_abort) begin
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;
        access_write_open = 1'b0;
        access_read_open = 1'b0;
        return;
      end
      guard++;
      if (guard > AXI_GUARD) begin
        fail($sformatf("%s of %04h never accepted", write ? "write" : "read", address));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;
        access_write_open = 1'b0;
        access_read_open = 1'b0;
        return;
      end
    end
    access_accepted = 1'b1;

    // Wait for the response, taken at once because the ready inputs stay high
    guard = 0;
    forever begin
      cfg_edge();
      if (write && s_bvalid) begin
        response = s_bresp;
        completed = 1'b1;
      end
      if (!write && s_rvalid) begin
        response = s_rresp;
        read_data = s_rdata;
        completed = 1'b1;
      end
      access_answer_beat = s_segment_beat;
      if (completed || access_abort)
        break;
      guard++;
      if (guard > AXI_GUARD) begin
        fail($sformatf("%s of %04h never answered", write ? "write" : "read", address));
        break;
      end
    end
    access_write_open = 1'b0;
    access_read_open = 1'b0;
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00: return "OKAY";
      2'b10: return "SLVERR";
      2'b11: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  // Judge the answer of one access against its script record
  // Present a write and a read of one address together; the write must be served first
  task automatic axi_write_read(input logic [15:0] address, input logic [31:0] data);
    bit write_taken;
    bit data_taken;
    bit read_taken;
    bit write_answered;
    bit read_answered;
    int guard;
    int write_edge;
    int read_edge;
    cfg_edge();
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wvalid = 1'b1;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    access_write_open = 1'b1;
    access_read_open = 1'b1;
    write_taken = 1'b0;
    data_taken = 1'b0;
    read_taken = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    write_edge = 0;
    read_edge = 0;
    guard = 0;
    while (!(write_answered && read_answered) && guard < AXI_GUARD) begin
      cfg_edge();
      guard++;
      if (s_bvalid && write_taken && data_taken && !write_answered) begin
        write_answered = 1'b1;
        write_edge = guard;
        if (s_bresp != 2'b00)
          fail($sformatf("write of %04h next to a read answered %s", address, response_name(s_bresp)));
      end
      if (s_rvalid && read_taken && !read_answered) begin
        read_answered = 1'b1;
        read_edge = guard;
        if (s_rresp != 2'b00 || s_rdata !== data)
          fail($sformatf("read of %04h next to a write of %08h gave %08h %s", address, data, s_rdata,
                         response_name(s_rresp)));
      end
      if (cfg_awvalid && s_awready)
        write_taken = 1'b1;
      if (cfg_wvalid && s_wready)
        data_taken = 1'b1;
      if (cfg_arvalid && s_arready)
        read_taken = 1'b1;
      if (write_taken)
        cfg_awvalid = 1'b0;
      if (data_taken)
        cfg_wvalid = 1'b0;
      if (read_taken)
        cfg_arvalid = 1'b0;
    end
    if (!(write_answered && read_answered))
      fail($sformatf("write and read of %04h together never both answered", address));
    else if (read_edge < write_edge)
      fail($sformatf("read of %04h answered before the write presented with it", address));
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    access_write_open = 1'b0;
    access_read_open = 1'b0;
  endtask

  task automatic judge_access(input logic [119:0] op, input logic [1:0] response, input logic [31:0] read_data,
                              input bit completed);
    logic [7:0] flags;
    logic [31:0] address;
    logic [31:0] want;
    logic [31:0] mask;
    flags = op[103:96];
    address = op[95:64];
    want = op[63:32];
    mask = op[31:0];
    if (!completed)
      return;
    if (flags[FLAG_SLVERR_TOO] && response == 2'b10)
      return;
    if (response !== flags[1:0]) begin
      fail($sformatf("%s of %04h answered %s, expected %s", flags[FLAG_WRITE] ? "write" : "read", address[15:0],
                     response_name(response), response_name(flags[1:0])));
      return;
    end
    if (flags[FLAG_WRITE] || response != 2'b00)
      return;
    if (flags[FLAG_NONZERO]) begin
      if ((read_data & mask) == 32'd0)
        fail($sformatf("read of %04h gave %08h, expected a nonzero value under %08h", address[15:0], read_data, mask));
    end else if ((read_data & mask) !== (want & mask)) begin
      fail($sformatf("read of %04h gave %08h, expected %08h under mask %08h", address[15:0], read_data, want, mask));
    end
  endtask

  task automatic set_reset(input int domain, input logic level);
    if (domain == DOMAIN_CORE)
      rst_core_n = level;
    else if (domain == DOMAIN_CFG)
      rst_cfg_n = level;
    else
      rst_rx_n[domain - DOMAIN_RX] = level;
  endtask

  function automatic string domain_name(input int domain);
    if (domain == DOMAIN_CORE)
      return "rst_core_n";
    if (domain == DOMAIN_CFG)
      return "rst_cfg_n";
    return $sformatf("rst_rx%0d_n", domain - DOMAIN_RX);
  endfunction

  // Pulse one reset at a random phase to every receive clock, or at the core drive point
  // With in_flight set, the output may carry only that many more beats until it is enabled again.
  task automatic pulse_reset(input int domain, input int cycles, input bit aligned = 1'b0, input int in_flight = -1);
    @(core_drive);
    if (!aligned)
      #($urandom_range(0, 6399) * 0.001);
    $display("ulc_tb: cycle %0d, %s low for %0d core cycles", core_cycle, domain_name(domain), cycles);
    set_reset(domain, 1'b0);
    if (in_flight >= 0) begin
      quiet = 1'b1;
      quiet_limit = in_flight;
      quiet_beats = 0;
    end
    #(cycles * core_period);
    set_reset(domain, 1'b1);
  endtask

  task automatic wait_cycles(input longint unsigned cycles);
    if (cycles > 1)
      #((cycles - 1) * core_period);
    @(core_drive);
  endtask

  // Power-up: core and receive resets first, configuration three clk_cfg cycles later
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int port = 0; port < PORTS; port++)
      rst_rx_n[port] = 1'b0;
    wait_cycles(48);
    @(core_drive);
    rst_core_n = 1'b1;
    for (int port = 0; port < PORTS; port++)
      rst_rx_n[port] = 1'b1;
    wait_cycles(8);
    @(core_drive);
    rst_cfg_n = 1'b1;
    wait_cycles(16);
    response_monitor = 1'b1;
  endtask

  // Both resets together
  localparam logic [7:0] OP_RESET_BOTH = 8'h28;
  localparam int FLAG_RELEASE_PHASE = 5;
  localparam int BOTH_SETTLE = 10;
  localparam int BOTH_WATCH = 24;

  // Check the clk_cfg periods after a release of both resets
  // The gate's toggle is cleared once after the release, which may stretch one period to three core cycles.
  task automatic watch_cfg_periods();
    int gap;
    int stretched;
    bit seen;
    gap = 0;
    stretched = 0;
    seen = 1'b0;
    for (int cycle = 0; cycle < BOTH_WATCH; cycle++) begin
      if (cycle > 0)
        @(core_drive);
      gap++;
      if (clk_cfg_phase === 1'b1) begin
        if (seen && gap < 2)
          fail($sformatf("clk_cfg period of %0d core cycle after the release of both resets", gap));
        if (seen && gap == 3)
          stretched++;
        gap = 0;
        seen = 1'b1;
      end
      if (gap > 3) begin
        fail($sformatf("no clk_cfg edge for %0d core cycles after the release of both resets", gap));
        return;
      end
    end
    if (stretched > 1)
      fail($sformatf("%0d clk_cfg periods of three core cycles after the release of both resets", stretched));
  endtask

  // Hold rst_core_n and rst_cfg_n low together and release them on the chosen clk_cfg_phase
  // The access is presented at the release, so it waits through the configuration reset synchronizer and is
  // taken in the first clk_cfg cycle after the domain leaves reset. A handshake at the first clk_cfg edge after
  // the release would be taken by logic that is still in reset.
  task automatic reset_both(input logic [119:0] op);
    int cycles;
    int cycle;
    logic phase;
    logic last_phase;
    bit write;
    logic [15:0] address;
    logic [1:0] response;
    logic [31:0] read_data;
    bit completed;
    bit address_done;
    bit data_done;
    bit stopped;
    bit pins_reported;
    int edges;
    int taken_edge;
    cycles = int'(op[111:104]);
    phase = op[96 + FLAG_RELEASE_PHASE];
    write = op[96 + FLAG_WRITE];
    address = op[79:64];

    // Assert both at the drive point
    @(core_drive);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("ulc_tb: cycle %0d, rst_core_n and rst_cfg_n low together", core_cycle);

    // Hold them with clk_cfg running and every ready and valid output low
    cycle = 0;
    stopped = 1'b0;
    pins_reported = 1'b0;
    last_phase = clk_cfg_phase;
    while (cycle < cycles || (clk_cfg_phase !== phase && cycle < cycles + 2)) begin
      @(core_drive);
      cycle++;
      if (clk_cfg_phase === last_phase && !stopped) begin
        fail($sformatf("clk_cfg_phase stuck at %b during a reset of both domains", clk_cfg_phase));
        stopped = 1'b1;
      end
      last_phase = clk_cfg_phase;
      if (cycle >= BOTH_SETTLE && !pins_reported
          && {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, wt_tready, cmb_tvalid} !== '0) begin
        fail($sformatf("pins {awready wready arready bvalid rvalid wt_tready tvalid} are %07b in a reset of both domains",
                       {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, wt_tready, cmb_tvalid}));
        pins_reported = 1'b1;
      end
    end

    // Release together and present the access at once
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("ulc_tb: cycle %0d, both resets released after %0d core cycles, clk_cfg_phase %b", core_cycle, cycle,
             clk_cfg_phase);
    if (write) begin
      cfg_awaddr = address;
      cfg_awvalid = 1'b1;
      cfg_wdata = op[63:32];
      cfg_wvalid = 1'b1;
      access_write_open = 1'b1;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1'b1;
      access_read_open = 1'b1;
    end
    completed = 1'b0;
    response = 2'b11;
    read_data = '0;
    address_done = 1'b0;
    data_done = !write;
    edges = 0;
    taken_edge = 0;

    fork
      watch_cfg_periods();
      begin

        // Wait for the handshakes, counting clk_cfg edges from the release
        while (!(address_done && data_done) && edges < AXI_GUARD) begin
          cfg_edge();
          edges++;
          if (write ? (cfg_awvalid && s_awready) : (cfg_arvalid && s_arready)) begin
            address_done = 1'b1;
            taken_edge = edges;
          end
          if (write && cfg_wvalid && s_wready)
            data_done = 1'b1;
          if (address_done) begin
            cfg_awvalid = 1'b0;
            cfg_arvalid = 1'b0;
          end
          if (data_done)
            cfg_wvalid = 1'b0;
        end

        // Wait for the answer
        while (address_done && data_done && !completed && edges < 2 * AXI_GUARD) begin
          cfg_edge();
          edges++;
          if (write && s_bvalid) begin
            response = s_bresp;
            completed = 1'b1;
          end
          if (!write && s_rvalid) begin
            response = s_rresp;
            read_data = s_rdata;
            completed = 1'b1;
          end
        end
      end
    join
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    access_write_open = 1'b0;
    access_read_open = 1'b0;

    // Judge the access
    if (!(address_done && data_done))
      fail($sformatf("%s of %04h presented at the release of both resets never taken", write ? "write" : "read",
                     address));
    else if (taken_edge == 1)
      fail($sformatf("%s of %04h taken at the first clk_cfg edge after the release, still in reset",
                     write ? "write" : "read", address));
    else if (!completed)
      fail($sformatf("%s of %04h taken at clk_cfg edge %0d after the release of both resets, never answered",
                     write ? "write" : "read", address, taken_edge));
    $display("ulc_tb: %s of %04h presented at the release, taken at clk_cfg edge %0d, answered %s",
             write ? "write" : "read", address, taken_edge, completed ? response_name(response) : "never");
    judge_access(op, response, read_data, completed);
  endtask

  // Largest EST_LATENCY of the run
  // A counter clear or a core reset loses the value, so the partitions are read before every clear that follows
  // fronthaul traffic, wherever the script asks, and at the end. The run prints the largest reading once.
  int latency_largest = 0;
  bit latency_unread = 1'b0;

  function automatic bit clears_latency(input logic [15:0] address);
    return address[9:0] == 10'h014 && address >= 16'h1000 && address < 16'h3400;
  endfunction

  task automatic read_estimate_latency(output logic [31:0] largest);
    logic [1:0] response;
    logic [31:0] read_data;
    bit completed;
    largest = 0;
    for (int port = 0; port < PORTS; port++) begin
      axi_access(1'b0, 16'h1000 + 16'h0400 * port[15:0] + 16'h0014, 32'd0, response, read_data, completed);
      if (!completed || response != 2'b00)
        fail($sformatf("EST_LATENCY of partition %0d could not be read", port));
      $display("ulc_tb: partition %0d EST_LATENCY %0d", port, read_data[7:0]);
      if (read_data[7:0] > largest)
        largest = {24'd0, read_data[7:0]};
    end
    if (int'(largest) > latency_largest)
      latency_largest = int'(largest);
    latency_unread = 1'b0;
  endtask

  // Script interpreter
  initial begin
    logic [119:0] op;
    logic [1:0] response;
    logic [31:0] read_data;
    bit completed;
    int index;
    int domain;
    logic [31:0] largest;
    wait (setup_done);
    for (int port = 0; port < PORTS; port++)
      wait (fh_loaded[port]);
    power_up();
    index = 0;
    while (!finished) begin
      op = script[index];
      waiting_for = $sformatf("script line %0d", index + 1);
      index++;
      case (op[119:112])
        OP_END: begin
          if (latency_unread)
            read_estimate_latency(largest);
          if (latency_largest > 0)
            $display("FIGURE estimate_latency_cycles %0d", latency_largest);
          finish_run();
        end

        OP_WRITE, OP_READ: begin
          if (op[119:112] == OP_WRITE && latency_unread && clears_latency(op[79:64]))
            read_estimate_latency(largest);
          axi_access(op[119:112] == OP_WRITE, op[79:64], op[63:32], response, read_data, completed);
          if (!completed)
            fail($sformatf("access to %04h did not complete", op[79:64]));
          judge_access(op, response, read_data, completed);
        end

        OP_WAIT_CYCLES: wait_cycles(longint'(op[95:64]));

        // Wait for a core cycle that is a multiple of the period, to start in step with the receive clocks
        OP_WAIT_ALIGN: begin
          if (op[95:64] == 32'd0)
            fail("no period to align to");
          else
            do
              @(core_drive);
            while (core_cycle % longint'(op[95:64]) != 0);
        end

        OP_RX_PERIOD: begin
          rx_period_fs = longint'(op[95:64]);
          if (rx_period_fs != 0)
            $display("ulc_tb: cycle %0d, every clk_rx period %0d fs", core_cycle, rx_period_fs);
        end

        // Wait for a core cycle counted from the last fronthaul release, to place a step against the streams
        // A script that is already late has lost its place in the traffic, so the run fails.
        OP_WAIT_SINCE_RELEASE: begin
          waiting_for = $sformatf("core cycle %0d after the fronthaul release", op[95:64]);
          if (core_cycle > release_cycle + longint'(op[95:64]))
            fail($sformatf("script reached core cycle %0d after the fronthaul release, later than %0d",
                           core_cycle - release_cycle, op[95:64]));
          while (core_cycle < release_cycle + longint'(op[95:64]))
            @(core_drive);
          $display("ulc_tb: cycle %0d, %0d cycles after the fronthaul release", core_cycle, core_cycle - release_cycle);
        end

        OP_WAIT_BEATS: begin
          waiting_for = $sformatf("%0d output beats of segment %0d", op[95:64], segment_number);
          wait (segment_beat >= int'(op[95:64]));
        end

        OP_RELEASE_FH: begin
          latency_unread = 1'b1;
          release_cycle = core_cycle;
          for (int port = 0; port < PORTS; port++)
            if (op[64 + port])
              fh_released[port]++;
          $display("ulc_tb: cycle %0d, fronthaul released on ports %02h", core_cycle, op[71:64]);
        end

        OP_WAIT_FH: begin
          waiting_for = "the fronthaul sources";
          for (int port = 0; port < PORTS; port++)
            if (op[64 + port])
              wait (fh_done[port] && fh_started[port] == fh_released[port]);
        end

        OP_RELEASE_WT: wt_released++;

        OP_WAIT_WT: begin
          waiting_for = "the weight source";
          wait (wt_stalled && wt_started == wt_released);
        end

        OP_WAIT_OUT: begin
          waiting_for = $sformatf("the expected output of segment %0d", segment_number);
          wait (segment_complete);
          $display("ulc_tb: cycle %0d, segment %0d output complete, %0d beats", core_cycle, segment_number,
                   segment_beat);
        end

        OP_CHECK_MODE: begin
          if (op[64]) begin
            discard = 1'b1;
            zero_left = 0;
            while (expected[exp_index][71:68] != KIND_SEGMENT && expected[exp_index][71:68] != KIND_END)
              exp_index++;
          end else begin

            // Leave what the reset left of the last segment
            if (quiet) begin
              $display("ulc_tb: cycle %0d, %0d beats after the reset, %0d allowed", core_cycle, quiet_beats,
                       quiet_limit);
              quiet = 1'b0;
              zero_left = 0;
              while (expected[exp_index][71:68] != KIND_SEGMENT && expected[exp_index][71:68] != KIND_END)
                exp_index++;
            end
            if (expected[exp_index][71:68] == KIND_SEGMENT)
              exp_index++;
            segment_beat = 0;
            shift_writes = 0;
            shift_windows = 0;
            shift_answered = 1'b0;
            discard = 1'b0;
          end
          update_complete();
        end

        OP_DRAIN: begin
          longint unsigned limit;
          if (!quiet)
            discard = 1'b1;
          limit = core_cycle + longint'(op[63:32]);
          do
            wait_cycles(64);
          while (core_cycle - last_activity < longint'(op[95:64]) && core_cycle < limit);
          $display("ulc_tb: cycle %0d, output drained (%0d beats in all)", core_cycle, out_beats);
        end

        OP_READY: begin
          ready_mode = int'(op[95:64]);
          ready_low_share = int'(op[63:32]);
        end

        OP_RESET_PULSE: pulse_reset(int'(op[111:104]), int'(op[95:64]), op[96], op[97] ? int'(op[63:32]) : -1);

        OP_RESET_ASSERT: begin
          @(core_drive);
          set_reset(int'(op[111:104]), 1'b0);
          $display("ulc_tb: cycle %0d, %s asserted", core_cycle, domain_name(int'(op[111:104])));
        end

        OP_RESET_RELEASE: begin
          @(core_drive);
          set_reset(int'(op[111:104]), 1'b1);
          $display("ulc_tb: cycle %0d, %s released", core_cycle, domain_name(int'(op[111:104])));
        end

        OP_ACCESS_AFTER_RESET: begin
          pulse_reset(int'(op[111:104]), 40);
          axi_access(op[96 + FLAG_WRITE], op[79:64], op[63:32], response, read_data, completed);
          if (!completed)
            fail($sformatf("access to %04h after %s did not complete", op[79:64], domain_name(int'(op[111:104]))));
          $display("ulc_tb: access to %04h right after %s: %s", op[79:64], domain_name(int'(op[111:104])),
                   response_name(response));
          judge_access(op, response, read_data, completed);
        end

        OP_RESET_IN_FLIGHT: begin
          domain = int'(op[111:104]);
          access_abort = 1'b0;
          fork
            axi_access(op[96 + FLAG_WRITE], op[79:64], op[63:32], response, read_data, completed);
            begin
              wait (access_accepted);
              set_reset(domain, 1'b0);
              $display("ulc_tb: cycle %0d, %s asserted with an access to %04h in flight", core_cycle,
                       domain_name(domain), op[79:64]);
              if (domain == DOMAIN_CFG)
                access_abort = 1'b1;
              #(40 * core_period);
              set_reset(domain, 1'b1);
            end
          join
          access_abort = 1'b0;
          if (domain == DOMAIN_CFG && completed) begin
            $display("ulc_tb: access in flight at rst_cfg_n answered before the reset took effect");
          end else if (domain == DOMAIN_CFG) begin
            $display("ulc_tb: access in flight at rst_cfg_n abandoned");
          end else begin
            if (!completed)
              fail($sformatf("access to %04h in flight at %s never ended", op[79:64], domain_name(domain)));
            $display("ulc_tb: access in flight at %s ended with %s", domain_name(domain), response_name(response));
            judge_access(op, response, read_data, completed);
          end
        end

        OP_RESET_BOTH: reset_both(op);

        OP_MEASURE: begin
          ready_mode = READY_LOW;
          wait_cycles(longint'(op[95:64]));
          measure_beats = int'(op[63:32]);
          measure_state = 1;
          ready_mode = READY_HIGH;
          waiting_for = "the measurement window";
          wait (measure_state == 6);
          measure_state = 0;
          // Count from the edge that takes the freeing beat to the edge that presents the new one
          $display("ulc_tb: %0d buffered beats left back to back, the next one was taken %0d cycles after the first",
                   measure_burst, latency_cycles);
          $display("FIGURE read_latency_cycles %0d", latency_cycles - 1);
          $display("FIGURE cycles_per_subcarrier %0.3f", real'(window_cycles) / real'(measure_beats));

          // Hold the figures to their limits, latency in cycles and rate in thousandths of a cycle
          if (op[15:0] != 16'd0 && latency_cycles - 1 > longint'(op[15:0]))
            fail($sformatf("read latency of %0d cycles, limit %0d", latency_cycles - 1, op[15:0]));
          if (op[31:16] != 16'd0 && window_cycles * 1000 > longint'(op[31:16]) * longint'(measure_beats))
            fail($sformatf("%0d cycles for %0d subcarriers, limit %0d.%03d a subcarrier", window_cycles,
                           measure_beats, op[31:16] / 1000, op[31:16] % 1000));
        end

        OP_FIGURE_ESTIMATE: begin
          read_estimate_latency(largest);
          if (largest == 0)
            fail("no partition recorded an estimate latency");
          if (op[95:64] != 32'd0 && largest > op[95:64])
            fail($sformatf("estimate latency of %0d cycles, limit %0d", largest, op[95:64]));
        end

        OP_CHECK_TOLERATED: begin
          $display("ulc_tb: %0d beats matched a partial sum", tolerated);
          if (tolerated < int'(op[95:64]))
            fail($sformatf("%0d beats matched a partial sum, expected at least %0d", tolerated, op[95:64]));
        end

        OP_CHECK_IRQ: begin
          cfg_edge();
          if (s_irq !== op[64])
            fail($sformatf("cfg_irq is %0b, expected %0b", s_irq, op[64]));
        end

        OP_SEGMENT: begin
          segment_number = int'(op[95:64]);
          $display("ulc_tb: cycle %0d, segment %0d begins", core_cycle, segment_number);
        end

        OP_WATCHDOG: watchdog_cycles = core_cycle + longint'(op[95:64]);

        OP_CHECK_PINS: begin
          logic [6:0] pins;
          @(core_drive);
          pins = {cfg_rvalid, cfg_bvalid, cmb_tvalid, cfg_arready, cfg_wready, cfg_awready, wt_tready};
          if ((pins & op[70:64]) !== (op[38:32] & op[70:64]))
            fail($sformatf("pins {rvalid bvalid tvalid arready wready awready wt_tready} are %07b, expected %07b under %07b",
                           pins, op[38:32], op[70:64]));
        end

        OP_WRITE_READ: axi_write_read(op[79:64], op[63:32]);

        // Write OUT_SHIFT in mid-stream and note the beats at the answer
        OP_WRITE_SHIFT: begin
          shift_writes++;
          shift_answered = 1'b0;
          shift_bound = int'(op[63:32]);
          axi_access(1'b1, 16'h000C, op[95:64], response, read_data, completed);
          if (!completed || response != 2'b00) begin
            fail($sformatf("OUT_SHIFT write %0d of %0d did not complete with OKAY", shift_writes, op[95:64]));
          end else begin
            shift_answer_beat = access_answer_beat;
            shift_answered = 1'b1;
            $display("ulc_tb: cycle %0d, OUT_SHIFT write %0d of %0d answered at beat %0d", core_cycle, shift_writes,
                     op[95:64], shift_answer_beat);
          end
        end

        OP_CHOICES: choices = int'(op[95:64]);

        OP_TEST_MODE: begin
          @(core_drive);
          test_mode = op[64];
          $display("ulc_tb: cycle %0d, test_mode %0b", core_cycle, test_mode);
        end

        default: begin
          fail($sformatf("unknown script operation %02h", op[119:112]));
          finish_run();
        end
      endcase
    end
  end

endmodule
