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
  logic signed [17:0]    turned_sum;
  logic                  first_up;
  logic signed [17:0]    first_x;
  logic signed [17:0]    first_y;
  logic [15:0]           first_angle;
  logic signed [17:0]    cordic_x [1:7];
  logic signed [17:0]    cordic_y [1:7];
  logic [15:0]           cordic_angle [1:7];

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
  assign turned_sum = 18'(n_x) + 18'(n_y) + {16'd0, n_negative, 1'b0};
  assign first_up = n_negative ? (n_y >= -16'sd1) : (n_y >= 16'sd0);

  always_comb begin
    if (first_up) begin
      first_x = turned_sum;
      first_y = 18'(n_y) - 18'(n_x);
      first_angle = {n_negative, 15'd0} + ATAN[0];
    end else begin
      first_x = 18'(n_x) - 18'(n_y);
      first_y = turned_sum;
      first_angle = {n_negative, 15'd0} - ATAN[0];
    end
  end

  // iteration 1 follows in the same stage
  always_ff @(posedge clk) begin
    if (first_y >= 0) begin
      cordic_x[1] <= first_x + (first_y >>> 1);
      cordic_y[1] <= first_y - (first_x >>> 1);
      cordic_angle[1] <= first_angle + ATAN[1];
    end else begin
      cordic_x[1] <= first_x - (first_y >>> 1);
      cordic_y[1] <= first_y + (first_x >>> 1);
      cordic_angle[1] <= first_angle - ATAN[1];
    end
  end

  // run iterations 2 to 13, two per stage
  for (genvar stage = 1; stage < 7; stage++) begin : g_cordic
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;
    logic signed [17:0] middle_x;
    logic signed [17:0] middle_y;
    logic [15:0]        middle_angle;

    always_comb begin
      if (cordic_y[stage] >= 0) begin
        middle_x = cordic_x[stage] + (cordic_y[stage] >>> FIRST);
        middle_y = cordic_y[stage] - (cordic_x[stage] >>> FIRST);
        middle_angle = cordic_angle[stage] + ATAN[FIRST];
      end else begin
        middle_x = cordic_x[stage] - (cordic_y[stage] >>> FIRST);
        middle_y = cordic_y[stage] + (cordic_x[stage] >>> FIRST);
        middle_angle = cordic_angle[stage] - ATAN[FIRST];
      end
    end

    always_ff @(posedge clk) begin
      if (middle_y >= 0) begin
        cordic_x[stage+1] <= middle_x + (middle_y >>> SECOND);
        cordic_y[stage+1] <= middle_y - (middle_x >>> SECOND);
        cordic_angle[stage+1] <= middle_angle + ATAN[SECOND];
      end else begin
        cordic_x[stage+1] <= middle_x - (middle_y >>> SECOND);
        cordic_y[stage+1] <= middle_y + (middle_x >>> SECOND);
        cordic_angle[stage+1] <= middle_angle - ATAN[SECOND];
      end
    end
  end

  // iteration 14 moves the angle only; iteration 15 adds an arctangent of 0
  assign done = stage_valid[STAGES];
  assign angle = (cordic_y[7] >= 0) ? cordic_angle[7] + ATAN[14] : cordic_angle[7] - ATAN[14];

endmodule
