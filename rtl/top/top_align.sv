// Aligned reads

module top_align
  import ulc_pkg::*;
#(
  parameter int OUT_CREDITS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // configuration
  input  logic                     resync,
  input  logic [7:0]               enable_mask,
  input  logic [8:0]               width,
  input  logic [15:0]              timeout,
  input  logic [15:0]              wt_timeout,

  // partition write status
  input  logic [7:0][12:0]         st_wpos,
  input  logic [7:0]               st_valid,
  input  logic [7:0]               st_seen,
  input  logic [7:0][7:0]          st_slot,

  // read command register
  output logic [1:0]               rd_cmd,
  output logic                     rd_group,
  output logic [12:0]              rd_pos,
  output logic [7:0]               rd_mask,
  output logic                     rd_user,
  output logic                     rd_last,

  // output credit
  input  logic                     credit_return,
  input  logic [1:0]               credit_drop,

  // weights
  input  logic [1:0]               bank_valid,
  input  logic [1:0][7:0]          bank_slot,
  output logic                     fetch_req,
  output logic [7:0]               fetch_slot,
  output logic [5:0]               fetch_group,
  output logic                     fetch_force,
  input  logic                     fetch_done,
  output logic [1:0]               read_busy,
  output logic [5:0]               groups,

  // status
  output logic [7:0]               timed_out,
  output logic                     reading,
  output logic                     ev_timeout,
  output logic                     ev_wt_late
);

  localparam int COMPLEX_MULTIPLIERS = 1;
  localparam int READ_SPACING = 4 / COMPLEX_MULTIPLIERS;
  localparam int CREDIT_BITS = $clog2(OUT_CREDITS + 1);

  typedef enum logic [2:0] {
    A_BOOT,
    A_RESYNC,
    A_SETTLE,
    A_WAIT,
    A_START,
    A_RUN
  } state_t;

  state_t state;
  logic [5:0] settle_count;
  logic [8:0] width_q;
  logic [9:0] width_plus;
  logic [9:0] width_plus_q;
  logic [15:0] group_product;
  logic [11:0] last_k;

  // read position and its place in the slot
  logic [12:0] pos;
  logic [11:0] k;
  logic [6:0] sub;
  logic [5:0] group;
  logic [3:0] symbol;
  logic [7:0] slot;
  logic k_is_last;
  logic group_start;

  // start of alignment
  logic [12:0] start_pos;
  logic [7:0] start_slot;
  logic [7:0] seen_enabled;

  // weight prefetch target
  logic fetch_pending;
  logic next_ready;
  logic target_new_slot;
  logic target_weights_ok;
  logic [15:0] wt_wait_count;
  logic slot_start;
  logic current_stale;
  logic weights_alone;
  logic target_ready_q;
  logic force_stale;
  logic refetch;
  logic first_read;
  logic [1:0] bank_busy;

  // read conditions
  logic [7:0][12:0] ahead;
  logic [7:0] holds;
  logic [7:0] active;
  logic [7:0] read_mask;
  logic [7:0] timeout_hit;
  logic [15:0] part_wait [8];
  logic [CREDIT_BITS-1:0] credits;
  logic [1:0] spacing_count;
  logic parts_ok;
  logic any_holder;
  logic holds_current;
  logic part_counting;
  logic [7:0] enable_q;
  logic any_enabled;
  logic others_ok;
  logic launch;
  logic launch_q;
  logic credits_left;
  logic spacing_done;
  logic weights_ready;
  logic slot_end;

  // Subtract with a parallel prefix carry network, since synthesis builds a ripple for a
  // plain subtraction
  function automatic logic [12:0] difference(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] propagate_bits;
    logic [12:0] group_generate;
    logic [12:0] group_propagate;
    propagate_bits = a ^ ~b;
    group_generate = a & ~b;
    group_propagate = propagate_bits;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 13; i++) begin
        if (((i >> level) & 1) == 1) begin
          logic [3:0] j;
          j = 4'(((i >> level) << level) - 1);
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end
    // the carry into the bottom bit is one
    return propagate_bits ^ {group_generate[11:0] | group_propagate[11:0], 1'b1};
  endfunction

  // Check that every active partition holds the read position, in two steps: the distance
  // first, then its range. Holds therefore lags the position by two cycles, which a read
  // spacing of four cycles or more covers, since the position moves only on a read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      ahead[i] <= difference(st_wpos[i], pos);
      holds[i] <= st_valid[i] && (ahead[i] != 13'd0) && !ahead[i][12];
    end
  end

  // Launch nothing while the enable mask is empty. A configuration reset alone clears the
  // mask in mid-slot, and a read of no partition would send zeros with cmb_tuser low. The
  // read takes the mask a cycle after the launch decision saw it, so both see the same mask.
  assign any_enabled = enable_mask != 8'd0;

  always_ff @(posedge clk) begin
    enable_q <= enable_mask;
  end

  assign active = enable_q & ~timed_out;
  assign parts_ok = &(holds | ~active);
  assign any_holder = |(holds & enable_q);
  assign holds_current = spacing_count <= 2'd1;
  assign group_start = sub == 7'd0;
  assign slot_start = (k == 12'd0) && (symbol == 4'd0);

  // Decide the read a cycle ahead from the conditions of the next cycle. Credits, spacing and
  // the weights are predicted exactly. Holds and timeouts only grow while the position stands,
  // so their present values are safe for the next cycle.
  assign credits_left = (credits + CREDIT_BITS'(credit_return) + CREDIT_BITS'(credit_drop)) != '0;
  assign spacing_done = (spacing_count <= 2'd1) && !launch;
  assign weights_ready = !group_start || ((next_ready || fetch_done) && !force_stale);
  assign others_ok = credits_left && spacing_done && weights_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || resync) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= (state == A_RUN) && any_enabled && parts_ok && any_holder && others_ok;
    end
  end

  assign launch = launch_q && (state == A_RUN);
  assign slot_end = k_is_last && (symbol == 4'd13);
  assign reading = state == A_RUN;

  // ask for the next group once its bank holds the slot
  assign target_weights_ok = bank_valid[fetch_slot[0]] && (bank_slot[fetch_slot[0]] == fetch_slot);
  assign fetch_req = fetch_pending && (!target_new_slot || target_weights_ok || fetch_force);

  // Count the weight time-out only while the data of the slot's first position is in every
  // active partition and the output has room, so that the missing weights alone hold back the read.
  assign weights_alone = fetch_pending && target_new_slot && !target_weights_ok && !fetch_force && slot_start
                      && (state == A_RUN) && holds_current && parts_ok && any_holder && (credits != '0);

  // A block that completes after the time-out but before the slot's first read makes the forced
  // fetch stale. The read then waits for a fetch from the block and goes out unflagged. The bank
  // check is registered, since it reaches the launch decision.
  always_ff @(posedge clk) begin
    target_ready_q <= target_weights_ok;
  end

  assign force_stale = fetch_force && target_new_slot && target_ready_q;
  assign refetch = force_stale && !fetch_pending;

  // Claim the slot's bank in the cycle of its first read too, so that no block starts with that read
  assign first_read = launch && group_start && target_new_slot;
  assign read_busy = bank_busy | (first_read ? (2'b01 << fetch_slot[0]) : 2'b00);

  // sequence the alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= A_BOOT;
      settle_count <= 6'd7;
      rd_cmd <= RD_IDLE;
      rd_group <= 1'b0;
    end else begin
      rd_cmd <= RD_IDLE;
      rd_group <= 1'b0;
      if (settle_count != 6'd0) begin
        settle_count <= settle_count - 6'd1;
      end

      case (state)
        A_BOOT: begin
          if (settle_count == 6'd0) begin
            state <= A_RESYNC;
          end
        end

        A_RESYNC: begin
          rd_cmd <= RD_RESYNC;
          rd_pos <= {4'd0, width};
          settle_count <= 6'd3;
          state <= A_SETTLE;
        end

        // skip the status of the four cycles that are still on their way up from before the resync
        A_SETTLE: begin
          if (settle_count == 6'd0) begin
            state <= A_WAIT;
          end
        end

        A_WAIT: begin
          if (seen_enabled != 8'd0) begin
            state <= A_START;
          end
        end

        A_START: begin
          rd_cmd <= RD_START;
          rd_pos <= start_pos;
          state <= A_RUN;
        end

        A_RUN: begin
          if (launch) begin
            rd_cmd <= RD_READ;
            rd_group <= group_start;
            rd_pos <= pos;
          end
        end

        default: state <= A_RESYNC;
      endcase

      if (resync) begin
        state <= A_RESYNC;
      end
    end
  end

  // describe the read for the adder tree and the output
  assign read_mask = group_start ? (enable_q & ~(timed_out & ~holds)) : active;

  always_ff @(posedge clk) begin
    rd_last <= k_is_last;
    rd_mask <= read_mask;
    rd_user <= (group_start ? fetch_force : current_stale) || (read_mask != enable_q);
  end

  // latch the width and derive the group count and last subcarrier
  assign width_plus = {1'b0, width_q} + 10'd5;

  always_ff @(posedge clk) begin
    if (state == A_RESYNC) begin
      width_q <= width;
    end
    // ceil(width / 6) as (width + 5) * 171 / 1024, exact for every width below 510
    width_plus_q <= width_plus;
    group_product <= 16'(width_plus_q) * 16'd171;
    groups <= 6'(group_product >> 10);
    last_k <= {width_q, 3'd0} + {1'b0, width_q, 2'd0} - 12'd1;
  end

  // pick the lowest enabled partition that saw a slot start
  assign seen_enabled = (state == A_WAIT) ? (st_seen & enable_q) : 8'd0;

  always_ff @(posedge clk) begin
    for (int i = 7; i >= 0; i--) begin
      if (seen_enabled[i]) begin
        start_pos <= st_wpos[i];
        start_slot <= st_slot[i];
      end
    end
  end

  // step the read position
  always_ff @(posedge clk) begin
    k_is_last <= k == last_k;
    if (state == A_START) begin
      pos <= start_pos;
      k <= 12'd0;
      sub <= 7'd0;
      group <= 6'd0;
      symbol <= 4'd0;
      slot <= start_slot;
    end else if (launch) begin
      pos <= pos + 13'd1;
      if (k_is_last) begin
        k <= 12'd0;
        sub <= 7'd0;
        group <= 6'd0;
        if (symbol == 4'd13) begin
          symbol <= 4'd0;
          slot <= slot + 8'd1;
        end else begin
          symbol <= symbol + 4'd1;
        end
      end else begin
        k <= k + 12'd1;
        if (sub == 7'd71) begin
          sub <= 7'd0;
          group <= group + 6'd1;
        end else begin
          sub <= sub + 7'd1;
        end
      end
    end
  end

  // Keep at most one read in every READ_SPACING cycles. The start of a run counts as a read,
  // so that no read is decided before holds has seen the start position.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_count <= 2'd0;
    end else if (launch || (state == A_START)) begin
      spacing_count <= 2'(READ_SPACING - 1);
    end else if (spacing_count != 2'd0) begin
      spacing_count <= spacing_count - 2'd1;
    end
  end

  // count output credits, which live through a resync; beats dropped at a resync return theirs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(OUT_CREDITS);
    end else begin
      credits <= credits + CREDIT_BITS'(credit_return) + CREDIT_BITS'(credit_drop) - CREDIT_BITS'(launch);
    end
  end

  // prefetch the weights of the next group
  always_ff @(posedge clk) begin
    if (!rst_n || resync || (state == A_RESYNC)) begin
      fetch_pending <= 1'b0;
      next_ready <= 1'b0;
      target_new_slot <= 1'b0;
      fetch_force <= 1'b0;
      current_stale <= 1'b0;
      bank_busy <= 2'b00;
      wt_wait_count <= 16'd0;
      ev_wt_late <= 1'b0;
    end else begin
      ev_wt_late <= 1'b0;

      if (state == A_START) begin
        fetch_pending <= 1'b1;
        next_ready <= 1'b0;
        fetch_slot <= start_slot;
        fetch_group <= 6'd0;
        target_new_slot <= 1'b1;
        fetch_force <= 1'b0;
        wt_wait_count <= 16'd0;
      end else if (launch && group_start) begin
        // the read takes the broadcast weights, so move the target on
        fetch_pending <= 1'b1;
        next_ready <= 1'b0;
        current_stale <= fetch_force;
        ev_wt_late <= first_read && fetch_force;
        if ((group + 6'd1 < groups) && !k_is_last) begin
          fetch_group <= group + 6'd1;
          target_new_slot <= 1'b0;
        end else if (symbol == 4'd13) begin
          fetch_group <= 6'd0;
          fetch_slot <= slot + 8'd1;
          target_new_slot <= 1'b1;
          fetch_force <= 1'b0;
        end else begin
          fetch_group <= 6'd0;
          target_new_slot <= 1'b0;
        end
        wt_wait_count <= 16'd0;
      end else begin
        if (fetch_done) begin
          fetch_pending <= 1'b0;
          next_ready <= 1'b1;
        end

        // time out missing weights and fetch from the bank as it is
        if (weights_alone) begin
          if (wt_wait_count == wt_timeout) begin
            fetch_force <= 1'b1;
          end else begin
            wt_wait_count <= wt_wait_count + 16'd1;
          end
        end

        // fetch again from the completed block
        if (refetch) begin
          fetch_pending <= 1'b1;
          next_ready <= 1'b0;
          fetch_force <= 1'b0;
        end
      end

      // Hold a bank from the fetch of its slot's first group, or from the first read when the
      // weights timed out, so that the slot's own block can still be written before that read.
      if ((fetch_req && target_new_slot && !fetch_force) || first_read) begin
        bank_busy[fetch_slot[0]] <= 1'b1;
      end
      if (launch && slot_end) begin
        bank_busy[slot[0]] <= 1'b0;
      end
    end
  end

  // Time out a partition only while another enabled partition holds the position and the output
  // has room. While no enabled partition holds it the counts stand still and the read waits.
  // The weights are left out, since their own time-out waits for every active partition.
  assign part_counting = (credits != '0) && any_holder;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || (state != A_RUN) || !active[i] || holds[i] || launch) begin
        part_wait[i] <= 16'd0;
      end else if (part_counting) begin
        part_wait[i] <= part_wait[i] + 16'd1;
      end
      timeout_hit[i] <= active[i] && !holds[i] && part_counting && (part_wait[i] == timeout) && (state == A_RUN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == A_RESYNC)) begin
      timed_out <= 8'd0;
      ev_timeout <= 1'b0;
    end else begin
      ev_timeout <= |(timeout_hit & ~timed_out);
      if (launch && group_start) begin
        timed_out <= (timed_out & ~holds) | timeout_hit;
      end else begin
        timed_out <= timed_out | timeout_hit;
      end
    end
  end

endmodule
