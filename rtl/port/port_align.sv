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
  logic                head_next;
  logic                head_late;
  logic                head_sample;
  logic                head_write;
  logic                head_ahead;

  logic                head_here [2];
  logic                head_own [2];
  logic                gap_seen;
  logic                gap_here [2];
  logic                gap_inferred [2];
  logic                gap_go [2];
  logic [POS_BITS-1:0] gap_to [2];
  logic                mark_ready [2];
  logic                fill [2];
  logic                jump [2];
  logic                zero_write [2];
  logic                zero_taken;
  logic [31:0]         item_data;
  logic [POS_BITS-1:0] expected_step [2];
  logic [POS_BITS-1:0] expected_idle [2];

  logic                infer_pending;
  logic                infer_ant;
  logic                head_low;
  logic [5:0]          head_block;
  logic [5:0]          infer_block;
  logic [5:0]          infer_lead;
  logic                infer_ahead;

  logic                item_valid [2];
  logic                item_ready [2];
  logic                item_taken [2];
  logic [63:0]         read_data [2];
  logic                gap_hit [2];
  logic                read_odd;
  logic                blank [2];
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
  assign head_next = (head_distance == POS_BITS'(1));
  assign head_late = head_first & (head_behind | head_behind_read);
  // A sample that the read has passed is dropped at once. Waiting for its
  // antenna to be pulled up to the read would hold stream B for a cycle.
  assign head_sample = (state == RUN) & ~purge & head_valid & ~head_end & (head_first | ~dropping) & ~head_late & ~head_behind_read;
  assign head_write = head_sample & head_equal;
  assign head_ahead = head_sample & ~head_equal & ~head_behind;

  // note a head beat above its antenna's next position
  // The head waits there, so the jump a cycle later takes its position as
  // the target and leaves the subtract of the compare out of its path. A
  // pull-up in the cycle of the compare could put the target below the
  // expected position, so the flag is not set then. A zero written just
  // below the head beat closes the gap and clears the flag, so the flag
  // always means that the head beat lies above its antenna.
  always_ff @(posedge clk) begin
    if (!rst_core_n || command_resync || command_start) begin
      gap_seen <= 1'b0;
    end
    else begin
      gap_seen <= head_ahead & ~behind[head_ant] & ~jump[head_ant] & ~(item_taken[head_ant] & head_next);
    end
  end

  // jump over a gap, the head beat's own antenna first
  // A gap that starts on an odd position first completes the staged word
  // with the head beat's sample. That position lies in the gap range, so it
  // reads as zero like the rest of the gap.
  //
  // A gap that the range cannot take is written as zeros, one position a
  // cycle, up to the head beat. Waiting for the read to pass the range can
  // deadlock, because the read may need the other antenna, whose next
  // message is queued behind this head. No zero is written in a read cycle,
  // to keep the GAP_POSITIONS step at two. An inferred gap holds back no
  // message, so it still waits for the range.
  for (genvar a = 0; a < 2; a++) begin : g_skip
    assign head_here[a] = head_sample & (head_ant == a);
    assign head_own[a] = head_write & (head_ant == a);
    assign gap_here[a] = gap_seen & (head_ant == a);
    assign gap_inferred[a] = infer_pending & (infer_ant == a) & ~(head_valid & (head_ant == a));
    assign gap_go[a] = (gap_here[a] | gap_inferred[a]) & mark_ready[a];
    assign gap_to[a] = gap_here[a] ? head_pos : {infer_block, 7'd0};
    assign fill[a] = gap_go[a] & expected[a][0];
    assign jump[a] = gap_go[a] & window_open[a] & (~expected[a][0] | item_taken[a]);
    assign zero_write[a] = gap_here[a] & ~mark_ready[a] & ~command_read;
  end

  // write the head beat's sample, the odd half before a gap, or a zero
  // While the flag of a gap is set no sample of a message is written, so
  // the flag alone zeroes the data of both buffers.
  for (genvar a = 0; a < 2; a++) begin : g_item
    assign item_valid[a] = (head_own[a] | fill[a] | zero_write[a]) & window_open[a];
    assign item_taken[a] = item_valid[a] & item_ready[a];
  end

  assign item_data = gap_seen ? 32'd0 : head_data;
  assign zero_taken = (zero_write[0] & item_taken[0]) | (zero_write[1] & item_taken[1]);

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
  // A taken item is decided last in the cycle, so it picks between two
  // values prepared beside it. It never comes with a pull-up, and a taken
  // fill always comes with its jump.
  for (genvar a = 0; a < 2; a++) begin : g_expected
    assign expected_step[a] = fill[a] ? gap_to[a] : expected[a] + 13'd1;
    assign expected_idle[a] = behind[a] ? read_position : (jump[a] ? gap_to[a] : expected[a]);

    always_ff @(posedge clk) begin
      if (!rst_core_n || command_resync) begin
        expected[a] <= '0;
      end
      else if (command_start) begin
        expected[a] <= rd_pos;
      end
      else if (item_taken[a]) begin
        expected[a] <= expected_step[a];
      end
      else begin
        expected[a] <= expected_idle[a];
      end
    end
  end

  // infer the other antenna's gap from a message start
  // An antenna runs at most 96 positions ahead of the other, so a message
  // that starts at p leaves nothing of the other antenna to come below
  // p - 96. Without this the read would wait for the other antenna at a gap
  // wider than the window, whose next message is queued behind. The bound
  // is rounded down to a block of 128 positions to keep the compare at 6
  // bits, which still lets the window reach past the message.
  assign head_low = ~(head_pos[6] & head_pos[5]);
  assign head_block = head_pos[POS_BITS-1:7] - {5'd0, head_low};
  assign infer_lead = head_block - expected[~head_ant][POS_BITS-1:7];
  assign infer_ahead = head_sample & head_first & ~infer_lead[5] & (infer_lead != '0);

  always_ff @(posedge clk) begin
    if (!infer_pending) begin
      infer_ant <= ~head_ant;
      infer_block <= head_block;
    end
  end

  // hold the inferred gap until its antenna jumps or reaches the head
  always_ff @(posedge clk) begin
    if (!rst_core_n || command_resync || command_start) begin
      infer_pending <= 1'b0;
    end
    else if (infer_pending) begin
      infer_pending <= ~jump[infer_ant] & ~head_here[infer_ant] & ~behind[infer_ant];
    end
    else begin
      infer_pending <= infer_ahead;
    end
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
      .item_data     (item_data),
      .item_ready    (item_ready[a]),
      .read_now      (command_read),
      .read_addr     (rd_pos[8:1]),
      .read_data     (read_data[a]),
      .gap_hit       (gap_hit[a]),
      .mark          (jump[a]),
      .mark_end      (gap_to[a]),
      .item_at_read  (lead[a] == '0),
      .mark_ready    (mark_ready[a]),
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

  // pick the half of each word, or zeros inside a gap
  always_ff @(posedge clk) begin
    read_group <= rd_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_odd <= 1'b0;
      blank[0] <= 1'b1;
      blank[1] <= 1'b1;
    end
    else begin
      read_odd <= rd_pos[0];
      blank[0] <= gap_hit[0];
      blank[1] <= gap_hit[1];
    end
  end

  // registered in the combiner
  assign x0 = ({32{read_odd & ~blank[0]}} & read_data[0][63:32]) | ({32{~read_odd & ~blank[0]}} & read_data[0][31:0]);
  assign x1 = ({32{read_odd & ~blank[1]}} & read_data[1][63:32]) | ({32{~read_odd & ~blank[1]}} & read_data[1][31:0]);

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
      ev_gap <= {command_read & gap_hit[0] & gap_hit[1], (command_read & (gap_hit[0] ^ gap_hit[1])) | zero_taken};
    end
  end

endmodule
