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
  output logic                read_empty,

  // every position below it is in the RAM or a gap
  output logic [POS_BITS-1:0] held
);

  logic [31:0]         staged;
  logic                pending;
  logic [POS_BITS-1:0] pending_pos;
  logic [63:0]         pending_data;
  logic                write_now;
  logic                stage_even;
  logic                take_odd;
  logic                stage_gclk;
  logic                pending_gclk;
  logic [POS_BITS-1:0] committed;
  logic [POS_BITS-1:0] commit_candidate;
  logic [POS_BITS-1:0] commit_lead;
  logic [255:0]        written;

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
    pending_pos <= item_pos;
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

  // give reads the RAM first
  ulc_ram_256x64 u_ram (
    .clk   (clk),
    .ce    (read_now | pending),
    .we    (write_now),
    .addr  (read_now ? read_addr : pending_pos[8:1]),
    .wdata (pending_data),
    .rdata (read_data)
  );

  // mark each word written in this lap, unmark it when its odd position is read
  // Writes stay in the window, so a word is written again only after its last
  // read. Reads of a gap then find the word unmarked and return zeros instead
  // of the previous lap's samples.
  always_ff @(posedge clk) begin
    if (!rst_core_n || clear) begin
      written <= '0;
    end
    else begin
      if (write_now) begin
        written[pending_pos[8:1]] <= 1'b1;
      end
      if (read_now && read_position[0]) begin
        written[read_position[8:1]] <= 1'b0;
      end
    end
  end

  // look up the word at the read position, a cycle ahead of its read
  // Reads are sequential and at least 4 cycles apart, so the read position
  // has settled by the time the top reads it.
  always_ff @(posedge clk) begin
    read_empty <= ~written[read_position[8:1]];
  end

  // advance the committed position, never below the read position
  always_comb begin
    commit_candidate = committed;
    if (write_now) begin
      commit_candidate = pending_pos + 13'd1;
    end
  end

  assign commit_lead = commit_candidate - read_position;

  always_ff @(posedge clk) begin
    if (!rst_core_n || clear) begin
      committed <= '0;
    end
    else if (start) begin
      committed <= start_pos;
    end
    else if (commit_lead[POS_BITS-1]) begin
      committed <= read_position;
    end
    else begin
      committed <= commit_candidate;
    end
  end

  // hold up to the next position once no word is staged or waiting
  // A skipped gap then counts as held at once.
  always_ff @(posedge clk) begin
    if (!rst_core_n || clear) begin
      held <= '0;
    end
    else if (!pending && !item_pos[0]) begin
      held <= item_pos;
    end
    else begin
      held <= committed;
    end
  end

endmodule
