// Fronthaul ingress
module port_ingress (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        test_mode,

  // fronthaul beats
  input  logic [63:0] fh_tdata,
  input  logic [7:0]  fh_tkeep,
  input  logic        fh_tvalid,
  input  logic        fh_tlast,
  input  logic        fh_tuser,

  // FIFO write side
  output logic        rx_rst_n,
  output logic        wr_en,
  output logic [63:0] wr_data,
  output logic        wr_last,
  output logic        wr_error,
  output logic [1:0]  wr_bytes,
  output logic        wr_drop_toggle,
  input  logic [6:0]  wr_free,
  input  logic        wr_stopped
);

  localparam logic [1:0] BYTES_8 = 2'd0;
  localparam logic [1:0] BYTES_4 = 2'd1;
  localparam logic [1:0] BYTES_OTHER = 2'd2;
  localparam logic [1:0] BYTES_CUT = 2'd3;


  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_valid;
  logic        beat_last;
  logic        beat_user;

  logic        rx_rst_delayed_n;
  logic        in_frame;
  logic        passing;
  logic [6:0]  free_now;
  logic        room;
  logic        stopped;
  logic        start_frame;
  logic        keep_frame;
  logic        take_beat;
  logic        cut_frame;
  logic        drop_frame;
  logic        after_reset;
  logic        flush_start;
  logic        flush_drop;
  logic [1:0]  beat_bytes;

  // Synchronize the receive reset
  ulc_reset_sync u_reset_sync (
    .clk         (clk_rx),
    .rst_async_n (rst_rx_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rx_rst_n)
  );

  // Capture the MAC beat
  always_ff @(posedge clk_rx) begin
    beat_data <= fh_tdata;
    beat_keep <= fh_tkeep;
    beat_valid <= fh_tvalid;
    beat_last <= fh_tlast;
    beat_user <= fh_tuser;
  end

  // Classify the beat
  assign stopped = ~rx_rst_n | wr_stopped;
  assign free_now = wr_free - {6'd0, wr_en};
  assign room = beat_last ? (free_now != 7'd0) : (free_now > 7'd1);
  assign start_frame = beat_valid & ~in_frame;
  assign keep_frame = start_frame ? ~stopped : passing & ~stopped;
  assign take_beat = beat_valid & keep_frame & room;
  assign drop_frame = start_frame & ~stopped & ~room;
  assign cut_frame = beat_valid & ~start_frame & passing & ~stopped & ~room;
  assign flush_start = start_frame & rx_rst_n & wr_stopped & after_reset;

  always_comb begin
    if (beat_keep == 8'hFF) begin
      beat_bytes = BYTES_8;
    end else if (beat_keep == 8'h0F) begin
      beat_bytes = BYTES_4;
    end else begin
      beat_bytes = BYTES_OTHER;
    end
  end

  // Track frame boundaries
  // The tracker keeps running in reset, so that the frame under way when
  // the reset ends is discarded to its end. An idle cycle in reset clears
  // it, which gives it a known value after power-up.
  always_ff @(posedge clk_rx) begin
    if (beat_valid) begin
      in_frame <= ~beat_last;
    end else if (!rx_rst_n) begin
      in_frame <= 1'b0;
    end
  end

  // Follow the frame being written
  always_ff @(posedge clk_rx) begin
    if (!rx_rst_n) begin
      passing <= 1'b0;
    end else if (beat_valid) begin
      passing <= take_beat & ~beat_last;
    end else if (stopped) begin
      passing <= 1'b0;
    end
  end

  // Write the beat or the end word of a cut frame
  always_ff @(posedge clk_rx) begin
    if (!rx_rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= take_beat | cut_frame;
    end
  end

  always_ff @(posedge clk_rx) begin
    wr_data <= beat_data;
    wr_last <= beat_last | cut_frame;
    wr_error <= (beat_last & beat_user) | cut_frame;
    wr_bytes <= cut_frame ? BYTES_CUT : beat_bytes;
  end

  // Mark the flush that follows a receive reset
  always_ff @(posedge clk_rx) begin
    if (!rx_rst_n) begin
      after_reset <= 1'b1;
    end else if (!wr_stopped) begin
      after_reset <= 1'b0;
    end
  end

  // Hold the count of a frame that starts in that flush
  // The core side ignores the drop toggle while the flush request is up,
  // so the frame is counted only once the write side runs again. One flag
  // is enough, because a frame starts at most six cycles into the flush
  // and the shortest Ethernet frame takes eight beats.
  always_ff @(posedge clk_rx) begin
    if (!rx_rst_n) begin
      flush_drop <= 1'b0;
    end else if (flush_start) begin
      flush_drop <= 1'b1;
    end else if (!wr_stopped && !drop_frame && !cut_frame) begin
      flush_drop <= 1'b0;
    end
  end

  // Toggle for every dropped or cut frame
  // The toggle is cleared from the second reset cycle on, after the FIFO
  // has raised its flush request, so that the core side ignores the change.
  always_ff @(posedge clk_rx) begin
    rx_rst_delayed_n <= rx_rst_n;
    if (!rx_rst_n && !rx_rst_delayed_n) begin
      wr_drop_toggle <= 1'b0;
    end else if (drop_frame | cut_frame | (flush_drop & ~wr_stopped)) begin
      wr_drop_toggle <= ~wr_drop_toggle;
    end
  end

endmodule
