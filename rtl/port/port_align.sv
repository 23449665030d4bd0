// Sample aligner

module port_align
  import ulc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // read issue, from the input register
  input  logic [1:0]            rd_cmd,
  input  logic                  rd_group,
  input  logic [POS_BITS-1:0]   rd_pos,

  // stream B
  input  logic                  b_valid,
  output logic                  b_ready,
  input  logic                  b_end,
  input  logic                  b_first,
  input  logic [15:0]           b_i,
  input  logic [15:0]           b_q,
  input  logic                  b_ant,
  input  logic [POS_BITS-1:0]   b_pos,
  input  logic [3:0]            b_sym,
  input  logic [7:0]            b_slot,
  input  logic [8:0]            b_prb0,

  // message read from the FIFO
  input  logic                  message_body,
  input  logic [POS_BITS-1:0]   message_pos,
  input  logic [3:0]            message_nprb,
  input  logic                  message_start,
  output logic                  read_credit,
  output logic                  starts_taken,

  // frames received before a resynchronization
  output logic                  stale_mark,
  input  logic                  stale_frames,

  // resynchronization
  output logic [WIDTH_BITS-1:0] width,
  output logic                  resync,

  // samples to the combiner
  output logic                  read_valid,
  output logic                  read_group,
  output logic [31:0]           x0,
  output logic [31:0]           x1,

  // write status
  output logic [POS_BITS-1:0]   st_wpos,
  output logic                  st_valid,
  output logic                  st_seen,
  output logic [7:0]            st_slot,

  // events
  output logic                  ev_late,
  output logic [1:0]            ev_gap
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t              state;
  logic [POS_BITS-1:0] read_position;
  logic [POS_BITS-1:0] expected [2];
  logic                dropping;
  logic                seen;
  logic                purge;

  logic                head_valid;
  logic                head_end;
  logic                head_first;
  logic                head_slot_start;
  logic [31:0]         head_data;
  logic                head_ant;
  logic [POS_BITS-1:0] head_pos;
  logic [7:0]          head_slot;
  logic                pop;

  logic                command_read;
  logic                command_start;
  logic                command_resync;

  logic [POS_BITS-1:0] lead [2];
  logic                behind [2];
  logic                window_open [2];
  logic [POS_BITS-1:0] head_expected;
  logic [POS_BITS-1:0] head_distance;
  logic [POS_BITS-1:0] head_read_distance;
  logic                head_behind;
  logic                head_behind_read;
  logic                head_equal;
  logic                head_late;
  logic                head_sample;
  logic                head_write;
  logic                head_ahead;

  logic                skip [2];
  logic [POS_BITS-1:0] skip_to [2];
  logic                skip_active [2];
  logic                skip_near [2];
  logic                fill [2];
  logic                jump [2];
  logic                head_here [2];
  logic                moving [2];
  logic                moved [2];

  logic                infer_valid;
  logic                infer_ant;
  logic [POS_BITS-1:0] infer_pos;
  logic [POS_BITS-1:0] infer_lead;
  logic                infer_ok;
  logic                infer_ant_q;
  logic [POS_BITS-1:0] infer_pos_q;

  logic                gap_add [2];
  logic [POS_BITS-1:0] gap_size [2];
  logic [POS_BITS-1:0] gap_left [2];
  logic                gap_drain [2];

  logic                item_valid [2];
  logic                item_ready [2];
  logic                item_taken [2];
  logic [31:0]         item_data [2];
  logic [63:0]         read_data [2];
  logic                read_empty [2];
  logic                take_high [2];
  logic                take_low [2];
  logic [POS_BITS-1:0] held [2];
  logic [POS_BITS-1:0] held_gap;

  logic [POS_BITS-1:0] message_lead;
  logic [1:0]          starts_in_flight;

  // decode the read issue command
  assign command_read = (rd_cmd == RD_READ);
  assign command_start = (rd_cmd == RD_START);
  assign command_resync = (rd_cmd == RD_RESYNC);

  port_align_input u_input (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .b_valid         (b_valid),
    .b_ready         (b_ready),
    .b_end           (b_end),
    .b_first         (b_first),
    .b_i             (b_i),
    .b_q             (b_q),
    .b_ant           (b_ant),
    .b_pos           (b_pos),
    .b_sym           (b_sym),
    .b_slot          (b_slot),
    .b_prb0          (b_prb0),
    .head_valid      (head_valid),
    .head_end        (head_end),
    .head_first      (head_first),
    .head_slot_start (head_slot_start),
    .head_data       (head_data),
    .head_ant        (head_ant),
    .head_pos        (head_pos),
    .head_slot       (head_slot),
    .pop             (pop)
  );

  // compare each antenna with the read position
  for (genvar a = 0; a < 2; a++) begin : g_window
    assign lead[a] = expected[a] - read_position;
    assign behind[a] = lead[a][POS_BITS-1];
    assign window_open[a] = (lead[a][POS_BITS-1:9] == '0);
  end

  // classify the head beat against its antenna
  assign head_expected = expected[head_ant];
  assign head_distance = head_pos - head_expected;
  assign head_read_distance = head_pos - read_position;
  assign head_behind = head_distance[POS_BITS-1];
  assign head_behind_read = head_read_distance[POS_BITS-1];
  assign head_equal = (head_distance == '0);
  assign head_late = head_first & (head_behind | head_behind_read);
  // A sample that the read has passed is dropped at once. Waiting for its
  // antenna to be pulled up to the read would hold stream B for a cycle.
  assign head_sample = (state == RUN) & ~purge & head_valid & ~head_end & (head_first | ~dropping) & ~head_late & ~head_behind_read;
  assign head_write = head_sample & head_equal;
  assign head_ahead = head_sample & ~head_equal & ~head_behind;

  // pass over a gap up to skip_to
  // The antenna jumps to the word that holds skip_to and writes a zero only
  // into the odd half of the word where the gap starts and the even half of
  // the word where it ends. The words in between are never written, so the
  // read finds them unmarked and returns zeros.
  for (genvar a = 0; a < 2; a++) begin : g_skip
    assign head_here[a] = head_sample & (head_ant == a);
    assign skip_active[a] = skip[a] & (expected[a] != skip_to[a]);
    assign skip_near[a] = (expected[a][POS_BITS-1:1] == skip_to[a][POS_BITS-1:1]);
    assign fill[a] = skip_active[a] & (expected[a][0] | skip_near[a]);
    assign jump[a] = skip_active[a] & ~expected[a][0] & ~skip_near[a] & ~behind[a] & ~(head_write & (head_ant == a));
  end

  // write the head beat's sample, or a zero at an end of a gap
  for (genvar a = 0; a < 2; a++) begin : g_item
    assign item_valid[a] = ((head_write & (head_ant == a)) | fill[a]) & window_open[a];
    assign item_taken[a] = item_valid[a] & item_ready[a];
    assign item_data[a] = (head_write & (head_ant == a)) ? head_data : 32'd0;
  end

  // consume the head beat
  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      if (purge) begin
        pop = 1'b1;
      end
      else begin
        case (state)
          RUN: begin
            if (head_write) begin
              pop = item_taken[head_ant];
            end
            else begin
              pop = ~head_ahead;
            end
          end
          WAIT: begin
            pop = ~head_slot_start;
          end
          default: begin
            pop = 1'b1;
          end
        endcase
      end
    end
  end

  // count message starts on their way from the unpacker to the head
  // The FIFO reads the last word of a frame only when none is left, so a
  // gap, the slot start wait or the derotator's hold of a message's first
  // sample never holds back the symbol's last end marker. A frame that a
  // flush cuts ends without a last word, so a second start can follow its
  // own, which is why the count has two bits.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      starts_in_flight <= '0;
    end
    else begin
      starts_in_flight <= starts_in_flight + 2'(message_start) - 2'(pop & head_first);
    end
  end

  assign starts_taken = (starts_in_flight == '0);

  // let the FIFO read a frame's last word once its message ends inside the window
  // The lead of its last position over the read position is formed in one
  // sum. The credit is high outside the running state, while the unpacker
  // holds no message body, and for a message behind the read position,
  // which is dropped as late.
  assign message_lead = message_pos + POS_BITS'({message_nprb, 3'd0}) + POS_BITS'({message_nprb, 2'd0}) + ~read_position;

  always_ff @(posedge clk) begin
    read_credit <= (state != RUN) | ~message_body | message_lead[POS_BITS-1] | (message_lead[POS_BITS-2:9] == '0);
  end

  // drop the frames held at a resync
  // The FIFO marks the frames complete at the resync and reports them until
  // the last of them has left it, by which time its message has left the head.
  assign stale_mark = command_resync;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      purge <= 1'b0;
    end
    else begin
      purge <= command_resync | (purge & stale_frames);
    end
  end

  // track the state and the message being dropped
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= IDLE;
      seen <= 1'b0;
      dropping <= 1'b0;
    end
    else begin
      if (command_resync) begin
        state <= WAIT;
        seen <= 1'b0;
      end
      else if (command_start) begin
        state <= RUN;
      end
      else if (state == WAIT && !purge && head_valid && head_slot_start) begin
        seen <= 1'b1;
      end

      if (pop) begin
        if (head_end) begin
          dropping <= 1'b0;
        end
        else if (purge || state != RUN || head_late) begin
          dropping <= 1'b1;
        end
        else if (head_first) begin
          dropping <= 1'b0;
        end
      end
    end
  end

  // latch the width at resync
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      width <= WIDTH_BITS'(MAX_PRB);
      resync <= 1'b0;
    end
    else begin
      resync <= command_resync;
      if (command_resync) begin
        width <= rd_pos[WIDTH_BITS-1:0];
      end
    end
  end

  // advance the read position
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_position <= '0;
    end
    else if (command_start) begin
      read_position <= rd_pos;
    end
    else if (command_read) begin
      read_position <= rd_pos + 13'd1;
    end
  end

  // pull an antenna up to the read position when the top reads past it
  for (genvar a = 0; a < 2; a++) begin : g_expected
    assign moving[a] = command_resync | command_start | behind[a] | item_taken[a] | jump[a];

    always_ff @(posedge clk) begin
      if (!rst_core_n || command_resync) begin
        expected[a] <= '0;
      end
      else if (command_start) begin
        expected[a] <= rd_pos;
      end
      else if (behind[a]) begin
        expected[a] <= read_position;
      end
      else if (item_taken[a]) begin
        expected[a] <= expected[a] + 13'd1;
      end
      else if (jump[a]) begin
        expected[a] <= {skip_to[a][POS_BITS-1:1], 1'b0};
      end
    end

    always_ff @(posedge clk) begin
      moved[a] <= moving[a];
    end
  end

  // infer the other antenna's gap from a message start
  // An antenna runs at most 96 positions ahead of the other, so a message
  // that starts at p leaves nothing of the other antenna to come below
  // p - 96. Without this the read would wait for the other antenna at a gap
  // wider than the window, whose next message is queued behind.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      infer_valid <= 1'b0;
      infer_ok <= 1'b0;
    end
    else begin
      infer_valid <= head_sample & head_first;
      infer_ok <= infer_valid & ~infer_lead[POS_BITS-1] & (infer_lead != '0);
    end
  end

  always_ff @(posedge clk) begin
    infer_ant <= ~head_ant;
    infer_pos <= head_pos - 13'd96;
    infer_ant_q <= infer_ant;
    infer_pos_q <= infer_pos;
  end

  assign infer_lead = infer_pos - expected[infer_ant];

  // record each antenna's gap, the head beat's own position first
  // An inference is dropped if the antenna moved in the cycle of its
  // compare. A step of one in the cycle that takes it still leaves skip_to
  // at or above the expected position.
  for (genvar a = 0; a < 2; a++) begin : g_gap
    always_ff @(posedge clk) begin
      if (!rst_core_n || command_resync || command_start || behind[a]) begin
        skip[a] <= 1'b0;
      end
      else if (head_here[a]) begin
        skip[a] <= head_ahead;
        skip_to[a] <= head_pos;
      end
      else if (infer_ok && infer_ant_q == a && !skip[a] && !moved[a]) begin
        skip[a] <= 1'b1;
        skip_to[a] <= infer_pos_q;
      end
    end

    // count every position passed over, one a cycle for each antenna
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        gap_add[a] <= 1'b0;
        gap_left[a] <= '0;
      end
      else begin
        gap_add[a] <= jump[a] | (item_taken[a] & ~(head_write & (head_ant == a)));
        if (gap_add[a]) begin
          gap_left[a] <= gap_left[a] + gap_size[a];
        end
        else if (gap_drain[a]) begin
          gap_left[a] <= gap_left[a] - 13'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (jump[a]) begin
        gap_size[a] <= {skip_to[a][POS_BITS-1:1], 1'b0} - expected[a];
      end
      else begin
        gap_size[a] <= 13'd1;
      end
    end

    assign gap_drain[a] = ~gap_add[a] & (gap_left[a] != '0);
  end

  // write and read both antennas' buffers
  for (genvar a = 0; a < 2; a++) begin : g_buffer
    port_align_buffer u_buffer (
      .clk           (clk),
      .rst_core_n    (rst_core_n),
      .scan_en       (scan_en),
      .clear         (command_resync),
      .start         (command_start),
      .start_pos     (rd_pos),
      .read_position (read_position),
      .item_valid    (item_valid[a]),
      .item_pos      (expected[a]),
      .item_data     (item_data[a]),
      .item_ready    (item_ready[a]),
      .read_now      (command_read),
      .read_addr     (rd_pos[8:1]),
      .read_data     (read_data[a]),
      .read_empty    (read_empty[a]),
      .held          (held[a])
    );
  end

  // carry the read through the RAM stage
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= command_read;
    end
  end

  // pick the half of each word, or zeros for a word not written in this lap
  always_ff @(posedge clk) begin
    read_group <= rd_group;
  end

  for (genvar a = 0; a < 2; a++) begin : g_take
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        take_high[a] <= 1'b0;
        take_low[a] <= 1'b0;
      end
      else begin
        take_high[a] <= rd_pos[0] & ~read_empty[a];
        take_low[a] <= ~rd_pos[0] & ~read_empty[a];
      end
    end
  end

  // registered in the combiner
  assign x0 = ({32{take_high[0]}} & read_data[0][63:32]) | ({32{take_low[0]}} & read_data[0][31:0]);
  assign x1 = ({32{take_high[1]}} & read_data[1][63:32]) | ({32{take_low[1]}} & read_data[1][31:0]);

  // report the lower held position, or the slot start seen
  assign held_gap = held[1] - held[0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      st_wpos <= '0;
      st_valid <= 1'b0;
      st_seen <= 1'b0;
      st_slot <= '0;
    end
    else begin
      st_valid <= (state == RUN) & ~command_resync;
      st_seen <= (state == WAIT) & ~purge & head_valid & head_slot_start & ~seen & ~command_resync & ~command_start;
      if (state == WAIT && !purge && head_valid && head_slot_start && !seen) begin
        st_wpos <= head_pos;
        st_slot <= head_slot;
      end
      else if (state == RUN) begin
        st_wpos <= held_gap[POS_BITS-1] ? held[1] : held[0];
      end
    end
  end

  // register the events
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ev_late <= 1'b0;
      ev_gap <= 2'd0;
    end
    else begin
      ev_late <= pop & head_late & (state == RUN) & ~purge & ~head_end & (head_first | ~dropping);
      ev_gap <= {gap_drain[0] & gap_drain[1], gap_drain[0] ^ gap_drain[1]};
    end
  end

endmodule
