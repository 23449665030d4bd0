// Weight store and broadcast

module top_weights (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               resync,

  // captured weight stream
  input  logic               wt_valid,
  input  logic [127:0]       wt_data,
  input  logic               wt_last,
  output logic               wt_tready,

  // blocks and banks
  input  logic [5:0]         groups,
  input  logic [1:0]         read_busy,
  output logic [1:0]         bank_valid,
  output logic [1:0][7:0]    bank_slot,
  output logic               ev_block,
  output logic               ev_error,

  // group prefetch
  input  logic               fetch_req,
  input  logic [7:0]         fetch_slot,
  input  logic [5:0]         fetch_group,
  input  logic               fetch_force,
  output logic               fetch_done,

  // broadcast to the partitions
  output logic [31:0]        wb_data,
  output logic [1:0]         wb_beat,
  output logic [7:0]         wb_load
);

  localparam int FIFO_DEPTH = 4;

  // input buffer
  logic [127:0] fifo_data [FIFO_DEPTH];
  logic fifo_last [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_clock;
  logic [1:0] fifo_wr_ptr;
  logic [1:0] fifo_rd_ptr;
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic ready_q;
  logic push;
  logic pop;
  logic [127:0] head_data;
  logic head_last;
  logic head_valid;

  // block writer
  logic in_block;
  logic write_bank;
  logic [9:0] write_entry;
  logic [9:0] ru_entry;
  logic [5:0] write_group;
  logic [8:0] beat_count;
  logic [8:0] block_beats;
  logic head_bank;
  logic start_blocked;
  logic block_full;
  logic write_now;
  logic [1:0] write_ram;
  logic final_beat;

  // RAM ports
  logic [2:0] ram_ce;
  logic [2:0] ram_we;
  logic [2:0][7:0] ram_addr;
  logic [127:0] ram_wdata;
  logic ram_wdata_clock;
  logic [2:0][127:0] ram_rdata;

  // fetch engine
  logic fetching;
  logic fetch_bank;
  logic [5:0] fetch_step;
  logic [9:0] fetch_entry;
  logic fetch_go;
  logic fetch_read_now;
  logic [1:0] fetch_ram;
  logic [1:0] read_ram_d1;
  logic [3:0][2:0] word_select;
  logic word_load;
  logic word_clock;
  logic [127:0] word;
  logic [4:0] beat_step;

  // take beats that met a high wt_tready one cycle after the handshake
  assign push = wt_valid && ready_q;
  assign head_valid = fifo_count != 3'd0;
  assign head_data = fifo_data[fifo_rd_ptr];
  assign head_last = fifo_last[fifo_rd_ptr];
  assign fifo_count_next = fifo_count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_ptr <= 2'd0;
      fifo_rd_ptr <= 2'd0;
      fifo_count <= 3'd0;
      ready_q <= 1'b0;
      wt_tready <= 1'b0;
    end else begin
      if (push) begin
        fifo_wr_ptr <= fifo_wr_ptr + 2'd1;
      end
      if (pop) begin
        fifo_rd_ptr <= fifo_rd_ptr + 2'd1;
      end
      fifo_count <= fifo_count_next;
      // two beats can still arrive after ready falls
      wt_tready <= fifo_count_next <= 3'd1;
      ready_q <= wt_tready;
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    ulc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (fifo_wr_ptr == 2'(e))),
      .scan_en (scan_en),
      .gclk    (fifo_clock[e])
    );

    logic [127:0] entry_data;
    logic entry_last;

    always_ff @(posedge fifo_clock[e]) begin
      entry_data <= wt_data;
      entry_last <= wt_last;
    end

    assign fifo_data[e] = entry_data;
    assign fifo_last[e] = entry_last;
  end

  // write each beat of the block at its entry
  assign head_bank = head_data[0];
  assign start_blocked = read_busy[head_bank]
                      || (fetch_req && (fetch_slot[0] == head_bank))
                      || (fetching && (fetch_bank == head_bank));
  assign block_full = beat_count == block_beats;
  assign final_beat = beat_count == block_beats - 9'd1;
  assign write_ram = write_entry[9:8];
  assign write_now = head_valid && in_block && !block_full && !(fetch_read_now && (fetch_ram == write_ram));

  always_comb begin
    if (!head_valid) begin
      pop = 1'b0;
    end else if (!in_block) begin
      pop = !start_blocked;
    end else begin
      pop = write_now || block_full;
    end
  end

  always_ff @(posedge clk) begin
    block_beats <= {groups, 3'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      bank_valid <= 2'b00;
      ev_block <= 1'b0;
      ev_error <= 1'b0;
    end else begin
      ev_block <= 1'b0;
      ev_error <= 1'b0;
      if (pop && !in_block) begin
        // open the block and drop its bank until the block checks out
        bank_valid[head_bank] <= 1'b0;
        bank_slot[head_bank] <= head_data[7:0];
        write_bank <= head_bank;
        write_entry <= head_bank ? 10'd384 : 10'd0;
        ru_entry <= head_bank ? 10'd384 : 10'd0;
        write_group <= 6'd0;
        beat_count <= 9'd0;
        in_block <= !head_last;
        ev_error <= head_last;
      end else if (pop) begin
        if (write_now) begin
          beat_count <= beat_count + 9'd1;
          if (write_group == groups - 6'd1) begin
            write_group <= 6'd0;
            ru_entry <= ru_entry + 10'd48;
            write_entry <= ru_entry + 10'd48;
          end else begin
            write_group <= write_group + 6'd1;
            write_entry <= write_entry + 10'd1;
          end
        end
        if (head_last) begin
          in_block <= 1'b0;
          if (write_now && final_beat) begin
            bank_valid[write_bank] <= 1'b1;
            ev_block <= 1'b1;
          end else begin
            ev_error <= 1'b1;
          end
        end
      end
    end
  end

  // start a prefetch once the bank holds the target slot
  assign fetch_go = fetch_req && !fetching
                 && (fetch_force || (bank_valid[fetch_slot[0]] && (bank_slot[fetch_slot[0]] == fetch_slot)));
  assign fetch_read_now = fetching && (fetch_step[1:0] == 2'd0) && !fetch_step[5];
  assign fetch_ram = fetch_entry[9:8];
  assign fetch_done = fetching && (fetch_step == 6'd35);

  always_ff @(posedge clk) begin
    if (!rst_n || resync) begin
      fetching <= 1'b0;
      fetch_step <= 6'd0;
    end else if (fetch_go) begin
      fetching <= 1'b1;
      fetch_step <= 6'd0;
      fetch_bank <= fetch_slot[0];
      fetch_entry <= (fetch_slot[0] ? 10'd384 : 10'd0) + {4'd0, fetch_group};
    end else if (fetching) begin
      fetch_step <= fetch_step + 6'd1;
      if (fetch_read_now) begin
        fetch_entry <= fetch_entry + 10'd48;
      end
      if (fetch_done) begin
        fetching <= 1'b0;
      end
    end
  end

  // drive the RAM ports from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 3'd0;
      ram_we <= 3'd0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        ram_ce[i] <= (fetch_read_now && (fetch_ram == 2'(i))) || (write_now && (write_ram == 2'(i)));
        ram_we[i] <= write_now && (write_ram == 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      ram_addr[i] <= (fetch_read_now && (fetch_ram == 2'(i))) ? fetch_entry[7:0] : write_entry[7:0];
    end
  end

  ulc_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (write_now),
    .scan_en (scan_en),
    .gclk    (ram_wdata_clock)
  );

  always_ff @(posedge ram_wdata_clock) begin
    ram_wdata <= head_data;
  end

  for (genvar i = 0; i < 3; i++) begin : g_ram
    ulc_ram_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce[i]),
      .we    (ram_we[i]),
      .addr  (ram_addr[i]),
      .wdata (ram_wdata),
      .rdata (ram_rdata[i])
    );
  end

  // Take the word two cycles after its read. The RAM choice is kept one-hot in one copy
  // for each 32-bit quarter of the word, to keep the select fanout low.
  always_ff @(posedge clk) begin
    read_ram_d1 <= fetch_ram;
    for (int q = 0; q < 4; q++) begin
      word_select[q] <= {read_ram_d1[1], read_ram_d1 == 2'd1, read_ram_d1 == 2'd0};
    end
  end

  assign word_load = fetching && (fetch_step[1:0] == 2'd2) && (fetch_step < 6'd32);

  ulc_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    for (int q = 0; q < 4; q++) begin
      word[32*q +: 32] <= ({32{word_select[q][0]}} & ram_rdata[0][32*q +: 32])
                        | ({32{word_select[q][1]}} & ram_rdata[1][32*q +: 32])
                        | ({32{word_select[q][2]}} & ram_rdata[2][32*q +: 32]);
    end
  end

  // send each word to its partition in four beats
  assign beat_step = 5'(fetch_step - 6'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_load <= 8'd0;
    end else if (fetching && (fetch_step >= 6'd3) && (fetch_step < 6'd35)) begin
      wb_load <= 8'd1 << beat_step[4:2];
    end else begin
      wb_load <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    wb_beat <= beat_step[1:0];
    wb_data <= word[32 * beat_step[1:0] +: 32];
  end

endmodule
