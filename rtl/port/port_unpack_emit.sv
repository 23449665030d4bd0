// Sample extraction and stream A output
module port_unpack_emit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // items from the parser
  input  logic        item_valid,
  output logic        item_ready,
  input  logic        item_header,
  input  logic        item_data,
  input  logic        item_end,
  input  logic        item_ok,
  input  logic [31:0] item_hw,
  input  logic [2:0]  item_part,

  // message fields, held from the header item on
  input  logic        field_ant,
  input  logic [11:0] field_k0,
  input  logic [12:0] field_pos0,
  input  logic [3:0]  field_sym,
  input  logic [4:0]  field_ns,
  input  logic [7:0]  field_slot,
  input  logic [8:0]  field_prb0,
  input  logic [3:0]  field_nprb,

  // stream A
  output logic        a_valid,
  input  logic        a_ready,
  output logic        a_end,
  output logic        a_ok,
  output logic        a_first,
  output logic [15:0] a_i,
  output logic [15:0] a_q,
  output logic        a_ant,
  output logic [11:0] a_k,
  output logic [12:0] a_pos,
  output logic [3:0]  a_sym,
  output logic [4:0]  a_ns,
  output logic [7:0]  a_slot,
  output logic [8:0]  a_prb0,
  output logic [3:0]  a_nprb,

  // first sample of a message leaves
  output logic        message_start
);

  logic [15:0] previous_hw;
  logic [47:0] window;
  logic [17:0] first_sample;
  logic [17:0] second_sample;
  logic [1:0]  sample_count;
  logic [2:0]  exponent;
  logic [2:0]  item_exponent;

  logic        pair_valid;
  logic        pair_header;
  logic        pair_end;
  logic        pair_ok;
  logic [1:0]  pair_count;
  logic [17:0] pair_first;
  logic [17:0] pair_second;
  logic [2:0]  pair_exponent;
  logic [1:0]  step;
  logic [1:0]  step_total;
  logic        pair_done;
  logic        take_item;

  logic        advance;
  logic        drained;
  logic        load_fields;
  logic        emit_sample;
  logic        end_step;
  logic        emit_end;
  logic        sent;
  logic        first_pending;
  logic [11:0] next_k;
  logic [12:0] next_pos;
  logic        fields_clk;

  logic        beat_valid;
  logic        beat_end;
  logic        beat_ok;
  logic        beat_first;
  logic [8:0]  beat_i;
  logic [8:0]  beat_q;
  logic [2:0]  beat_exponent;
  logic [11:0] beat_k;
  logic [12:0] beat_pos;

  logic        scaled_valid;
  logic        scaled_end;
  logic        scaled_ok;
  logic        scaled_first;
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;
  logic [11:0] scaled_k;
  logic [12:0] scaled_pos;

  logic        skid_valid;
  logic        skid_end;
  logic        skid_ok;
  logic        skid_first;
  logic [15:0] skid_i;
  logic [15:0] skid_q;
  logic [11:0] skid_k;
  logic [12:0] skid_pos;
  logic        output_free;
  logic        to_output;
  logic        to_skid;

  // Pick the samples that this half-word completes
  assign window = {previous_hw, item_hw};
  assign item_exponent = (item_part == 3'd0) ? item_hw[26:24] : exponent;

  always_comb begin
    first_sample = window[35:18];
    second_sample = window[17:0];
    sample_count = 2'd2;
    case (item_part)
      3'd0: begin
        first_sample = window[23:6];
        sample_count = 2'd1;
      end
      3'd1: begin
        first_sample = window[37:20];
        second_sample = window[19:2];
      end
      3'd2: begin
        first_sample = window[33:16];
        sample_count = 2'd1;
      end
      3'd3: begin
        first_sample = window[47:30];
        second_sample = window[29:12];
      end
      3'd4: begin
        first_sample = window[43:26];
        second_sample = window[25:8];
      end
      3'd5: begin
        first_sample = window[39:22];
        second_sample = window[21:4];
      end
      default: begin
        first_sample = window[35:18];
        second_sample = window[17:0];
      end
    endcase
  end

  // Step through the held item
  assign advance = ~skid_valid;
  assign drained = ~beat_valid & ~scaled_valid & ~a_valid & ~skid_valid;
  assign step_total = pair_count + {1'b0, pair_end};
  assign load_fields = pair_valid & pair_header & drained;
  assign emit_sample = pair_valid & ~pair_header & advance & (step < pair_count);
  assign end_step = pair_valid & ~pair_header & advance & (step >= pair_count);
  assign emit_end = end_step & sent;
  assign message_start = emit_sample & first_pending;
  assign pair_done = load_fields | (pair_valid & ~pair_header & advance & (step + 2'd1 >= step_total));
  assign item_ready = ~pair_valid | pair_done;
  assign take_item = item_valid & item_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      step <= 2'd0;
    end else begin
      if (item_ready) begin
        pair_valid <= item_valid;
      end
      if (pair_done) begin
        step <= 2'd0;
      end else if (emit_sample | end_step) begin
        step <= step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_item) begin
      pair_header <= item_header;
      pair_end <= item_end;
      pair_ok <= item_ok;
      pair_count <= item_data ? sample_count : 2'd0;
      pair_first <= first_sample;
      pair_second <= second_sample;
      pair_exponent <= item_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (take_item && item_data) begin
      previous_hw <= item_hw[15:0];
      exponent <= item_exponent;
    end
  end

  // Count samples of the message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      first_pending <= 1'b0;
    end else if (load_fields) begin
      sent <= 1'b0;
      first_pending <= 1'b1;
    end else if (emit_sample) begin
      sent <= 1'b1;
      first_pending <= 1'b0;
    end else if (end_step) begin
      sent <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_fields) begin
      next_k <= field_k0;
      next_pos <= field_pos0;
    end else if (emit_sample) begin
      next_k <= next_k + 12'd1;
      next_pos <= next_pos + 13'd1;
    end
  end

  // Hold the message fields
  ulc_clock_gate u_gate_fields (
    .clk     (clk),
    .enable  (load_fields),
    .scan_en (scan_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    a_ant <= field_ant;
    a_sym <= field_sym;
    a_ns <= field_ns;
    a_slot <= field_slot;
    a_prb0 <= field_prb0;
    a_nprb <= field_nprb;
  end

  // Form the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= emit_sample | emit_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_end <= end_step;
      beat_ok <= pair_ok;
      beat_first <= first_pending;
      beat_i <= (step == 2'd0) ? pair_first[17:9] : pair_second[17:9];
      beat_q <= (step == 2'd0) ? pair_first[8:0] : pair_second[8:0];
      beat_exponent <= pair_exponent;
      beat_k <= next_k;
      beat_pos <= next_pos;
    end
  end

  // Scale by the exponent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (advance) begin
      scaled_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      scaled_end <= beat_end;
      scaled_ok <= beat_ok;
      scaled_first <= beat_first & ~beat_end;
      scaled_i <= {{7{beat_i[8]}}, beat_i} << beat_exponent;
      scaled_q <= {{7{beat_q[8]}}, beat_q} << beat_exponent;
      scaled_k <= beat_k;
      scaled_pos <= beat_pos;
    end
  end

  // Drive the output with a skid register
  // The skid register takes the beat that arrives while the output is
  // held, so that the pipeline above advances on a registered condition.
  assign output_free = ~a_valid | a_ready;
  assign to_output = output_free & (skid_valid | (advance & scaled_valid));
  assign to_skid = advance & scaled_valid & ~output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        a_valid <= skid_valid | (advance & scaled_valid);
      end
      if (to_skid) begin
        skid_valid <= 1'b1;
      end else if (output_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid_end <= scaled_end;
      skid_ok <= scaled_ok;
      skid_first <= scaled_first;
      skid_i <= scaled_i;
      skid_q <= scaled_q;
      skid_k <= scaled_k;
      skid_pos <= scaled_pos;
    end
  end

  always_ff @(posedge clk) begin
    if (to_output) begin
      a_end <= skid_valid ? skid_end : scaled_end;
      a_ok <= skid_valid ? skid_ok : scaled_ok;
      a_first <= skid_valid ? skid_first : scaled_first;
      a_i <= skid_valid ? skid_i : scaled_i;
      a_q <= skid_valid ? skid_q : scaled_q;
      a_k <= skid_valid ? skid_k : scaled_k;
      a_pos <= skid_valid ? skid_pos : scaled_pos;
    end
  end

endmodule
