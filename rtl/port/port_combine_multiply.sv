// Complex multiplier, two stages

module port_combine_multiply (
  input  logic               clk,
  input  logic [31:0]        weight,
  input  logic [31:0]        sample,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [7:0]  sample_re_high;
  logic signed [7:0]  sample_im_high;
  logic signed [8:0]  sample_re_low;
  logic signed [8:0]  sample_im_low;

  logic signed [23:0] rr_high;
  logic signed [23:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ir_low;

  logic signed [32:0] rr_high_wide;
  logic signed [32:0] rr_low_wide;
  logic signed [32:0] ii_high_wide;
  logic signed [32:0] ii_low_wide;
  logic signed [32:0] ri_high_wide;
  logic signed [32:0] ri_low_wide;
  logic signed [32:0] ir_high_wide;
  logic signed [32:0] ir_low_wide;

  assign weight_re = weight[15:0];
  assign weight_im = weight[31:16];
  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];

  // split each sample part into a signed high byte and an unsigned low byte
  assign sample_re_high = sample_re[15:8];
  assign sample_im_high = sample_im[15:8];
  assign sample_re_low = {1'b0, sample_re[7:0]};
  assign sample_im_low = {1'b0, sample_im[7:0]};

  // form eight 16 x 8 products
  always_ff @(posedge clk) begin
    rr_high <= weight_re * sample_re_high;
    rr_low <= weight_re * sample_re_low;
    ii_high <= weight_im * sample_im_high;
    ii_low <= weight_im * sample_im_low;
    ri_high <= weight_re * sample_im_high;
    ri_low <= weight_re * sample_im_low;
    ir_high <= weight_im * sample_re_high;
    ir_low <= weight_im * sample_re_low;
  end

  // weigh the high bytes and sum both parts
  assign rr_high_wide = {{1{rr_high[23]}}, rr_high, 8'd0};
  assign ii_high_wide = {{1{ii_high[23]}}, ii_high, 8'd0};
  assign ri_high_wide = {{1{ri_high[23]}}, ri_high, 8'd0};
  assign ir_high_wide = {{1{ir_high[23]}}, ir_high, 8'd0};
  assign rr_low_wide = {{9{rr_low[23]}}, rr_low};
  assign ii_low_wide = {{9{ii_low[23]}}, ii_low};
  assign ri_low_wide = {{9{ri_low[23]}}, ri_low};
  assign ir_low_wide = {{9{ir_low[23]}}, ir_low};

  always_ff @(posedge clk) begin
    product_re <= rr_high_wide + rr_low_wide - ii_high_wide - ii_low_wide;
    product_im <= ri_high_wide + ri_low_wide + ir_high_wide + ir_low_wide;
  end

endmodule
