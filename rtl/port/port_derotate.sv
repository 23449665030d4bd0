// Sample derotator
module port_derotate
  import ulc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // stream A from the unpacker
  input  logic                  a_valid,
  output logic                  a_ready,
  input  logic                  a_end,
  input  logic                  a_ok,
  input  logic                  a_first,
  input  logic [15:0]           a_i,
  input  logic [15:0]           a_q,
  input  logic                  a_ant,
  input  logic [SC_BITS-1:0]    a_k,
  input  logic [POS_BITS-1:0]   a_pos,
  input  logic [3:0]            a_sym,
  input  logic [4:0]            a_ns,
  input  logic [7:0]            a_slot,
  input  logic [8:0]            a_prb0,
  input  logic [3:0]            a_nprb,

  // stream B to the aligner and the estimator
  output logic                  b_valid,
  input  logic                  b_ready,
  output logic                  b_end,
  output logic                  b_ok,
  output logic                  b_first,
  output logic [15:0]           b_i,
  output logic [15:0]           b_q,
  output logic                  b_ant,
  output logic [SC_BITS-1:0]    b_k,
  output logic [POS_BITS-1:0]   b_pos,
  output logic [3:0]            b_sym,
  output logic [4:0]            b_ns,
  output logic [7:0]            b_slot,
  output logic [8:0]            b_prb0,
  output logic [3:0]            b_nprb,

  // estimate
  input  logic                  est_load,
  input  logic [ANGLE_BITS-1:0] est_phi,
  input  logic [ANGLE_BITS-1:0] est_slope,
  input  logic                  est_pending,

  // configuration
  input  logic [13:0]           cfg_dmrs_mask,
  input  logic                  cfg_est_enable
);

  // header fields that ride along with each sample
  typedef struct packed {
    logic                 last;
    logic                 ok;
    logic                 first;
    logic                 ant;
    logic [SC_BITS-1:0]   k;
    logic [POS_BITS-1:0]  pos;
    logic [3:0]           sym;
    logic [4:0]           ns;
    logic [7:0]           slot;
    logic [8:0]           prb0;
    logic [3:0]           nprb;
  } header_t;

  localparam int STAGES = 6;

  // input buffer
  logic        head_valid;
  logic        spare_valid;
  header_t     head_header;
  header_t     spare_header;
  logic [15:0] head_i;
  logic [15:0] head_q;
  logic [15:0] spare_i;
  logic [15:0] spare_q;
  header_t     in_header;
  logic        push;
  logic        pop;
  logic        run;
  logic        hold;
  logic        head_load;
  logic        spare_load;
  logic        head_clk;
  logic        spare_clk;
  logic        pipe_clk;
  logic        estimate_clk;

  // pipeline
  logic [STAGES:1]     stage_valid;
  header_t             stage_header [STAGES];
  logic [15:0]         s1_i;
  logic [15:0]         s1_q;
  logic [15:0]         s2_i;
  logic [15:0]         s2_q;
  logic [ANGLE_BITS-1:0] s1_phase_low;
  logic [ANGLE_BITS-1:0] s1_phase_high;
  logic [9:0]          s2_index;
  logic [14:0]         table_sin;
  logic [14:0]         table_cos;
  logic [14:0]         s3_cos_magnitude;
  logic [14:0]         s3_sin_magnitude;
  logic signed [16:0]  s3_real_cos;
  logic signed [16:0]  s3_imag_sin;
  logic signed [16:0]  s3_imag_cos;
  logic signed [16:0]  s3_real_sin;
  logic signed [24:0]  s4_real_cos_low;
  logic signed [23:0]  s4_real_cos_high;
  logic signed [24:0]  s4_imag_sin_low;
  logic signed [23:0]  s4_imag_sin_high;
  logic signed [24:0]  s4_imag_cos_low;
  logic signed [23:0]  s4_imag_cos_high;
  logic signed [24:0]  s4_real_sin_low;
  logic signed [23:0]  s4_real_sin_high;
  logic signed [33:0]  s5_real_sum;
  logic signed [33:0]  s5_imag_sum;
  logic [15:0]         s6_i;
  logic [15:0]         s6_q;

  // estimate in use
  logic [ANGLE_BITS-1:0] phase;
  logic [ANGLE_BITS-1:0] slope;

  // symbol tracking for the estimate stall
  logic        last_valid;
  logic [7:0]  last_slot;
  logic [3:0]  last_sym;
  logic        last_dmrs;
  logic        head_dmrs;
  logic [15:0] dmrs_mask;
  logic        head_new_symbol;
  logic        pipe_empty;
  logic        empty_once;
  logic        empty_twice;

  assign in_header.last = a_end;
  assign in_header.ok = a_ok;
  assign in_header.first = a_first;
  assign in_header.ant = a_ant;
  assign in_header.k = a_k;
  assign in_header.pos = a_pos;
  assign in_header.sym = a_sym;
  assign in_header.ns = a_ns;
  assign in_header.slot = a_slot;
  assign in_header.prb0 = a_prb0;
  assign in_header.nprb = a_nprb;

  // advance every stage unless the output is blocked
  assign run = !(stage_valid[STAGES] && !b_ready);
  assign push = a_valid && a_ready;
  assign pop = head_valid && run && !hold;

  // take input into a two-entry buffer so that a_ready is a flop
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      a_ready <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else if (push) begin
        head_valid <= 1'b1;
        spare_valid <= head_valid;
      end
      a_ready <= !(spare_valid && !pop) && !(head_valid && push && !pop);
    end
  end

  assign head_load = pop || (push && !head_valid);
  assign spare_load = push && (spare_valid ? pop : (head_valid && !pop));

  ulc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop && spare_valid) begin
      head_header <= spare_header;
      head_i <= spare_i;
      head_q <= spare_q;
    end else begin
      head_header <= in_header;
      head_i <= a_i;
      head_q <= a_q;
    end
  end

  ulc_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_header <= in_header;
    spare_i <= a_i;
    spare_q <= a_q;
  end

  // hold the first sample of the symbol after a DMRS symbol
  // The release waits until the pipeline has been empty for two cycles,
  // because est_pending rises in the cycle after the end marker moves on
  // stream B.
  assign dmrs_mask = {2'b00, cfg_dmrs_mask};
  assign head_dmrs = cfg_est_enable && dmrs_mask[head_header.sym];
  assign head_new_symbol = head_header.first && last_valid && last_dmrs
                           && (head_header.slot != last_slot || head_header.sym != last_sym);
  assign pipe_empty = !(|stage_valid);
  assign hold = head_new_symbol && !(empty_twice && pipe_empty && !est_pending);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      last_valid <= 1'b0;
      last_dmrs <= 1'b0;
      empty_once <= 1'b0;
      empty_twice <= 1'b0;
    end else begin
      empty_once <= pipe_empty;
      empty_twice <= empty_once && pipe_empty;
      if (pop && head_header.first) begin
        last_valid <= 1'b1;
        last_dmrs <= head_dmrs;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_header.first) begin
      last_slot <= head_header.slot;
      last_sym <= head_header.sym;
    end
  end

  // load a new estimate
  ulc_clock_gate u_estimate_gate (
    .clk     (clk),
    .enable  (est_load || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!rst_core_n) begin
      phase <= '0;
      slope <= '0;
    end else if (est_load) begin
      phase <= est_phi;
      slope <= est_slope;
    end
  end

  // move valid bits
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage_valid <= '0;
    end else if (run) begin
      stage_valid <= {stage_valid[STAGES-1:1], pop};
    end
  end

  // move headers
  ulc_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    stage_header[0] <= head_header;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_header[stage] <= stage_header[stage-1];
    end
  end

  // stage 1: slope times subcarrier in two halves
  always_ff @(posedge pipe_clk) begin
    s1_i <= head_i;
    s1_q <= head_q;
    s1_phase_low <= slope * ANGLE_BITS'(head_header.k[5:0]);
    s1_phase_high <= ANGLE_BITS'((slope * ANGLE_BITS'(head_header.k[11:6])) << 6);
  end

  // stage 2: angle index
  always_ff @(posedge pipe_clk) begin
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_index <= 10'((phase + s1_phase_low + s1_phase_high) >> 8);
  end

  // stage 3: table and quadrant signs
  // The quadrant sign is applied to the sample instead of the table value so
  // that the multipliers take a positive coefficient.
  port_derotate_table u_table (
    .index     (s2_index[7:0]),
    .sin_value (table_sin),
    .cos_value (table_cos)
  );

  always_ff @(posedge pipe_clk) begin
    s3_cos_magnitude <= s2_index[8] ? table_sin : table_cos;
    s3_sin_magnitude <= s2_index[8] ? table_cos : table_sin;
    s3_real_cos <= (s2_index[9] ^ s2_index[8]) ? -17'(signed'(s2_i)) : 17'(signed'(s2_i));
    s3_imag_cos <= (s2_index[9] ^ s2_index[8]) ? -17'(signed'(s2_q)) : 17'(signed'(s2_q));
    s3_imag_sin <= s2_index[9] ? -17'(signed'(s2_q)) : 17'(signed'(s2_q));
    s3_real_sin <= s2_index[9] ? 17'(signed'(s2_i)) : -17'(signed'(s2_i));
  end

  // stage 4: partial products on coefficient bytes
  always_ff @(posedge pipe_clk) begin
    s4_real_cos_low <= s3_real_cos * signed'({1'b0, s3_cos_magnitude[7:0]});
    s4_real_cos_high <= s3_real_cos * signed'({1'b0, s3_cos_magnitude[14:8]});
    s4_imag_sin_low <= s3_imag_sin * signed'({1'b0, s3_sin_magnitude[7:0]});
    s4_imag_sin_high <= s3_imag_sin * signed'({1'b0, s3_sin_magnitude[14:8]});
    s4_imag_cos_low <= s3_imag_cos * signed'({1'b0, s3_cos_magnitude[7:0]});
    s4_imag_cos_high <= s3_imag_cos * signed'({1'b0, s3_cos_magnitude[14:8]});
    s4_real_sin_low <= s3_real_sin * signed'({1'b0, s3_sin_magnitude[7:0]});
    s4_real_sin_high <= s3_real_sin * signed'({1'b0, s3_sin_magnitude[14:8]});
  end

  // stage 5: sums with the rounding constant
  always_ff @(posedge pipe_clk) begin
    s5_real_sum <= (34'(s4_real_cos_high) <<< 8) + 34'(s4_real_cos_low)
                 + (34'(s4_imag_sin_high) <<< 8) + 34'(s4_imag_sin_low)
                 + 34'sd16384;
    s5_imag_sum <= (34'(s4_imag_cos_high) <<< 8) + 34'(s4_imag_cos_low)
                 + (34'(s4_real_sin_high) <<< 8) + 34'(s4_real_sin_low)
                 + 34'sd16384;
  end

  // stage 6: shift and saturate
  function automatic logic [15:0] saturate(input logic signed [33:0] sum);
    logic signed [18:0] shifted;
    shifted = 19'(sum >>> 15);
    if (shifted > 19'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -19'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge pipe_clk) begin
    s6_i <= saturate(s5_real_sum);
    s6_q <= saturate(s5_imag_sum);
  end

  // stream B
  assign b_valid = stage_valid[STAGES];
  assign b_end = stage_header[STAGES-1].last;
  assign b_ok = stage_header[STAGES-1].ok;
  assign b_first = stage_header[STAGES-1].first;
  assign b_i = s6_i;
  assign b_q = s6_q;
  assign b_ant = stage_header[STAGES-1].ant;
  assign b_k = stage_header[STAGES-1].k;
  assign b_pos = stage_header[STAGES-1].pos;
  assign b_sym = stage_header[STAGES-1].sym;
  assign b_ns = stage_header[STAGES-1].ns;
  assign b_slot = stage_header[STAGES-1].slot;
  assign b_prb0 = stage_header[STAGES-1].prb0;
  assign b_nprb = stage_header[STAGES-1].nprb;

endmodule
