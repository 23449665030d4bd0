// Vectoring angle of a sum
module port_estimate_angle #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             start,
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic             done,
  output logic [15:0]      angle
);

  localparam int STAGES = 8;
  localparam int SHIFT_BITS = $clog2(WIDTH);
  localparam int SPLIT = 9;

  // arctangent of 2**-i in units of 2 pi / 65536
  localparam logic [15:0] ATAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic [STAGES:1]       stage_valid;
  logic                  negative;
  logic [WIDTH-1:0]      x_length;
  logic [WIDTH-1:0]      y_length;
  logic [WIDTH-1:0]      either_length;
  logic [SHIFT_BITS-1:0] shift;
  logic [WIDTH-1:0]      x_turned;
  logic [WIDTH-1:0]      y_turned;
  logic [15:0]           x_scaled;
  logic [15:0]           y_scaled;
  logic signed [15:0]    n_x;
  logic signed [15:0]    n_y;
  logic                  n_negative;
  logic                  first_up;
  logic signed [17:0]    x_base [7];
  logic signed [17:0]    y_base [7];
  logic [15:0]           angle_base [7];
  logic                  x_select [1:6];
  logic [SPLIT-1:0]      x_low [1:6];
  logic [17-SPLIT:0]     x_high [1:6][2];
  logic                  y_select [1:6];
  logic [SPLIT-1:0]      y_low [1:6];
  logic [17-SPLIT:0]     y_high [1:6][2];
  logic                  last_select;
  logic [1:0]            last_negative;
  logic [15:0]           cordic_angle [1:7];
  logic                  last_up;
  logic [15:0]           angle_plus;
  logic [15:0]           angle_minus;

  // sum of three rows as a sum and a carry row, {carry, sum}
  function automatic logic [35:0] compress(input logic [17:0] first, input logic [17:0] second,
                                           input logic [17:0] third);
    logic [17:0] sum;
    logic [16:0] carry;
    sum = first ^ second ^ third;
    carry = (first[16:0] & second[16:0]) | (first[16:0] & third[16:0]) | (second[16:0] & third[16:0]);
    return {carry, 1'b0, sum};
  endfunction

  // mask with the bit length of the magnitude
  // The magnitude of -2**j is one bit longer than its complement, so that case
  // is found from the bit pattern (ones followed only by zeros) and widened.
  function automatic logic [WIDTH-1:0] length_mask(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] folded;
    logic             power_of_two;
    folded = value ^ {WIDTH{value[WIDTH-1]}};
    power_of_two = value[WIDTH-1] && !(|(~value & {value[WIDTH-2:0], 1'b0}));
    return power_of_two ? {folded[WIDTH-2:0], 1'b1} : folded;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], start};
    end
  end

  // find the shift that leaves 15 magnitude bits
  assign x_length = length_mask(x);
  assign y_length = length_mask(y);
  assign either_length = x_length | y_length;

  always_comb begin
    shift = '0;
    for (int bit_index = 15; bit_index < WIDTH; bit_index++) begin
      if (either_length[bit_index]) begin
        shift = SHIFT_BITS'(bit_index - 14);
      end
    end
  end

  // scale, with the half-plane turn done as a complement
  // Negating a scaled value is its complement plus one. The complement is
  // taken before the shift and the plus one is added in the first iteration.
  assign negative = x[WIDTH-1];
  assign x_turned = x ^ {WIDTH{negative}};
  assign y_turned = y ^ {WIDTH{negative}};
  assign x_scaled = 16'($signed(x_turned) >>> shift);
  assign y_scaled = 16'($signed(y_turned) >>> shift);

  always_ff @(posedge clk) begin
    n_x <= x_scaled;
    n_y <= y_scaled;
    n_negative <= negative;
  end

  // iteration 0 with the plus ones of the turn
  assign first_up = n_negative ? (n_y >= -16'sd1) : (n_y >= 16'sd0);
  assign x_base[0] = {{2{n_x[15]}}, n_x};
  assign y_base[0] = {{2{n_y[15]}}, n_y};
  assign angle_base[0] = {n_negative, 15'd0};

  // rebuild the values that the last stage left in two halves
  for (genvar stage = 1; stage < 7; stage++) begin : g_value
    assign x_base[stage] = {x_select[stage] ? x_high[stage][1] : x_high[stage][0], x_low[stage]};
    assign y_base[stage] = {y_select[stage] ? y_high[stage][1] : y_high[stage][0], y_low[stage]};
    assign angle_base[stage] = cordic_angle[stage];
  end

  // two iterations a stage
  // The first iteration is left as a sum of two rows and a small carry, and
  // the shifted middle value as the shifted rows and the carry out of the bits
  // that the shift drops, which is exact. The rows are compressed to two, and
  // the final sum is stored as a low half, its carry and both high halves, so
  // that the next stage picks the high half instead of waiting for the carry.
  for (genvar stage = 0; stage < 7; stage++) begin : g_pair
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;
    logic                  first_dir;
    logic signed [17:0]    x_step;
    logic signed [17:0]    y_step;
    logic [1:0]            x_carry;
    logic [1:0]            y_carry;
    logic                  up;
    // only the sign and the carries are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0]    middle_y;
    logic [SECOND+1:0]     x_drop;
    logic [SECOND+1:0]     y_drop;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]            x_round;
    logic [1:0]            y_round;
    logic signed [17:0]    x_base_shifted;
    logic signed [17:0]    x_step_shifted;
    logic signed [17:0]    y_base_shifted;
    logic signed [17:0]    y_step_shifted;
    logic [17:0]           rows [4][5];
    logic [SPLIT:0]        low_sum [4];
    logic [17-SPLIT:0]     high_sum [4][2];
    logic [15:0]           next_up;
    logic [15:0]           next_down;

    // first iteration as rows
    if (stage == 0) begin : g_turn
      assign first_dir = first_up;
      assign x_step = first_up ? y_base[0] : ~y_base[0];
      assign x_carry = first_up ? {n_negative, 1'b0} : 2'd1;
      assign y_step = first_up ? ~x_base[0] : x_base[0];
      assign y_carry = first_up ? 2'd1 : {n_negative, 1'b0};
    end else begin : g_iterate
      logic signed [17:0] x_shifted;
      logic signed [17:0] y_shifted;

      assign first_dir = !y_base[stage][17];
      assign x_shifted = x_base[stage] >>> FIRST;
      assign y_shifted = y_base[stage] >>> FIRST;
      assign x_step = first_dir ? y_shifted : ~y_shifted;
      assign x_carry = {1'b0, !first_dir};
      assign y_step = first_dir ? ~x_shifted : x_shifted;
      assign y_carry = {1'b0, first_dir};
    end

    // direction of the second iteration
    assign middle_y = y_base[stage] + y_step + 18'(y_carry);
    assign up = !middle_y[17];

    // carries out of the bits that the shift drops
    assign x_drop = (SECOND+2)'(x_base[stage][SECOND-1:0]) + (SECOND+2)'(x_step[SECOND-1:0]) + (SECOND+2)'(x_carry);
    assign y_drop = (SECOND+2)'(y_base[stage][SECOND-1:0]) + (SECOND+2)'(y_step[SECOND-1:0]) + (SECOND+2)'(y_carry);
    assign x_round = x_drop[SECOND+1:SECOND];
    assign y_round = y_drop[SECOND+1:SECOND];
    assign x_base_shifted = x_base[stage] >>> SECOND;
    assign x_step_shifted = x_step >>> SECOND;
    assign y_base_shifted = y_base[stage] >>> SECOND;
    assign y_step_shifted = y_step >>> SECOND;

    // rows of x plus, x minus, y plus and y minus
    // A subtracted row is inverted, and its plus one joins the small row.
    assign rows[0][0] = x_base[stage];
    assign rows[0][1] = x_step;
    assign rows[0][2] = y_base_shifted;
    assign rows[0][3] = y_step_shifted;
    assign rows[0][4] = 18'(x_carry) + 18'(y_round);
    assign rows[1][0] = x_base[stage];
    assign rows[1][1] = x_step;
    assign rows[1][2] = ~y_base_shifted;
    assign rows[1][3] = ~y_step_shifted;
    assign rows[1][4] = 18'(x_carry) + 18'd2 - 18'(y_round);
    assign rows[2][0] = y_base[stage];
    assign rows[2][1] = y_step;
    assign rows[2][2] = x_base_shifted;
    assign rows[2][3] = x_step_shifted;
    assign rows[2][4] = 18'(y_carry) + 18'(x_round);
    assign rows[3][0] = y_base[stage];
    assign rows[3][1] = y_step;
    assign rows[3][2] = ~x_base_shifted;
    assign rows[3][3] = ~x_step_shifted;
    assign rows[3][4] = 18'(y_carry) + 18'd2 - 18'(x_round);

    for (genvar result = 0; result < 4; result++) begin : g_result
      logic [35:0] level_1;
      logic [35:0] level_2;
      logic [35:0] level_3;

      // compress five rows to two
      assign level_1 = compress(rows[result][0], rows[result][1], rows[result][2]);
      assign level_2 = compress(rows[result][3], level_1[17:0], level_1[35:18]);
      assign level_3 = compress(rows[result][4], level_2[17:0], level_2[35:18]);

      // add the low half, and the high half for either carry
      assign low_sum[result] = (SPLIT+1)'(level_3[SPLIT-1:0]) + (SPLIT+1)'(level_3[18+SPLIT-1:18]);
      assign high_sum[result][0] = level_3[17:SPLIT] + level_3[35:18+SPLIT];
      assign high_sum[result][1] = level_3[17:SPLIT] + level_3[35:18+SPLIT] + (18-SPLIT)'(1);
    end

    assign next_up = angle_base[stage] + (first_dir ? ATAN[FIRST] + ATAN[SECOND] : ATAN[SECOND] - ATAN[FIRST]);
    assign next_down = angle_base[stage] + (first_dir ? ATAN[FIRST] - ATAN[SECOND] : 16'd0 - ATAN[FIRST] - ATAN[SECOND]);

    // x plus with y minus, or x minus with y plus
    always_ff @(posedge clk) begin
      cordic_angle[stage+1] <= up ? next_up : next_down;
    end

    if (stage < 6) begin : g_store
      always_ff @(posedge clk) begin
        if (up) begin
          x_select[stage+1] <= low_sum[0][SPLIT];
          x_low[stage+1] <= low_sum[0][SPLIT-1:0];
          x_high[stage+1] <= high_sum[0];
          y_select[stage+1] <= low_sum[3][SPLIT];
          y_low[stage+1] <= low_sum[3][SPLIT-1:0];
          y_high[stage+1] <= high_sum[3];
        end else begin
          x_select[stage+1] <= low_sum[1][SPLIT];
          x_low[stage+1] <= low_sum[1][SPLIT-1:0];
          x_high[stage+1] <= high_sum[1];
          y_select[stage+1] <= low_sum[2][SPLIT];
          y_low[stage+1] <= low_sum[2][SPLIT-1:0];
          y_high[stage+1] <= high_sum[2];
        end
      end
    end else begin : g_sign
      // keep only the sign of the last y
      always_ff @(posedge clk) begin
        if (up) begin
          last_select <= low_sum[3][SPLIT];
          last_negative <= {high_sum[3][1][17-SPLIT], high_sum[3][0][17-SPLIT]};
        end else begin
          last_select <= low_sum[2][SPLIT];
          last_negative <= {high_sum[2][1][17-SPLIT], high_sum[2][0][17-SPLIT]};
        end
      end
    end

    // keep both outcomes of iteration 14 after the last pair
    // Iteration 14 moves the angle only, by one, and iteration 15 adds an
    // arctangent of 0, so the result is a choice between two flops.
    if (stage == 6) begin : g_last
      always_ff @(posedge clk) begin
        if (up) begin
          angle_plus <= next_up + ATAN[14];
          angle_minus <= next_up - ATAN[14];
        end else begin
          angle_plus <= next_down + ATAN[14];
          angle_minus <= next_down - ATAN[14];
        end
      end
    end
  end

  assign last_up = !last_negative[last_select];
  assign done = stage_valid[STAGES];
  assign angle = last_up ? angle_plus : angle_minus;

endmodule
