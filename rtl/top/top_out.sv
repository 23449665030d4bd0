// Combined output stream

module top_out #(
  parameter int OUT_CREDITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        resync,

  // beat from the adder tree
  input  logic        sum_valid,
  input  logic [63:0] sum_data,
  input  logic        sum_last,
  input  logic        sum_user,
  input  logic        sum_drop,

  // output stream, ready from its falling-edge capture
  input  logic        out_ready,
  output logic        cmb_tvalid,
  output logic [63:0] cmb_tdata,
  output logic        cmb_tlast,
  output logic        cmb_tuser,

  output logic        credit_return,
  output logic [1:0]  credit_drop
);

  // the output register holds one beat, the buffer the rest
  localparam int BUFFER_DEPTH = OUT_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);

  logic [65:0] buffer [2**POINTER_BITS];
  logic [BUFFER_DEPTH-1:0] buffer_clock;
  logic [POINTER_BITS-1:0] wr_ptr;
  logic [POINTER_BITS-1:0] rd_ptr;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] count_next;
  logic [POINTER_BITS:0] count_up;
  logic [POINTER_BITS:0] count_down;
  logic [POINTER_BITS:0] count_at_resync;
  logic [POINTER_BITS:0] stale;
  logic drop_buffer;
  logic pop;
  logic take;
  logic load_output;
  logic from_buffer;
  logic buffer_first;
  logic to_buffer;
  logic output_clock;
  logic [65:0] next_beat;

  // Beats buffered before a resync are dropped one a cycle, oldest first. A beat already
  // on the output stays there until it is taken, as the stream protocol requires.
  assign drop_buffer = (stale != '0);
  assign take = cmb_tvalid && out_ready;
  assign load_output = !cmb_tvalid || take;
  assign from_buffer = load_output && (count != '0) && !drop_buffer && !resync;
  assign to_buffer = sum_valid && !(load_output && (count == '0));
  assign pop = from_buffer || drop_buffer;

  // The ready input and the resync arrive late, so both only select between counts that
  // are formed ahead of them. In a resync cycle the tree delivers no beat and only a stale
  // beat can leave the buffer.
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign count_at_resync = drop_buffer ? count_down : count;
  assign count_next = (to_buffer == pop) ? count : (to_buffer ? count_up : count_down);

  // Select the next beat without the ready input or the resync. Whenever the output
  // register loads, this select equals from_buffer.
  assign buffer_first = (count != '0) && !drop_buffer;
  assign next_beat = buffer_first ? buffer[rd_ptr] : {sum_user, sum_last, sum_data};

  // step the buffer pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      stale <= '0;
      cmb_tvalid <= 1'b0;
      credit_return <= 1'b0;
      credit_drop <= 2'd0;
    end else begin
      if (to_buffer) begin
        wr_ptr <= (wr_ptr == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      count <= count_next;
      if (resync) begin
        stale <= count_at_resync;
      end else if (drop_buffer) begin
        stale <= stale - 1'b1;
      end
      if (load_output) begin
        cmb_tvalid <= from_buffer || sum_valid;
      end
      credit_return <= take;
      credit_drop <= 2'(drop_buffer) + 2'(sum_drop);
    end
  end

  // store beats that find the output register full
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    ulc_clock_gate u_gate (
      .clk     (clk),
      .enable  (to_buffer && (wr_ptr == POINTER_BITS'(e))),
      .scan_en (scan_en),
      .gclk    (buffer_clock[e])
    );

    logic [65:0] entry;

    always_ff @(posedge buffer_clock[e]) begin
      entry <= {sum_user, sum_last, sum_data};
    end

    assign buffer[e] = entry;
  end

  // The pointers wrap at the last entry and never reach the spare indexes after reset. These
  // read the entry that the pointer names without its top bit, the cheapest choice, so that
  // simulation and the netlist give the same value there.
  for (genvar e = BUFFER_DEPTH; e < 2**POINTER_BITS; e++) begin : g_spare
    assign buffer[e] = buffer[e - 2**(POINTER_BITS - 1)];
  end

  // load the output register
  ulc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (load_output && (from_buffer || sum_valid)),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    cmb_tdata <= next_beat[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmb_tlast <= 1'b0;
      cmb_tuser <= 1'b0;
    end else if (load_output && (from_buffer || sum_valid)) begin
      cmb_tlast <= next_beat[64];
      cmb_tuser <= next_beat[65];
    end
  end

  // arm the checks once a reset has been seen
  // From a random power-up state the reset synchronizer can read inactive for
  // the first cycles, so the checks wait for the reset to have acted once.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) resync |-> !sum_valid);

endmodule
