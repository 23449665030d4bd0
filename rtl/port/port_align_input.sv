// Aligner input buffer

module port_align_input
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                scan_en,

  // stream B
  input  logic                b_valid,
  output logic                b_ready,
  input  logic                b_end,
  input  logic                b_first,
  input  logic [15:0]         b_i,
  input  logic [15:0]         b_q,
  input  logic                b_ant,
  input  logic [POS_BITS-1:0] b_pos,
  input  logic [3:0]          b_sym,
  input  logic [7:0]          b_slot,
  input  logic [8:0]          b_prb0,

  // head of the buffer
  output logic                head_valid,
  output logic                head_end,
  output logic                head_first,
  output logic                head_slot_start,
  output logic [31:0]         head_data,
  output logic                head_ant,
  output logic [POS_BITS-1:0] head_pos,
  output logic [7:0]          head_slot,
  input  logic                pop
);

  typedef struct packed {
    logic                end_marker;
    logic                first;
    logic                slot_start;
    logic [31:0]         data;
    logic                ant;
    logic [POS_BITS-1:0] pos;
    logic [7:0]          slot;
  } beat_t;

  localparam int DEPTH = 3;

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [1:0]       kept;
  logic             push;
  beat_t            incoming;
  beat_t            slot [DEPTH];
  logic [DEPTH-1:0] slot_load;
  logic [DEPTH-1:0] slot_shift;
  logic [DEPTH-1:0] from_next;
  logic [DEPTH-1:0] slot_gclk;

  // pack the incoming beat
  assign push = b_valid & b_ready;
  assign incoming.end_marker = b_end;
  assign incoming.first = b_first;
  assign incoming.slot_start = b_first & (b_sym == 4'd0) & (b_prb0 == 9'd0);
  assign incoming.data = {b_q, b_i};
  assign incoming.ant = b_ant;
  assign incoming.pos = b_pos;
  assign incoming.slot = b_slot;

  // count the fill level
  assign kept = count - {1'b0, pop};

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Ready leaves room for a beat in every cycle in which it is high, even without a pop,
  // so it does not wait for the late pop decision. Three entries keep the full rate.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      count <= 2'd0;
      b_ready <= 1'b0;
    end
    else begin
      count <= count_next;
      b_ready <= ({1'b0, count} + {2'd0, push}) <= 3'd2;
    end
  end

  // shift towards the head on a pop, put the new beat behind the last one kept
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    if (i < DEPTH - 1) begin : g_shift
      assign from_next[i] = (count > 2'(i + 1));
    end
    else begin : g_last
      assign from_next[i] = 1'b0;
    end

    assign slot_shift[i] = pop & from_next[i];

    assign slot_load[i] = slot_shift[i] | (push & (kept == 2'(i)));

    ulc_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_load[i]),
      .scan_en (scan_en),
      .gclk    (slot_gclk[i])
    );

    beat_t stored;

    // select the source by the fill level alone, the late pop only opens the gate
    always_ff @(posedge slot_gclk[i]) begin
      if (from_next[i]) begin
        stored <= slot[(i + 1) % DEPTH];
      end
      else begin
        stored <= incoming;
      end
    end

    assign slot[i] = stored;
  end

  assign head_valid = (count != 2'd0);
  assign head_end = slot[0].end_marker;
  assign head_first = slot[0].first;
  assign head_slot_start = slot[0].slot_start;
  assign head_data = slot[0].data;
  assign head_ant = slot[0].ant;
  assign head_pos = slot[0].pos;
  assign head_slot = slot[0].slot;

endmodule
