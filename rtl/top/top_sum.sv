// Partial sum adder tree

module top_sum (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              resync,

  // partial sums, straight from the partitions and registered here
  input  logic [7:0]        ps_valid,
  input  logic [7:0]        ps_layer,
  input  logic [7:0][17:0]  port_ps_re,
  input  logic [7:0][17:0]  port_ps_im,

  // read launch register
  input  logic [1:0]        rd_cmd,
  input  logic [7:0]        rd_mask,
  input  logic              rd_user,
  input  logic              rd_last,
  input  logic [7:0]        enable_mask,
  input  logic [2:0]        out_shift,

  // combined beat
  output logic              sum_valid,
  output logic [63:0]       sum_data,
  output logic              sum_last,
  output logic              sum_user,
  output logic              sum_drop
);

  import ulc_pkg::*;

  // layer 0 reaches the top flop ten cycles after the read launch
  localparam int LAYER0_DELAY = 10;
  localparam int BEAT_DELAY = LAYER0_DELAY + 5;

  logic [BEAT_DELAY:1] launch_valid;
  logic [BEAT_DELAY:1] launch_live;
  logic resync_q;
  logic [LAYER0_DELAY:1][7:0] launch_mask;
  logic [BEAT_DELAY:1] launch_user;
  logic [BEAT_DELAY:1] launch_last;

  logic [7:0] mask_next;
  logic [7:0][17:0] ps_re;
  logic [7:0][17:0] ps_im;
  logic [3:0][18:0] stage1_re;
  logic [3:0][18:0] stage1_im;
  logic [1:0][19:0] stage2_re;
  logic [1:0][19:0] stage2_im;
  logic [21:0] stage3_re;
  logic [21:0] stage3_im;
  logic [15:0] round_re;
  logic [15:0] round_im;
  logic [15:0] layer0_re;
  logic [15:0] layer0_im;
  logic [2:0] beat_shift;
  logic [2:0] saturate_shift;
  logic [21:0] round_term;
  logic [21:0] last_re_a;
  logic [21:0] last_re_b;
  logic [21:0] last_im_a;
  logic [21:0] last_im_b;
  logic [21:0] save_re_sum;
  logic [21:0] save_re_carry;
  logic [21:0] save_im_sum;
  logic [21:0] save_im_carry;

  // Add with a parallel prefix carry network. Synthesis maps a plain add to a ripple of
  // full adders, which is too slow for 19 bits and more in one stage. Narrower sums take
  // the low bits, and the logic of the unused top bits is removed.
  function automatic logic [21:0] prefix_add(input logic [21:0] a, input logic [21:0] b);
    logic [21:0] generate_bits;
    logic [21:0] propagate_bits;
    logic [21:0] group_generate;
    logic [21:0] group_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 22; i++) begin
        if (((i >> level) & 1) == 1) begin
          logic [4:0] j;
          j = 5'(((i >> level) << level) - 1);
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end
    return propagate_bits ^ {group_generate[20:0], 1'b0};
  endfunction

  // carry the read's mask and flags along the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= {launch_valid[BEAT_DELAY-1:1], rd_cmd == RD_READ};
    end
  end

  always_ff @(posedge clk) begin
    launch_mask <= {launch_mask[LAYER0_DELAY-1:1], rd_mask};
    launch_user <= {launch_user[BEAT_DELAY-1:1], rd_user};
    launch_last <= {launch_last[BEAT_DELAY-1:1], rd_last};
  end

  // Beats of reads launched before a resync are dropped ahead of the output, so that
  // the previous alignment does not run on into the new one. The read that the launch
  // register takes in the resync cycle is one of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_live <= '0;
      resync_q <= 1'b0;
    end else begin
      resync_q <= resync;
      if (resync) begin
        launch_live <= '0;
      end else begin
        launch_live <= {launch_live[BEAT_DELAY-1:1], (rd_cmd == RD_READ) && !resync_q};
      end
    end
  end

  // Disabled and timed-out partitions are zeroed as the partial sums are captured, a cycle
  // ahead of the first adder, to keep the mask select out of the carry chain.
  assign mask_next = launch_valid[LAYER0_DELAY-1] ? launch_mask[LAYER0_DELAY-1] : launch_mask[LAYER0_DELAY];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      ps_re[i] <= mask_next[i] ? port_ps_re[i] : 18'd0;
      ps_im[i] <= mask_next[i] ? port_ps_im[i] : 18'd0;
    end
  end

  // Add the pairs of one row. Partition 2k is the south one of column k and 2k+1 the
  // north one, so pairs within a column would carry every partial sum across the die's
  // height in the first stage. Pairs within a row keep the first two stages in their
  // row's half of the top column, and only the last stage crosses between the rows.
  // Stage 1 holds the sums of partitions {0,2}, {4,6}, {1,3} and {5,7}, and stage 2
  // those of the south row and the north row.
  localparam int PAIR_FIRST[4] = '{0, 4, 1, 5};
  localparam int PAIR_SECOND[4] = '{2, 6, 3, 7};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      stage1_re[i] <= 19'(prefix_add({{4{ps_re[PAIR_FIRST[i]][17]}}, ps_re[PAIR_FIRST[i]]},
                                     {{4{ps_re[PAIR_SECOND[i]][17]}}, ps_re[PAIR_SECOND[i]]}));
      stage1_im[i] <= 19'(prefix_add({{4{ps_im[PAIR_FIRST[i]][17]}}, ps_im[PAIR_FIRST[i]]},
                                     {{4{ps_im[PAIR_SECOND[i]][17]}}, ps_im[PAIR_SECOND[i]]}));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      stage2_re[i] <= 20'(prefix_add({{3{stage1_re[2*i][18]}}, stage1_re[2*i]}, {{3{stage1_re[2*i+1][18]}}, stage1_re[2*i+1]}));
      stage2_im[i] <= 20'(prefix_add({{3{stage1_im[2*i][18]}}, stage1_im[2*i]}, {{3{stage1_im[2*i+1][18]}}, stage1_im[2*i+1]}));
    end
  end

  // Take the shift once a beat, as layer 0 enters the second adder stage, and delay it by a
  // cycle for the saturation stage. The rounding term and the shift of both layers then use
  // one value, although out_shift can change in any cycle.
  always_ff @(posedge clk) begin
    if (launch_valid[LAYER0_DELAY+1]) begin
      beat_shift <= out_shift;
    end
    saturate_shift <= beat_shift;
  end

  // add the rounding term with the last pair
  assign round_term = (beat_shift == 3'd0) ? 22'd0 : (22'd1 << (beat_shift - 3'd1));

  // reduce the three terms to two, then add
  assign last_re_a = {{2{stage2_re[0][19]}}, stage2_re[0]};
  assign last_re_b = {{2{stage2_re[1][19]}}, stage2_re[1]};
  assign last_im_a = {{2{stage2_im[0][19]}}, stage2_im[0]};
  assign last_im_b = {{2{stage2_im[1][19]}}, stage2_im[1]};
  assign save_re_sum = last_re_a ^ last_re_b ^ round_term;
  assign save_re_carry = {(last_re_a[20:0] & last_re_b[20:0]) | (last_re_a[20:0] & round_term[20:0]) | (last_re_b[20:0] & round_term[20:0]), 1'b0};
  assign save_im_sum = last_im_a ^ last_im_b ^ round_term;
  assign save_im_carry = {(last_im_a[20:0] & last_im_b[20:0]) | (last_im_a[20:0] & round_term[20:0]) | (last_im_b[20:0] & round_term[20:0]), 1'b0};

  always_ff @(posedge clk) begin
    stage3_re <= prefix_add(save_re_sum, save_re_carry);
    stage3_im <= prefix_add(save_im_sum, save_im_carry);
  end

  // shift and saturate
  function automatic logic [15:0] shift_saturate(input logic [21:0] value, input logic [2:0] shift);
    logic signed [21:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 22'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    round_re <= shift_saturate(stage3_re, saturate_shift);
    round_im <= shift_saturate(stage3_im, saturate_shift);
    layer0_re <= round_re;
    layer0_im <= round_im;
  end

  // the beat is complete when layer 1 leaves the rounding stage
  assign sum_valid = launch_valid[BEAT_DELAY] && launch_live[BEAT_DELAY] && !resync;
  assign sum_drop = launch_valid[BEAT_DELAY] && !sum_valid;
  assign sum_data = {round_im, round_re, layer0_im, layer0_re};
  assign sum_last = launch_last[BEAT_DELAY];
  assign sum_user = launch_user[BEAT_DELAY];

  // arm the checks once a reset has been seen
  // From a random power-up state the reset synchronizer can read inactive for
  // the first cycles, so the checks wait for the reset to have acted once.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // every enabled partition delivers in the same cycle, and when the top expects it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    ((ps_valid & enable_mask) == 8'd0) || ((ps_valid & enable_mask) == enable_mask));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    ((ps_valid & enable_mask) == 8'd0)
    || (launch_valid[LAYER0_DELAY] && ((ps_layer & enable_mask) == 8'd0))
    || (launch_valid[LAYER0_DELAY+1] && ((ps_layer & enable_mask) == enable_mask)));

endmodule
