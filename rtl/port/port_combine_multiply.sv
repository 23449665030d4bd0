// Complex multiplier, two stages

module port_combine_multiply (
  input  logic               clk,
  input  logic [31:0]        weight,
  // radix-4 digits of the sample, {negative, two, one} each, real part first
  input  logic [47:0]        digits,
  output logic signed [24:0] product_re_high,
  output logic signed [24:0] product_re_low,
  output logic signed [24:0] product_im_high,
  output logic signed [24:0] product_im_low
);

  logic signed [17:0] weight_re;
  logic signed [17:0] weight_im;

  logic signed [23:0] rr_high;
  logic signed [23:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ir_low;

  assign weight_re = 18'(signed'(weight[15:0]));
  assign weight_im = 18'(signed'(weight[31:16]));

  // sum four digit rows of one weight part
  // The digits arrive recoded from flops, so each row is a plain choice of
  // zero, the weight or twice the weight, inverted with a carry when negative.
  function automatic logic signed [23:0] digit_sum(input logic signed [17:0] value, input logic [11:0] group);
    logic signed [23:0] total;
    logic signed [17:0] magnitude;
    logic signed [17:0] row;
    total = '0;
    for (int digit = 0; digit < 4; digit++) begin
      if (group[3*digit]) begin
        magnitude = value;
      end
      else if (group[3*digit+1]) begin
        magnitude = value <<< 1;
      end
      else begin
        magnitude = '0;
      end
      row = group[3*digit+2] ? ~magnitude : magnitude;
      total = total + ((24'(row) + 24'(group[3*digit+2])) <<< (2 * digit));
    end
    return total;
  endfunction

  // form eight products of a weight part and four sample digits
  always_ff @(posedge clk) begin
    rr_low <= digit_sum(weight_re, digits[11:0]);
    rr_high <= digit_sum(weight_re, digits[23:12]);
    ii_low <= digit_sum(weight_im, digits[35:24]);
    ii_high <= digit_sum(weight_im, digits[47:36]);
    ri_low <= digit_sum(weight_re, digits[35:24]);
    ri_high <= digit_sum(weight_re, digits[47:36]);
    ir_low <= digit_sum(weight_im, digits[11:0]);
    ir_high <= digit_sum(weight_im, digits[23:12]);
  end

  // sum the parts of equal weight, leaving the high part to the rounding
  always_ff @(posedge clk) begin
    product_re_high <= 25'(rr_high) - 25'(ii_high);
    product_re_low <= 25'(rr_low) - 25'(ii_low);
    product_im_high <= 25'(ri_high) + 25'(ir_high);
    product_im_low <= 25'(ri_low) + 25'(ir_low);
  end

endmodule
