// FIFO word to half-word splitter
module port_unpack_split (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FIFO read side
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic        rd_last,
  input  logic        rd_error,
  input  logic [1:0]  rd_bytes,
  input  logic        rd_cut,

  // half-words in wire order, byte 0 in bits 31:24
  output logic        hw_valid,
  input  logic        hw_ready,
  output logic [31:0] hw_data,
  output logic [6:0]  hw_index,
  output logic        hw_has_data,
  output logic        hw_end,
  output logic        hw_error,
  output logic        hw_cut,
  output logic        hw_flush,
  output logic        hw_drop
);

  localparam logic [1:0] BYTES_4 = 2'd1;
  localparam logic [1:0] BYTES_OTHER = 2'd2;
  localparam logic [1:0] BYTES_CUT = 2'd3;

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_error;
  logic [1:0]  word_bytes;
  logic        word_flush;
  logic        upper;
  logic        end_only;
  logic        single;
  logic        final_item;
  logic        load_word;
  logic        gated_clk;
  logic [31:0] half;

  // Classify the word
  assign end_only = word_flush | (word_bytes == BYTES_CUT) | (word_last & (word_bytes == BYTES_OTHER));
  assign single = word_last & (word_bytes == BYTES_4);
  assign final_item = end_only | single | upper;

  assign hw_valid = word_valid;
  assign hw_has_data = ~end_only;
  assign hw_end = word_last & final_item;
  assign hw_error = word_error;
  assign hw_cut = (word_bytes == BYTES_CUT) & ~word_flush;
  assign hw_flush = word_flush;

  // Flag a frame that failed the receive-side checks
  // A word that is not the last has its error bit set only as the first
  // word of a failed frame.
  assign hw_drop = word_error & ~word_last;

  // Reorder the bytes of the half
  assign half = upper ? word_data[63:32] : word_data[31:0];
  assign hw_data = {half[7:0], half[15:8], half[23:16], half[31:24]};

  // Take a word when the last item of the one held leaves
  assign rd_ready = ~word_valid | (final_item & hw_ready);
  assign load_word = rd_valid & rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      upper <= 1'b0;
    end else if (rd_ready) begin
      word_valid <= rd_valid;
      upper <= 1'b0;
    end else if (hw_ready) begin
      upper <= 1'b1;
    end
  end

  ulc_clock_gate u_gate_word (
    .clk     (clk),
    .enable  (load_word),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    word_data <= rd_data;
    word_last <= rd_last;
    word_error <= rd_error;
    word_bytes <= rd_bytes;
    word_flush <= rd_cut;
  end

  // Count half-words in the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_index <= 7'd0;
    end else if (word_valid && hw_ready) begin
      if (hw_end) begin
        hw_index <= 7'd0;
      end else if (hw_index != 7'h7F) begin
        hw_index <= hw_index + 7'd1;
      end
    end
  end

endmodule
