// DMRS channel estimator
module port_estimate
  import ulc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // stream B, observed only
  input  logic                  b_valid,
  input  logic                  b_ready,
  input  logic                  b_end,
  input  logic                  b_ok,
  input  logic                  b_first,
  input  logic [15:0]           b_i,
  input  logic [15:0]           b_q,
  input  logic                  b_ant,
  // Only the parity of the subcarrier is needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SC_BITS-1:0]    b_k,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]            b_sym,
  input  logic [4:0]            b_ns,
  input  logic [7:0]            b_slot,
  input  logic [8:0]            b_prb0,
  input  logic [3:0]            b_nprb,

  // last FIFO word of a frame with samples, in the splitter
  input  logic                  body_read,

  // configuration and resynchronization
  input  logic [13:0]           cfg_dmrs_mask,
  input  logic                  cfg_delta,
  input  logic                  cfg_nscid,
  input  logic                  cfg_est_enable,
  input  logic [15:0]           cfg_nid,
  input  logic [WIDTH_BITS-1:0] width,
  input  logic                  resync,

  // estimate to the derotator
  output logic                  est_load,
  output logic [ANGLE_BITS-1:0] est_phi,
  output logic [ANGLE_BITS-1:0] est_slope,
  output logic                  est_pending,

  // events
  output logic                  ev_estimate,
  output logic                  ev_estimate_skipped,
  output logic [7:0]            est_latency,
  output logic                  est_latency_valid
);

  // beat flags that travel down the pipeline
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       ok;
    logic       first;
    logic       ant;
    logic       accept;
    logic       init;
    logic       start;
    logic       pilot;
    logic       phase;
    logic       pair;
    logic       final_end;
  } flags_t;

  typedef struct packed {
    logic [30:0] x1;
    logic [30:0] x2;
  } gold_t;

  // stage 0: beat on stream B
  logic              e0_valid;
  logic              e0_last;
  logic              e0_ok;
  logic              e0_first;
  logic              e0_ant;
  logic              e0_odd;
  logic [3:0]        e0_sym;
  logic [4:0]        e0_ns;
  logic [7:0]        e0_slot;
  logic [8:0]        e0_prb0;
  logic [3:0]        e0_nprb;
  logic signed [15:0] e0_i;
  logic signed [15:0] e0_q;

  // symbol bookkeeping
  logic              symbol_valid;
  logic [7:0]        symbol_slot;
  logic [3:0]        symbol_sym;
  logic              symbol_counting;
  logic              symbol_open;
  logic [8:0]        next_prb [2];
  logic [1:0]        reached;
  logic              message_accept;
  logic              same_symbol;
  logic              start_symbol;
  logic              beat_dmrs;
  logic [15:0]       dmrs_mask;
  logic              counting_now;
  logic [8:0]        expected_prb;
  logic              accept_first;
  logic              accept_now;
  logic              init_first;
  logic [9:0]        range_end;
  logic              range_full;
  logic              covers;
  logic [8:0]        next_now [2];
  logic [1:0]        reached_now;
  logic              conclude;
  logic              complete;
  logic              skip_incomplete;
  logic              pilot_now;
  logic              phase_now;
  flags_t            e0_flags;

  // PRBs that give the phase
  logic              width_wide;
  logic [7:0]        phase_first;
  logic [8:0]        phase_end;
  logic [8:0]        beat_prb;
  logic [3:0]        beat_sub;
  logic              beat_phase;
  logic              first_phase;
  logic [8:0]        count_prb;
  logic [3:0]        count_sub;
  logic              count_phase;
  logic [8:0]        step_prb;

  // pilot history for the pairs
  logic signed [15:0] history_i [2][2];
  logic signed [15:0] history_q [2][2];
  logic [1:0]         history_seen [2];
  logic signed [15:0] work_i [2];
  logic signed [15:0] work_q [2];
  logic [1:0]         work_seen;
  logic signed [15:0] start_i [2];
  logic signed [15:0] start_q [2];
  logic [1:0]         start_seen;

  // stage 1: partial products
  flags_t             e1_flags;
  logic signed [15:0] e1_i;
  logic signed [15:0] e1_q;
  logic signed [24:0] e1_i_by_partner_i_low;
  logic signed [24:0] e1_i_by_partner_i_high;
  logic signed [24:0] e1_q_by_partner_q_low;
  logic signed [24:0] e1_q_by_partner_q_high;
  logic signed [24:0] e1_q_by_partner_i_low;
  logic signed [24:0] e1_q_by_partner_i_high;
  logic signed [24:0] e1_i_by_partner_q_low;
  logic signed [24:0] e1_i_by_partner_q_high;
  logic [8:0]         e1_symbol_count;

  // stage 2: pair product and sequence seed
  flags_t             e2_flags;
  logic signed [16:0] e2_sum;
  logic signed [16:0] e2_difference;
  logic signed [33:0] e2_pair_real;
  logic signed [33:0] e2_pair_imag;
  logic [30:0]        e2_c_init;
  logic [13:0]        nid_odd;

  // pilot sequence generator
  gold_t              gold_saved [2];
  gold_t              gold_work;
  gold_t              gold_start;
  gold_t              gold_next;
  logic [30:0]        seed_x1;
  logic [30:0]        seed_x2;
  logic [3:0]         code_saved [2];
  logic [3:0]         code_work;
  logic [3:0]         code_now;
  logic               bit_a;
  logic               bit_b;
  logic               partner_a;
  logic               partner_b;

  // stage 3: stripped pilot and rotated pair
  // The antenna and start-of-message flags end at stage 2.
  /* verilator lint_off UNUSEDSIGNAL */
  flags_t             e3_flags;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] e3_h_real;
  logic signed [16:0] e3_h_imag;
  logic               e3_negate_h_real;
  logic               e3_negate_h_imag;
  logic signed [33:0] e3_pair_real;
  logic signed [33:0] e3_pair_imag;
  logic               e3_negate_real;
  logic               e3_negate_imag;

  // sums
  logic signed [31:0] shadow_phase_real;
  logic signed [31:0] shadow_phase_imag;
  logic signed [39:0] shadow_slope_real;
  logic signed [39:0] shadow_slope_imag;
  logic signed [31:0] base_phase_real;
  logic signed [31:0] base_phase_imag;
  logic signed [39:0] base_slope_real;
  logic signed [39:0] base_slope_imag;
  logic signed [31:0] term_h_real;
  logic signed [31:0] term_h_imag;
  logic signed [39:0] term_real;
  logic signed [39:0] term_imag;
  logic signed [31:0] total_phase_real;
  logic signed [31:0] total_phase_imag;
  logic signed [47:0] total_slope_real;
  logic signed [47:0] total_slope_imag;
  logic               angle_start;
  logic               rollback;
  logic signed [31:0] total_phase_real_base;
  logic signed [31:0] total_phase_imag_base;
  logic signed [47:0] total_slope_real_base;
  logic signed [47:0] total_slope_imag_base;
  logic signed [31:0] phase_real_addend;
  logic signed [31:0] phase_imag_addend;
  logic signed [47:0] slope_real_addend;
  logic signed [47:0] slope_imag_addend;
  logic               phase_real_carry;
  logic               phase_imag_carry;
  logic               slope_real_carry;
  logic               slope_imag_carry;

  // angles and update
  logic               phase_done;
  logic               slope_done;
  logic [15:0]        phase_angle;
  logic [15:0]        slope_angle;
  logic               u1_valid;
  logic [ANGLE_BITS-1:0] u1_slope_angle;
  logic [ANGLE_BITS-1:0] u1_phase_low;
  logic [ANGLE_BITS-1:0] u1_shift_high;
  logic [10:0]        centroid;
  logic               angle_busy;
  logic [7:0]         latency_count;
  logic               resync_drop;

  // gated clocks of the wide banks
  logic               work_clk;
  logic               history_clk [2];
  logic               gold_work_clk;
  logic               gold_saved_clk [2];
  logic               shadow_clk;
  logic               phase_total_clk;
  logic               slope_total_clk;
  logic               estimate_clk;
  logic               commit_gold;
  logic               load_phase_total;
  logic               load_slope_total;

  // stage 0 is the beat on stream B itself
  // The derotator drives stream B from flops, so the bookkeeping below takes
  // the beat directly to save a cycle of estimate latency.
  assign e0_valid = b_valid && b_ready;
  assign e0_last = b_end;
  assign e0_ok = b_ok;
  assign e0_first = b_first;
  assign e0_ant = b_ant;
  assign e0_odd = b_k[0];
  assign e0_sym = b_sym;
  assign e0_ns = b_ns;
  assign e0_slot = b_slot;
  assign e0_prb0 = b_prb0;
  assign e0_nprb = b_nprb;
  assign e0_i = b_i;
  assign e0_q = b_q;

  // decide whether a message counts towards the symbol
  assign same_symbol = symbol_valid && e0_slot == symbol_slot && e0_sym == symbol_sym;
  assign start_symbol = e0_valid && e0_first && !same_symbol;
  assign dmrs_mask = {2'b00, cfg_dmrs_mask};
  assign beat_dmrs = cfg_est_enable && dmrs_mask[e0_sym];
  assign counting_now = start_symbol ? beat_dmrs : (symbol_counting && symbol_open);
  assign expected_prb = start_symbol ? 9'd0 : next_prb[e0_ant];
  assign accept_first = counting_now && e0_prb0 == expected_prb;
  assign accept_now = e0_first ? accept_first : message_accept;
  assign init_first = accept_first && e0_prb0 == 9'd0;
  assign skip_incomplete = start_symbol && symbol_valid && symbol_counting && symbol_open;
  assign pilot_now = e0_valid && !e0_last && accept_now && e0_odd == cfg_delta;
  assign phase_now = pilot_now && beat_phase;

  // take the phase from the middle six PRBs
  // Across the whole band the pilots of a first estimate turn by more than a
  // cycle at 15 ns and their sum cancels, so only six PRBs are summed and
  // the phase is carried to subcarrier 0 with the symbol's own slope.
  assign width_wide = width >= WIDTH_BITS'(6);

  always_ff @(posedge clk) begin
    phase_first <= width_wide ? 8'((width - WIDTH_BITS'(6)) >> 1) : 8'd0;
    phase_end <= width_wide ? 9'((width - WIDTH_BITS'(6)) >> 1) + 9'd6 : 9'(width);
    centroid <= (11'(phase_first) + 11'(phase_end)) * 11'd6 - 11'd1 + 11'(cfg_delta);
  end

  // count the PRB of each beat from the message's first PRB
  // Counting here keeps the derotator's pipeline down to the parity of the
  // subcarrier.
  assign first_phase = e0_prb0 >= 9'(phase_first) && e0_prb0 < phase_end;
  assign beat_prb = e0_first ? e0_prb0 : count_prb;
  assign beat_sub = e0_first ? 4'd0 : count_sub;
  assign beat_phase = e0_first ? first_phase : count_phase;
  assign step_prb = beat_prb + 9'd1;

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      if (beat_sub == 4'd11) begin
        count_prb <= step_prb;
        count_sub <= 4'd0;
        count_phase <= step_prb >= 9'(phase_first) && step_prb < phase_end;
      end else begin
        count_prb <= beat_prb;
        count_sub <= beat_sub + 4'd1;
        count_phase <= beat_phase;
      end
    end
  end

  // check coverage at each end marker
  assign range_end = 10'(e0_prb0) + 10'(e0_nprb);
  assign range_full = range_end == 10'(width);
  assign covers = e0_valid && e0_last && accept_now && e0_ok;
  assign reached_now[0] = reached[0] || (e0_valid && e0_last && !e0_ant && range_full);
  assign reached_now[1] = reached[1] || (e0_valid && e0_last && e0_ant && range_full);
  assign next_now[0] = (covers && !e0_ant) ? range_end[8:0] : next_prb[0];
  assign next_now[1] = (covers && e0_ant) ? range_end[8:0] : next_prb[1];
  assign complete = next_now[0] == width && next_now[1] == width;
  assign conclude = e0_valid && e0_last && symbol_counting && symbol_open && (&reached_now);

  // A resync closes the symbol under way, so that the rest of its messages
  // are passed over and it is counted as skipped once.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      symbol_valid <= 1'b0;
      symbol_counting <= 1'b0;
      symbol_open <= 1'b0;
      next_prb[0] <= '0;
      next_prb[1] <= '0;
      reached <= '0;
      message_accept <= 1'b0;
    end else if (resync) begin
      symbol_open <= 1'b0;
      next_prb[0] <= '0;
      next_prb[1] <= '0;
      reached <= '0;
      message_accept <= 1'b0;
    end else if (e0_valid) begin
      if (start_symbol) begin
        symbol_valid <= 1'b1;
        symbol_counting <= beat_dmrs;
        symbol_open <= 1'b1;
        next_prb[0] <= '0;
        next_prb[1] <= '0;
        reached <= '0;
      end else if (e0_last && symbol_counting && symbol_open) begin
        next_prb[0] <= next_now[0];
        next_prb[1] <= next_now[1];
        reached <= reached_now;
        if (conclude) begin
          symbol_open <= 1'b0;
        end
      end
      if (e0_first) begin
        message_accept <= accept_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_symbol) begin
      symbol_slot <= e0_slot;
      symbol_sym <= e0_sym;
    end
  end

  // pick the pair partner, two pilots back on the same antenna
  // Only the seen bits depend on the start of the sequence, which keeps the
  // acceptance check off the multiplier path.
  assign start_i = e0_first ? history_i[e0_ant] : work_i;
  assign start_q = e0_first ? history_q[e0_ant] : work_q;

  always_comb begin
    if (!e0_first) begin
      start_seen = work_seen;
    end else if (init_first) begin
      start_seen = 2'b00;
    end else begin
      start_seen = history_seen[e0_ant];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      work_seen <= '0;
    end else if (e0_valid) begin
      if (pilot_now) begin
        work_seen <= {start_seen[0], 1'b1};
      end else begin
        work_seen <= start_seen;
      end
    end
  end

  ulc_clock_gate u_work_gate (
    .clk     (clk),
    .enable  (e0_valid),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (pilot_now) begin
      work_i[0] <= e0_i;
      work_q[0] <= e0_q;
      work_i[1] <= start_i[0];
      work_q[1] <= start_q[0];
    end else begin
      work_i <= start_i;
      work_q <= start_q;
    end
  end

  // keep the history of a message that ended well
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      history_seen[0] <= '0;
      history_seen[1] <= '0;
    end else if (covers) begin
      history_seen[e0_ant] <= work_seen;
    end
  end

  for (genvar ant = 0; ant < 2; ant++) begin : g_history
    ulc_clock_gate u_history_gate (
      .clk     (clk),
      .enable  (covers && e0_ant == 1'(ant)),
      .scan_en (scan_en),
      .gclk    (history_clk[ant])
    );

    logic signed [15:0] bank_i [2];
    logic signed [15:0] bank_q [2];

    always_ff @(posedge history_clk[ant]) begin
      bank_i <= work_i;
      bank_q <= work_q;
    end

    assign history_i[ant] = bank_i;
    assign history_q[ant] = bank_q;
  end

  assign e0_flags.valid = e0_valid;
  assign e0_flags.last = e0_last;
  assign e0_flags.ok = e0_ok;
  assign e0_flags.first = e0_first;
  assign e0_flags.ant = e0_ant;
  assign e0_flags.accept = accept_now;
  assign e0_flags.init = init_first;
  assign e0_flags.start = start_symbol;
  assign e0_flags.pilot = pilot_now;
  assign e0_flags.phase = phase_now;
  assign e0_flags.pair = pilot_now && start_seen[1];
  assign e0_flags.final_end = conclude && complete;

  // stage 1: multiply the partner by the beat in byte halves
  // The partner comes through the start-of-message choice, so it is kept out
  // of the recoded operand.
  always_ff @(posedge clk) begin
    if (!rst_core_n || resync) begin
      e1_flags <= '0;
    end else begin
      e1_flags <= e0_flags;
    end
  end

  always_ff @(posedge clk) begin
    e1_i <= e0_i;
    e1_q <= e0_q;
    e1_i_by_partner_i_low <= signed'({1'b0, e0_i[7:0]}) * start_i[1];
    e1_i_by_partner_i_high <= signed'(e0_i[15:8]) * start_i[1];
    e1_q_by_partner_q_low <= signed'({1'b0, e0_q[7:0]}) * start_q[1];
    e1_q_by_partner_q_high <= signed'(e0_q[15:8]) * start_q[1];
    e1_q_by_partner_i_low <= signed'({1'b0, e0_q[7:0]}) * start_i[1];
    e1_q_by_partner_i_high <= signed'(e0_q[15:8]) * start_i[1];
    e1_i_by_partner_q_low <= signed'({1'b0, e0_i[7:0]}) * start_q[1];
    e1_i_by_partner_q_high <= signed'(e0_i[15:8]) * start_q[1];
    e1_symbol_count <= 9'(e0_ns) * 9'd14 + 9'(e0_sym) + 9'd1;
  end

  // stage 2: pair product y(m) * conj(y(m-2)) and c_init
  assign nid_odd = {cfg_nid[12:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_core_n || resync) begin
      e2_flags <= '0;
    end else begin
      e2_flags <= e1_flags;
    end
  end

  always_ff @(posedge clk) begin
    e2_sum <= 17'(e1_i) + 17'(e1_q);
    e2_difference <= 17'(e1_i) - 17'(e1_q);
    e2_pair_real <= (34'(e1_i_by_partner_i_high) <<< 8) + 34'(e1_i_by_partner_i_low)
                  + (34'(e1_q_by_partner_q_high) <<< 8) + 34'(e1_q_by_partner_q_low);
    e2_pair_imag <= (34'(e1_q_by_partner_i_high) <<< 8) + 34'(e1_q_by_partner_i_low)
                  - (34'(e1_i_by_partner_q_high) <<< 8) - 34'(e1_i_by_partner_q_low);
    e2_c_init <= {14'(e1_symbol_count * nid_odd), cfg_nid, cfg_nscid};
  end

  // step the pilot sequence, two bits per pilot
  port_estimate_gold_init u_gold_init (
    .c_init   (e2_c_init),
    .x1_state (seed_x1),
    .x2_state (seed_x2)
  );

  always_comb begin
    if (!e2_flags.first) begin
      gold_start = gold_work;
      code_now = code_work;
    end else if (e2_flags.init) begin
      gold_start.x1 = seed_x1;
      gold_start.x2 = seed_x2;
      code_now = code_work;
    end else begin
      gold_start = gold_saved[e2_flags.ant];
      code_now = code_saved[e2_flags.ant];
    end
  end

  assign bit_a = gold_start.x1[0] ^ gold_start.x2[0];
  assign bit_b = gold_start.x1[1] ^ gold_start.x2[1];
  assign partner_a = code_now[3];
  assign partner_b = code_now[2];
  assign gold_next.x1 = {gold_start.x1[4] ^ gold_start.x1[1], gold_start.x1[3] ^ gold_start.x1[0], gold_start.x1[30:2]};
  assign gold_next.x2 = {gold_start.x2[4] ^ gold_start.x2[3] ^ gold_start.x2[2] ^ gold_start.x2[1],
                         gold_start.x2[3] ^ gold_start.x2[2] ^ gold_start.x2[1] ^ gold_start.x2[0],
                         gold_start.x2[30:2]};

  ulc_clock_gate u_gold_work_gate (
    .clk     (clk),
    .enable  (e2_flags.valid),
    .scan_en (scan_en),
    .gclk    (gold_work_clk)
  );

  always_ff @(posedge gold_work_clk) begin
    if (e2_flags.pilot) begin
      gold_work <= gold_next;
      code_work <= {code_now[1:0], bit_a, bit_b};
    end else begin
      gold_work <= gold_start;
      code_work <= code_now;
    end
  end

  assign commit_gold = e2_flags.valid && e2_flags.last && e2_flags.accept && e2_flags.ok;

  for (genvar ant = 0; ant < 2; ant++) begin : g_gold_saved
    ulc_clock_gate u_gold_saved_gate (
      .clk     (clk),
      .enable  (commit_gold && e2_flags.ant == 1'(ant)),
      .scan_en (scan_en),
      .gclk    (gold_saved_clk[ant])
    );

    gold_t      bank_gold;
    logic [3:0] bank_code;

    always_ff @(posedge gold_saved_clk[ant]) begin
      bank_gold <= gold_work;
      bank_code <= code_work;
    end

    assign gold_saved[ant] = bank_gold;
    assign code_saved[ant] = bank_code;
  end

  // stage 3: strip the pilot and rotate the pair by conj(q(m)) * q(m-2)
  // Both products are kept as an operand and a sign, and the sign is applied
  // in the accumulator as an inversion with a carry in.
  always_ff @(posedge clk) begin
    if (!rst_core_n || resync) begin
      e3_flags <= '0;
    end else begin
      e3_flags <= e2_flags;
    end
  end

  always_ff @(posedge clk) begin
    e3_h_real <= (bit_a ^ bit_b) ? e2_difference : e2_sum;
    e3_h_imag <= (bit_a ^ bit_b) ? e2_sum : e2_difference;
    e3_negate_h_real <= bit_a;
    e3_negate_h_imag <= !bit_b;
    if ((bit_a ^ partner_a) == (bit_b ^ partner_b)) begin
      e3_pair_real <= e2_pair_real;
      e3_pair_imag <= e2_pair_imag;
      e3_negate_real <= bit_a ^ partner_a;
      e3_negate_imag <= bit_a ^ partner_a;
    end else begin
      e3_pair_real <= e2_pair_imag;
      e3_pair_imag <= e2_pair_real;
      e3_negate_real <= bit_b ^ partner_a;
      e3_negate_imag <= !(bit_b ^ partner_a);
    end
  end

  // add into the message's shadow sums
  assign base_phase_real = e3_flags.first ? '0 : shadow_phase_real;
  assign base_phase_imag = e3_flags.first ? '0 : shadow_phase_imag;
  assign base_slope_real = e3_flags.first ? '0 : shadow_slope_real;
  assign base_slope_imag = e3_flags.first ? '0 : shadow_slope_imag;
  assign term_h_real = e3_negate_h_real ? ~32'(e3_h_real) : 32'(e3_h_real);
  assign term_h_imag = e3_negate_h_imag ? ~32'(e3_h_imag) : 32'(e3_h_imag);
  assign term_real = e3_negate_real ? ~(40'(e3_pair_real) <<< 1) : (40'(e3_pair_real) <<< 1);
  assign term_imag = e3_negate_imag ? ~(40'(e3_pair_imag) <<< 1) : (40'(e3_pair_imag) <<< 1);

  ulc_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (e3_flags.valid || !rst_core_n || resync),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_core_n || resync) begin
      shadow_phase_real <= '0;
      shadow_phase_imag <= '0;
      shadow_slope_real <= '0;
      shadow_slope_imag <= '0;
    end else if (e3_flags.valid) begin
      if (e3_flags.last) begin
        shadow_phase_real <= '0;
        shadow_phase_imag <= '0;
        shadow_slope_real <= '0;
        shadow_slope_imag <= '0;
      end else begin
        if (e3_flags.phase) begin
          shadow_phase_real <= base_phase_real + term_h_real + 32'(e3_negate_h_real);
          shadow_phase_imag <= base_phase_imag + term_h_imag + 32'(e3_negate_h_imag);
        end else begin
          shadow_phase_real <= base_phase_real;
          shadow_phase_imag <= base_phase_imag;
        end
        if (e3_flags.pair) begin
          shadow_slope_real <= base_slope_real + term_real + 40'(e3_negate_real);
          shadow_slope_imag <= base_slope_imag + term_imag + 40'(e3_negate_imag);
        end else begin
          shadow_slope_real <= base_slope_real;
          shadow_slope_imag <= base_slope_imag;
        end
      end
    end
  end

  // add each pilot into the symbol totals, and take a bad message out again
  // The totals run ahead of the message's good end marker so that they are
  // complete in the cycle of the last end marker. The shadow sums undo a
  // message that ends badly.
  assign rollback = e3_flags.valid && e3_flags.last && e3_flags.accept && !e3_flags.ok;
  assign total_phase_real_base = e3_flags.start ? '0 : total_phase_real;
  assign total_phase_imag_base = e3_flags.start ? '0 : total_phase_imag;
  assign total_slope_real_base = e3_flags.start ? '0 : total_slope_real;
  assign total_slope_imag_base = e3_flags.start ? '0 : total_slope_imag;

  always_comb begin
    if (e3_flags.last) begin
      phase_real_addend = ~shadow_phase_real;
      phase_imag_addend = ~shadow_phase_imag;
      slope_real_addend = ~48'(shadow_slope_real);
      slope_imag_addend = ~48'(shadow_slope_imag);
      phase_real_carry = 1'b1;
      phase_imag_carry = 1'b1;
      slope_real_carry = 1'b1;
      slope_imag_carry = 1'b1;
    end else begin
      phase_real_addend = term_h_real;
      phase_imag_addend = term_h_imag;
      slope_real_addend = 48'(term_real);
      slope_imag_addend = 48'(term_imag);
      phase_real_carry = e3_negate_h_real;
      phase_imag_carry = e3_negate_h_imag;
      slope_real_carry = e3_negate_real;
      slope_imag_carry = e3_negate_imag;
    end
  end

  assign load_phase_total = rollback || (e3_flags.valid && (e3_flags.start || e3_flags.phase));
  assign load_slope_total = rollback || (e3_flags.valid && (e3_flags.start || e3_flags.pair));

  ulc_clock_gate u_phase_total_gate (
    .clk     (clk),
    .enable  (load_phase_total || !rst_core_n || resync),
    .scan_en (scan_en),
    .gclk    (phase_total_clk)
  );

  always_ff @(posedge phase_total_clk) begin
    if (!rst_core_n || resync) begin
      total_phase_real <= '0;
      total_phase_imag <= '0;
    end else if (e3_flags.phase || rollback) begin
      total_phase_real <= total_phase_real_base + phase_real_addend + 32'(phase_real_carry);
      total_phase_imag <= total_phase_imag_base + phase_imag_addend + 32'(phase_imag_carry);
    end else begin
      total_phase_real <= '0;
      total_phase_imag <= '0;
    end
  end

  ulc_clock_gate u_slope_total_gate (
    .clk     (clk),
    .enable  (load_slope_total || !rst_core_n || resync),
    .scan_en (scan_en),
    .gclk    (slope_total_clk)
  );

  always_ff @(posedge slope_total_clk) begin
    if (!rst_core_n || resync) begin
      total_slope_real <= '0;
      total_slope_imag <= '0;
    end else if (e3_flags.pair || rollback) begin
      total_slope_real <= total_slope_real_base + slope_real_addend + 48'(slope_real_carry);
      total_slope_imag <= total_slope_imag_base + slope_imag_addend + 48'(slope_imag_carry);
    end else begin
      total_slope_real <= '0;
      total_slope_imag <= '0;
    end
  end

  assign angle_start = e3_flags.valid && e3_flags.final_end && !resync;

  // angles of both sums in parallel
  port_estimate_angle #(
    .WIDTH (32)
  ) u_phase_angle (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .start      (angle_start),
    .x          (total_phase_real),
    .y          (total_phase_imag),
    .done       (phase_done),
    .angle      (phase_angle)
  );

  port_estimate_angle #(
    .WIDTH (48)
  ) u_slope_angle (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .start      (angle_start),
    .x          (total_slope_real),
    .y          (total_slope_imag),
    .done       (slope_done),
    .angle      (slope_angle)
  );

  // stage U1: slope angle times centroid in two halves, the phase in the low one
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= phase_done && slope_done;
    end
  end

  always_ff @(posedge clk) begin
    u1_slope_angle <= ANGLE_BITS'(signed'(slope_angle));
    u1_phase_low <= {phase_angle, 2'b00} - ANGLE_BITS'(signed'(slope_angle)) * ANGLE_BITS'(centroid[5:0]);
    u1_shift_high <= ANGLE_BITS'((ANGLE_BITS'(signed'(slope_angle)) * ANGLE_BITS'(centroid[10:6])) << 6);
  end

  // stage U2: update and load
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      est_load <= 1'b0;
    end else begin
      est_load <= u1_valid;
    end
  end

  ulc_clock_gate u_estimate_gate (
    .clk     (clk),
    .enable  (u1_valid || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!rst_core_n) begin
      est_phi <= '0;
      est_slope <= '0;
    end else begin
      est_phi <= est_phi + u1_phase_low - u1_shift_high;
      est_slope <= est_slope + u1_slope_angle;
    end
  end

  // pending from the last end marker until the cycle after the load
  // The derotator takes the new values one cycle after est_load, so pending
  // stays high through the load cycle.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      est_pending <= 1'b0;
      angle_busy <= 1'b0;
    end else begin
      if (e0_valid && conclude && complete && !resync) begin
        est_pending <= 1'b1;
      end else if (est_load) begin
        est_pending <= 1'b0;
      end else if (resync && !angle_busy) begin
        est_pending <= 1'b0;
      end
      if (angle_start) begin
        angle_busy <= 1'b1;
      end else if (est_load) begin
        angle_busy <= 1'b0;
      end
    end
  end

  // count the cycles since the FIFO read of the last word of a frame with samples
  // The splitter takes that word one cycle after the read, so the count
  // starts at 2. It is held from the symbol's last end marker to the load,
  // so that a frame read in between does not restart it.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      latency_count <= '0;
      est_latency <= '0;
      est_latency_valid <= 1'b0;
    end else begin
      if (body_read && !est_pending) begin
        latency_count <= 8'd2;
      end else if (latency_count != 8'hff) begin
        latency_count <= latency_count + 8'd1;
      end
      est_latency_valid <= u1_valid;
      if (u1_valid) begin
        est_latency <= latency_count;
      end
    end
  end

  // events
  // A resync that drops an open DMRS symbol, or an estimate that has not
  // reached the angle units yet, counts that symbol as skipped.
  assign ev_estimate = est_load;
  assign resync_drop = resync && ((symbol_valid && symbol_counting && symbol_open) || (est_pending && !angle_busy));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ev_estimate_skipped <= 1'b0;
    end else begin
      ev_estimate_skipped <= skip_incomplete || (conclude && !complete) || resync_drop;
    end
  end

endmodule
