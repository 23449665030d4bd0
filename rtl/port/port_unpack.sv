// U-plane unpacker
module port_unpack (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [8:0]  width,

  // FIFO read side
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic        rd_last,
  input  logic        rd_error,
  input  logic [1:0]  rd_bytes,
  input  logic        rd_cut,
  input  logic        rd_drop,

  // last word of a frame with samples
  output logic        body_read,

  // message in the body, for the aligner's read credit
  output logic        message_body,
  output logic [12:0] message_pos,
  output logic [3:0]  message_nprb,
  output logic        message_start,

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

  // events
  output logic        ev_frame_ok,
  output logic        ev_frame_dropped,
  output logic        ev_frame_errored,
  output logic        ev_header_error
);

  typedef enum logic [2:0] {
    PARSE_HEAD   = 3'd0,
    PARSE_CHECK  = 3'd1,
    PARSE_HEADER = 3'd2,
    PARSE_BODY   = 3'd3,
    PARSE_SKIP   = 3'd4
  } parse_state_t;

  parse_state_t state;

  logic        hw_valid;
  logic        hw_ready;
  logic [31:0] hw_data;
  logic [6:0]  hw_index;
  logic        hw_has_data;
  logic        hw_end;
  logic        hw_error;
  logic        hw_cut;
  logic        hw_flush;
  logic        hw_drop;
  logic        hw_take;

  logic        vlan_tagged;
  logic        header_last;
  logic        check_start;
  logic        result_valid;
  logic        result_ok;
  logic        field_ant;
  logic [11:0] field_k0;
  logic [12:0] field_pos0;
  logic [3:0]  field_sym;
  logic [4:0]  field_ns;
  logic [7:0]  field_slot;
  logic [8:0]  field_prb0;
  logic [3:0]  field_nprb;

  logic        item_valid;
  logic        item_ready;
  logic        item_free;
  logic        item_header;
  logic        item_data;
  logic        item_end;
  logic        item_ok;
  logic [31:0] item_hw;
  logic [2:0]  item_part;
  logic [2:0]  part;

  logic        dropped;
  logic        counted;
  logic        end_only;
  logic        push_body;
  logic        push_header;
  logic        finish;
  logic        frame_cut;
  logic        frame_errored;
  logic        frame_bad;

  port_unpack_split u_split (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_error      (rd_error),
    .rd_bytes      (rd_bytes),
    .rd_cut        (rd_cut),
    .hw_valid      (hw_valid),
    .hw_ready      (hw_ready),
    .hw_data       (hw_data),
    .hw_index      (hw_index),
    .hw_has_data   (hw_has_data),
    .hw_end        (hw_end),
    .hw_error      (hw_error),
    .hw_cut        (hw_cut),
    .hw_flush      (hw_flush),
    .hw_drop       (hw_drop)
  );

  port_unpack_header u_header (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .width            (width),
    .capture          (hw_take && (state == PARSE_HEAD) && hw_has_data),
    .index            (hw_index),
    .data             (hw_data),
    .start            (check_start),
    .vlan_tagged      (vlan_tagged),
    .result_valid     (result_valid),
    .result_ok        (result_ok),
    .field_ant        (field_ant),
    .field_k0         (field_k0),
    .field_pos0       (field_pos0),
    .field_sym        (field_sym),
    .field_ns         (field_ns),
    .field_slot       (field_slot),
    .field_prb0       (field_prb0),
    .field_nprb       (field_nprb)
  );

  port_unpack_emit u_emit (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .item_valid  (item_valid),
    .item_ready  (item_ready),
    .item_header (item_header),
    .item_data   (item_data),
    .item_end    (item_end),
    .item_ok     (item_ok),
    .item_hw     (item_hw),
    .item_part   (item_part),
    .field_ant   (field_ant),
    .field_k0    (field_k0),
    .field_pos0  (field_pos0),
    .field_sym   (field_sym),
    .field_ns    (field_ns),
    .field_slot  (field_slot),
    .field_prb0  (field_prb0),
    .field_nprb  (field_nprb),
    .a_valid     (a_valid),
    .a_ready     (a_ready),
    .a_end       (a_end),
    .a_ok        (a_ok),
    .a_first     (a_first),
    .a_i         (a_i),
    .a_q         (a_q),
    .a_ant       (a_ant),
    .a_k         (a_k),
    .a_pos       (a_pos),
    .a_sym       (a_sym),
    .a_ns        (a_ns),
    .a_slot      (a_slot),
    .a_prb0      (a_prb0),
    .a_nprb      (a_nprb),
    .message_start (message_start)
  );

  // Flag the last word of a frame in its body
  // It enters the splitter in the cycle after its FIFO read, which the
  // estimator counts the estimate latency from. A word that a flush put in
  // place of the rest of a frame was never read.
  assign body_read = rd_valid & rd_ready & rd_last & ~rd_cut & (state == PARSE_BODY);

  // Give the aligner the message whose words are read
  // The fields are the message's own from its header check on, and no
  // word of its body is read before the state reaches PARSE_HEADER.
  assign message_body = (state == PARSE_HEADER) | (state == PARSE_BODY);
  assign message_pos = field_pos0;
  assign message_nprb = field_nprb;

  // Accept half-words by state
  assign item_free = ~item_valid | item_ready;

  always_comb begin
    case (state)
      PARSE_HEAD: hw_ready = 1'b1;
      PARSE_SKIP: hw_ready = 1'b1;
      PARSE_BODY: hw_ready = item_free;
      default: hw_ready = 1'b0;
    endcase
  end

  assign hw_take = hw_valid & hw_ready;

  // Find the end of the header
  assign header_last = (hw_index == (vlan_tagged ? 7'd8 : 7'd7));
  assign check_start = hw_take & (state == PARSE_HEAD) & ~hw_end & header_last;

  // Find a frame ended by a flush
  // Length and exponents were checked on the receive side, so a frame
  // that reaches the body can only end early through a FIFO flush.
  assign end_only = hw_end & ~hw_has_data;
  assign push_body = hw_take & (state == PARSE_BODY);
  assign push_header = (state == PARSE_HEADER) & item_free;

  // Classify the frame at its end
  // A frame cut at the receive side is counted there as dropped. A failed
  // check outranks tuser, and a flush outranks both.
  assign finish = hw_take & hw_end & (state != PARSE_CHECK) & (state != PARSE_HEADER);
  assign frame_cut = hw_cut;
  assign frame_bad = ~hw_flush & ((state == PARSE_HEAD) | dropped);
  assign frame_errored = hw_flush | (hw_error & ~frame_bad);

  // Step the parser
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= PARSE_HEAD;
      dropped <= 1'b0;
      counted <= 1'b0;
      part <= 3'd0;
    end else begin
      case (state)
        PARSE_HEAD: begin
          dropped <= 1'b0;
          counted <= 1'b0;
          if (hw_take && hw_drop) begin
            state <= PARSE_SKIP;
            dropped <= 1'b1;
          end else if (check_start) begin
            state <= PARSE_CHECK;
          end
        end
        PARSE_CHECK: begin
          if (result_valid) begin
            state <= result_ok ? PARSE_HEADER : PARSE_SKIP;
            counted <= ~result_ok;
          end
        end
        PARSE_HEADER: begin
          part <= 3'd0;
          if (push_header) begin
            state <= PARSE_BODY;
          end
        end
        PARSE_BODY: begin
          if (push_body) begin
            if (hw_end) begin
              state <= PARSE_HEAD;
            end
            if (hw_has_data) begin
              part <= (part == 3'd6) ? 3'd0 : part + 3'd1;
            end
          end
        end
        default: begin
          if (hw_take && hw_end) begin
            state <= PARSE_HEAD;
          end
        end
      endcase
    end
  end

  // Load the item for the emitter
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      item_valid <= 1'b0;
    end else if (item_free) begin
      item_valid <= push_header | push_body;
    end
  end

  always_ff @(posedge clk_core) begin
    if (item_free) begin
      item_header <= push_header;
      item_data <= push_body & hw_has_data;
      item_end <= push_body & hw_end;
      item_ok <= ~end_only & ~hw_error;
      item_hw <= hw_data;
      item_part <= part;
    end
  end

  // Count the frame
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ev_frame_ok <= 1'b0;
      ev_frame_errored <= 1'b0;
      ev_header_error <= 1'b0;
      ev_frame_dropped <= 1'b0;
    end else begin
      ev_frame_ok <= finish & ~counted & ~frame_cut & ~frame_errored & ~frame_bad;
      ev_frame_errored <= finish & ~counted & ~frame_cut & frame_errored;
      ev_header_error <= (finish & ~counted & ~frame_cut & frame_bad)
                       | ((state == PARSE_CHECK) & result_valid & ~result_ok);
      ev_frame_dropped <= rd_drop;
    end
  end

endmodule
