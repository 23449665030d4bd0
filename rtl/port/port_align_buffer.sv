// Alignment buffer of one antenna

module port_align_buffer
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                scan_en,

  // state control
  input  logic                clear,
  input  logic                start,
  input  logic [POS_BITS-1:0] start_pos,
  input  logic [POS_BITS-1:0] read_position,

  // one position a cycle, sample or zero
  input  logic                item_valid,
  input  logic [POS_BITS-1:0] item_pos,
  input  logic [31:0]         item_data,
  output logic                item_ready,

  // read port
  input  logic                read_now,
  input  logic [7:0]          read_addr,
  output logic [63:0]         read_data,
  output logic                gap_hit,

  // gap range, marked as the antenna jumps over it
  input  logic                mark,
  input  logic [POS_BITS-1:0] mark_end,
  input  logic                item_at_read,
  output logic                mark_ready,

  // every position below it is in the RAM or a gap
  output logic [POS_BITS-1:0] held
);

  logic [31:0]         staged;
  logic                pending;
  logic [63:0]         pending_data;
  logic                write_now;
  logic                stage_even;
  logic                take_odd;
  logic                stage_gclk;
  logic                pending_gclk;
  logic [POS_BITS-1:1] held_word;
  logic                item_taken;
  logic                gap_valid;
  logic                gap_inside;
  logic                gap_open;
  logic [8:0]          gap_start;
  logic [11:1]         gap_end;
  logic                gap_extend;
  logic                gap_take;
  logic                at_start;
  logic                at_end;

  // stage even positions, complete a word with each odd one
  assign write_now = pending & ~read_now;
  assign item_ready = ~item_pos[0] | ~pending | ~read_now;
  assign stage_even = item_valid & ~item_pos[0];
  assign take_odd = item_valid & item_pos[0] & item_ready;

  ulc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_even),
    .scan_en (scan_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    staged <= item_data;
  end

  ulc_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (take_odd),
    .scan_en (scan_en),
    .gclk    (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    pending_data <= {item_data, staged};
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n || clear || start) begin
      pending <= 1'b0;
    end
    else begin
      pending <= (pending & read_now) | take_odd;
    end
  end

  // hold up to the word of the next position, or to a word still waiting
  // A completed word is held back only by a read, so while it waits this
  // register also gives its RAM address.
  always_ff @(posedge clk) begin
    if (!rst_core_n || clear) begin
      held_word <= '0;
    end
    else if (start) begin
      held_word <= start_pos[POS_BITS-1:1];
    end
    else if (!(pending && read_now)) begin
      held_word <= item_pos[POS_BITS-1:1];
    end
  end

  assign held = {held_word, 1'b0};

  // give reads the RAM first
  ulc_ram_256x64 u_ram (
    .clk   (clk),
    .ce    (read_now | pending),
    .we    (write_now),
    .addr  (read_now ? read_addr : held_word[8:1]),
    .wdata (pending_data),
    .rdata (read_data)
  );

  // keep one gap range, extended while nothing is written after it
  // A later gap that is not contiguous is written as zeros, or waits for
  // the read to pass the range when it is inferred.
  // A range starts less than 512 positions above the read position, ends
  // less than 4096 above it and ends on an even position, so 9 and 11 bits
  // find its ends.
  assign item_taken = item_valid & item_ready;
  assign mark_ready = ~gap_valid | gap_open;
  assign gap_extend = mark & gap_valid & gap_open;
  assign gap_take = mark & ~gap_valid;

  assign at_start = (read_position[8:0] == gap_start);
  assign at_end = (read_position[11:1] == gap_end);
  assign gap_hit = gap_valid & ~at_end & (gap_inside | at_start);

  always_ff @(posedge clk) begin
    if (!rst_core_n || clear || start) begin
      gap_valid <= 1'b0;
      gap_inside <= 1'b0;
      gap_open <= 1'b0;
    end
    else begin
      gap_valid <= mark | (gap_valid & ~at_end);
      gap_open <= mark | (gap_open & ~item_taken);
      if (gap_take) begin
        gap_inside <= item_at_read;
      end
      else if (gap_extend) begin
        gap_inside <= gap_inside | at_start;
      end
      else begin
        gap_inside <= gap_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gap_take) begin
      gap_start <= item_pos[8:0];
    end
    if (mark) begin
      gap_end <= mark_end[11:1];
    end
  end

endmodule
