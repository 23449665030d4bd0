// Receive FIFO between clk_rx and clk_core
module port_fifo (
  // receive side
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  input  logic        wr_error,
  input  logic [1:0]  wr_bytes,
  input  logic        wr_drop_toggle,
  output logic [6:0]  wr_free,
  output logic        wr_stopped,

  // core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  input  logic        read_credit,
  input  logic        starts_taken,
  input  logic        stale_mark,
  output logic        stale_frames,
  output logic [63:0] rd_data,
  output logic        rd_last,
  output logic        rd_error,
  output logic [1:0]  rd_bytes,
  output logic        rd_cut,
  output logic        rd_drop
);

  localparam logic [1:0] BYTES_8 = 2'd0;
  localparam logic [1:0] BYTES_4 = 2'd1;

  typedef enum logic [1:0] {
    WR_RUN   = 2'd0,
    WR_STOP  = 2'd1,
    WR_CLEAR = 2'd2,
    WR_ACK   = 2'd3
  } wr_state_t;

  typedef enum logic [1:0] {
    RD_RUN     = 2'd0,
    RD_STOP    = 2'd1,
    RD_CLEARED = 2'd2,
    RD_WAIT    = 2'd3
  } rd_state_t;

  wr_state_t   wr_state;
  rd_state_t   rd_state;

  logic [6:0]  wr_bin;
  logic [6:0]  wr_gray;
  logic [6:0]  rd_bin;
  logic [6:0]  rd_gray;
  logic [6:0]  wr_gray_core;
  logic [6:0]  rd_gray_rx;
  logic [6:0]  rd_bin_rx;
  logic [6:0]  done_bin;
  logic [6:0]  done_gray;
  logic [6:0]  done_gray_core;
  logic [6:0]  taken_bin;
  logic [6:0]  stale_gray;
  logic [6:0]  taken_gray;

  logic        wr_flush_req;
  logic        wr_flush_ack;
  logic        rd_flush;
  logic        wr_flush_req_core;
  logic        wr_flush_ack_core;
  logic        rd_flush_rx;

  logic [3:0]  side_band [64];
  logic        write_fire;
  logic        store;
  logic        wr_clear;

  logic [6:0]  word_index;
  logic [5:0]  first_addr;
  logic        vlan_tagged;
  logic        tag_here;
  logic [15:0] size_field;
  logic [13:0] size_words;
  logic [6:0]  end_index;
  logic        end_half;
  logic        size_bad;
  logic [6:0]  exponent_index;
  logic        exponent_upper;
  logic        exponent_here;
  logic        keep_bad;
  logic        length_bad;
  logic        frame_bad;
  logic        verdict_bad;
  logic        write_verdict;
  logic        overrun;

  logic        out_valid;
  logic        out_cut;
  logic [3:0]  out_side;
  logic        mid_frame;
  logic        mid_frame_next;
  logic        read_fire;
  logic        empty;
  logic        frame_ready;
  logic        next_last;
  logic        word_slot;
  logic        last_slot;
  logic        ren;

  logic        drop_core;
  logic        drop_seen;

  // Cross the pointers and flush levels
  ulc_sync #(.WIDTH(7)) u_sync_wr_ptr (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  ulc_sync #(.WIDTH(7)) u_sync_frames (
    .clk (clk_core),
    .d   (done_gray),
    .q   (done_gray_core)
  );

  ulc_sync #(.WIDTH(7)) u_sync_rd_ptr (
    .clk (clk_rx),
    .d   (rd_gray),
    .q   (rd_gray_rx)
  );

  ulc_sync #(.WIDTH(2)) u_sync_wr_flush (
    .clk (clk_core),
    .d   ({wr_flush_req, wr_flush_ack}),
    .q   ({wr_flush_req_core, wr_flush_ack_core})
  );

  ulc_sync #(.WIDTH(1)) u_sync_rd_flush (
    .clk (clk_rx),
    .d   (rd_flush),
    .q   (rd_flush_rx)
  );

  ulc_sync #(.WIDTH(1)) u_sync_drop (
    .clk (clk_core),
    .d   (wr_drop_toggle),
    .q   (drop_core)
  );

  // Word storage
  ulc_regfile_64x64 u_regfile (
    .wclk  (clk_rx),
    .wen   (store),
    .waddr (wr_bin[5:0]),
    .wdata (wr_data),
    .rclk  (clk_core),
    .ren   (ren),
    .raddr (rd_bin[5:0]),
    .rdata (rd_data)
  );

  // ---------------------------------------------------------------------
  // Receive side
  // ---------------------------------------------------------------------

  // Convert the read pointer to binary
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rd_bin_rx[i] = ^(rd_gray_rx >> i);
    end
  end

  assign wr_free = 7'd64 - (wr_bin - rd_bin_rx);
  assign wr_stopped = (wr_state != WR_RUN);
  assign write_fire = wr_en & rst_rx_n & (wr_state == WR_RUN);
  assign store = write_fire & (wr_last | ~overrun);
  assign wr_clear = rst_rx_n & (wr_state == WR_STOP) & rd_flush_rx;

  // Flush handshake, receive side
  // The pointer is cleared only after the core side has stopped, and the
  // acknowledge follows two cycles later, from a flop of its own, so that the
  // core side never sees it before the cleared pointer nor a glitch of it.
  always_ff @(posedge clk_rx) begin
    if (!rst_rx_n) begin
      wr_state <= WR_STOP;
      wr_flush_req <= 1'b1;
      wr_flush_ack <= 1'b0;
    end else begin
      wr_flush_ack <= (wr_state == WR_ACK);
      if (rd_flush_rx) begin
        wr_flush_req <= 1'b0;
      end
      case (wr_state)
        WR_RUN: begin
          if (rd_flush_rx) begin
            wr_state <= WR_STOP;
          end
        end
        WR_STOP: begin
          if (rd_flush_rx) begin
            wr_state <= WR_CLEAR;
          end
        end
        WR_CLEAR: begin
          wr_state <= WR_ACK;
        end
        default: begin
          if (!rd_flush_rx && (rd_gray_rx == 7'd0)) begin
            wr_state <= WR_RUN;
          end
        end
      endcase
    end
  end

  // Advance the write pointer
  always_ff @(posedge clk_rx) begin
    if (wr_clear) begin
      wr_bin <= 7'd0;
      wr_gray <= 7'd0;
    end else if (store) begin
      wr_bin <= wr_bin + 7'd1;
      wr_gray <= (wr_bin + 7'd1) ^ ((wr_bin + 7'd1) >> 1);
    end
  end

  // Check the frame as it is written
  // Exponent bytes lie 28 bytes apart, always in byte 0 or byte 4 of a
  // word, so the next one is found from its word index and its half.
  assign tag_here = (wr_data[39:32] == 8'h81) && (wr_data[47:40] == 8'h00);
  assign size_field = vlan_tagged ? {wr_data[39:32], wr_data[47:40]} : {wr_data[7:0], wr_data[15:8]};
  assign size_words = 14'(({1'b0, size_field} + {14'd0, vlan_tagged, 2'd0} + 17'd17) >> 3);
  assign exponent_here = (word_index != 7'd0)
                       & (word_index == exponent_index)
                       & (exponent_upper ? wr_data[35] & (~wr_last | (wr_bytes == BYTES_8)) : wr_data[3]);
  assign keep_bad = ~wr_last & (wr_bytes != BYTES_8);
  assign length_bad = (word_index < 7'd3)
                    | size_bad
                    | (word_index != end_index)
                    | (wr_bytes != (end_half ? BYTES_4 : BYTES_8));
  assign verdict_bad = frame_bad | exponent_here | keep_bad | length_bad;
  assign write_verdict = write_fire & wr_last & (word_index != 7'd0);

  always_ff @(posedge clk_rx) begin
    if (!rst_rx_n || wr_clear) begin
      word_index <= 7'd0;
    end else if (write_fire) begin
      if (wr_last) begin
        word_index <= 7'd0;
      end else if (word_index != 7'h7F) begin
        word_index <= word_index + 7'd1;
      end
    end
  end

  // Skip the words past the expected end
  // A frame that runs on is kept to its first words and its last word, so
  // that it is not cut for want of room and is counted as a header error.
  always_ff @(posedge clk_rx) begin
    if (!rst_rx_n || wr_clear) begin
      overrun <= 1'b0;
    end else if (write_fire) begin
      if (wr_last) begin
        overrun <= 1'b0;
      end else if ((word_index >= 7'd3) && (size_bad || (word_index == end_index))) begin
        overrun <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    if (write_fire) begin
      if (word_index == 7'd0) begin
        first_addr <= wr_bin[5:0];
        frame_bad <= keep_bad;
      end else begin
        frame_bad <= frame_bad | keep_bad | exponent_here;
      end

      // Take the tag and the expected length
      if (word_index == 7'd1) begin
        vlan_tagged <= tag_here;
        exponent_upper <= tag_here;
      end
      if (word_index == 7'd2) begin
        end_index <= size_words[6:0];
        end_half <= ~(size_field[2] ^ vlan_tagged);
        size_bad <= (size_field[1:0] != 2'd2) | (size_words[13:7] != 7'd0) | (size_words[6:0] == 7'h7F);
      end

      // Step to the next exponent
      if (word_index == 7'd0) begin
        exponent_index <= 7'd4;
      end else if (word_index == exponent_index) begin
        exponent_index <= exponent_index + (exponent_upper ? 7'd4 : 7'd3);
        exponent_upper <= ~exponent_upper;
      end
    end
  end

  // Store the side band
  // The verdict of a frame goes into the error bit of its first word,
  // which has no other use there, when its last word is written.
  always_ff @(posedge clk_rx) begin
    if (store) begin
      side_band[wr_bin[5:0]] <= {wr_last, wr_error, wr_bytes};
    end
    if (write_verdict) begin
      side_band[first_addr][2] <= verdict_bad;
    end
  end

  // Count complete frames
  always_ff @(posedge clk_rx) begin
    if (wr_clear) begin
      done_bin <= 7'd0;
      done_gray <= 7'd0;
    end else if (write_fire && wr_last) begin
      done_bin <= done_bin + 7'd1;
      done_gray <= (done_bin + 7'd1) ^ ((done_bin + 7'd1) >> 1);
    end
  end

  // ---------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------

  assign empty = (rd_gray == wr_gray_core);
  assign frame_ready = (taken_gray != done_gray_core);
  assign read_fire = out_valid & rd_ready;

  // Pace the read of a frame's last word
  // A complete frame is read faster than the unpacker empties it, so the
  // last word waits until the output word and the unpacker's own word
  // are gone, and until its message's first sample has left the aligner's
  // head. From this read, which the estimate latency counts from, only the
  // unpacker's own pace lies before the frame's end marker.
  assign next_last = side_band[rd_bin[5:0]][3];
  assign word_slot = ~out_valid | rd_ready;
  assign last_slot = ~out_valid & rd_ready & starts_taken & read_credit;

  // Read a frame's last word only on the aligner's credit
  // Body words may wait at the window inside the unpacker and the derotator,
  // as in release 1.1, but the last word waits in the FIFO until the whole
  // message lies inside the window. None of the message's samples then waits
  // at the window, so a stall there never holds back the estimate.
  assign ren = rst_core_n & (rd_state == RD_RUN) & ~empty & frame_ready & (next_last ? last_slot : word_slot);
  assign mid_frame_next = read_fire ? (~out_cut & ~out_side[3]) : mid_frame;

  assign rd_valid = out_valid;
  assign rd_last = out_side[3];
  assign rd_error = out_side[2];
  assign rd_bytes = out_side[1:0];
  assign rd_cut = out_cut;

  // Flush handshake, core side
  // The flush level leaves a flop of its own, since a decode of the state
  // can glitch on the step from RD_STOP to RD_CLEARED, where both bits change.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rd_state <= RD_STOP;
      rd_flush <= 1'b1;
    end else begin
      rd_flush <= (rd_state == RD_STOP) || (rd_state == RD_CLEARED);
      case (rd_state)
        RD_RUN: begin
          if (wr_flush_req_core) begin
            rd_state <= RD_STOP;
          end
        end
        RD_STOP: begin
          if (wr_flush_ack_core) begin
            rd_state <= RD_CLEARED;
          end
        end
        RD_CLEARED: begin
          if (wr_flush_ack_core && !wr_flush_req_core && (wr_gray_core == 7'd0) && (done_gray_core == 7'd0)) begin
            rd_state <= RD_WAIT;
          end
        end
        default: begin
          if (!wr_flush_ack_core) begin
            rd_state <= RD_RUN;
          end
        end
      endcase
    end
  end

  // Advance the read pointer
  always_ff @(posedge clk_core) begin
    if ((rd_state == RD_STOP) && wr_flush_ack_core) begin
      rd_bin <= 7'd0;
      rd_gray <= 7'd0;
    end else if (ren) begin
      rd_bin <= rd_bin + 7'd1;
      rd_gray <= (rd_bin + 7'd1) ^ ((rd_bin + 7'd1) >> 1);
    end
  end

  // Count frames taken
  // A frame is read only once its last word is in, so that its verdict
  // is in the side band of its first word before that word is read.
  always_ff @(posedge clk_core) begin
    if ((rd_state == RD_STOP) && wr_flush_ack_core) begin
      taken_bin <= 7'd0;
      taken_gray <= 7'd0;
    end else if (ren && next_last) begin
      taken_bin <= taken_bin + 7'd1;
      taken_gray <= (taken_bin + 7'd1) ^ ((taken_bin + 7'd1) >> 1);
    end
  end

  // Mark the frames complete at a resynchronization
  // They are reported until the last of them has had its last word read.
  // A flush empties the FIFO, so it ends the report as well.
  always_ff @(posedge clk_core) begin
    if (stale_mark) begin
      stale_gray <= done_gray_core;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stale_frames <= 1'b0;
    end else if (stale_mark) begin
      stale_frames <= 1'b1;
    end else if (rd_flush || (taken_gray == stale_gray)) begin
      stale_frames <= 1'b0;
    end
  end

  // Hold the output word state
  // While the core side flushes, the word on the output is replaced by an
  // end word for the frame that the flush cut, until the reader takes it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      out_cut <= 1'b0;
      mid_frame <= 1'b0;
    end else begin
      mid_frame <= mid_frame_next;
      if (rd_state != RD_RUN) begin
        out_valid <= mid_frame_next;
        out_cut <= 1'b1;
      end else if (ren) begin
        out_valid <= 1'b1;
        out_cut <= 1'b0;
      end else if (read_fire) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Read the side band with the word
  always_ff @(posedge clk_core) begin
    if (rd_state != RD_RUN) begin
      out_side <= 4'b1111;
    end else if (ren) begin
      out_side <= side_band[rd_bin[5:0]];
    end
  end

  // Bring frame drops over
  // A receive reset clears the drop toggle after it raises the flush
  // request, so toggles seen while the request is up are not counted.
  always_ff @(posedge clk_core) begin
    drop_seen <= drop_core;
    if (!rst_core_n) begin
      rd_drop <= 1'b0;
    end else begin
      rd_drop <= (drop_core != drop_seen) && !wr_flush_req_core;
    end
  end

endmodule
