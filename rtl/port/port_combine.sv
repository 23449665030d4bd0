// Weight combiner

module port_combine #(
  parameter int COMPLEX_MULTIPLIERS = 1
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // weight broadcast, from the input register
  input  logic        wb_load,
  input  logic [1:0]  wb_beat,
  input  logic [31:0] wb_data,

  // samples from the aligner, x0 and x1 valid in the cycle after read_valid
  input  logic        read_valid,
  input  logic        read_group,
  input  logic [31:0] x0,
  input  logic [31:0] x1,

  // partial sums, these flops drive the partition outputs
  output logic        ps_valid,
  output logic        ps_layer,
  output logic [17:0] ps_re,
  output logic [17:0] ps_im
);

  logic [127:0] next_weights;
  logic [127:0] current_weights;
  logic [3:0]   beat_gclk;
  logic         current_gclk;

  // recode both sample parts into radix-4 digits {negative, two, one}
  function automatic logic [47:0] recode(input logic [31:0] sample);
    logic [47:0] digits;
    logic [16:0] part;
    digits = '0;
    for (int half = 0; half < 2; half++) begin
      part = {sample[16*half +: 16], 1'b0};
      for (int digit = 0; digit < 8; digit++) begin
        digits[24*half + 3*digit] = part[2*digit+1] ^ part[2*digit];
        digits[24*half + 3*digit + 1] = (part[2*digit+2] & ~part[2*digit+1] & ~part[2*digit])
                                      | (~part[2*digit+2] & part[2*digit+1] & part[2*digit]);
        digits[24*half + 3*digit + 2] = part[2*digit+2];
      end
    end
    return digits;
  endfunction

  // load the next weights a quarter a beat
  for (genvar beat = 0; beat < 4; beat++) begin : g_next
    ulc_clock_gate u_beat_gate (
      .clk     (clk),
      .enable  (wb_load && wb_beat == 2'(beat)),
      .scan_en (scan_en),
      .gclk    (beat_gclk[beat])
    );

    logic [31:0] quarter;

    always_ff @(posedge beat_gclk[beat]) begin
      quarter <= wb_data;
    end

    assign next_weights[32*beat +: 32] = quarter;
  end

  // move next to current when a group starts
  ulc_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (read_valid & read_group),
    .scan_en (scan_en),
    .gclk    (current_gclk)
  );

  always_ff @(posedge current_gclk) begin
    current_weights <= next_weights;
  end

  if (COMPLEX_MULTIPLIERS == 1) begin : g_single
    logic [3:0]         phase;
    logic [1:0]         done_first;
    logic [1:0]         done_second;
    logic [31:0]        weight;
    logic [47:0]        digits;
    logic [31:0]        sample_x1;
    logic               weight_load;
    logic               sample_load;
    logic               weight_gclk;
    logic               sample_gclk;
    logic               sample_x1_gclk;
    logic signed [24:0] product_re_high;
    logic signed [24:0] product_re_low;
    logic signed [24:0] product_im_high;
    logic signed [24:0] product_im_low;
    logic signed [24:0] delay_re_high [2];
    logic signed [24:0] delay_re_low [2];
    logic signed [24:0] delay_im_high [2];
    logic signed [24:0] delay_im_low [2];
    logic [17:0]        rounded_re;
    logic [17:0]        rounded_im;

    // step through four products a read (w00 x0, w10 x0, w01 x1, w11 x1)
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        phase <= 4'd0;
        done_first <= 2'd0;
        done_second <= 2'd0;
      end
      else begin
        phase <= {phase[2:0], read_valid};
        done_first <= phase[3:2];
        done_second <= done_first;
      end
    end

    // register each operand ahead of its product, so the multiplier starts from flops
    assign weight_load = read_valid | phase[0] | phase[1] | phase[2];
    assign sample_load = read_valid | phase[1];

    ulc_clock_gate u_weight_gate (
      .clk     (clk),
      .enable  (weight_load),
      .scan_en (scan_en),
      .gclk    (weight_gclk)
    );

    always_ff @(posedge weight_gclk) begin
      if (read_valid) begin
        weight <= read_group ? next_weights[31:0] : current_weights[31:0];
      end
      else if (phase[0]) begin
        weight <= current_weights[95:64];
      end
      else if (phase[1]) begin
        weight <= current_weights[63:32];
      end
      else begin
        weight <= current_weights[127:96];
      end
    end

    ulc_clock_gate u_sample_gate (
      .clk     (clk),
      .enable  (sample_load),
      .scan_en (scan_en),
      .gclk    (sample_gclk)
    );

    // recode the sample on its way into the operand flops
    always_ff @(posedge sample_gclk) begin
      digits <= recode(read_valid ? x0 : sample_x1);
    end

    ulc_clock_gate u_sample_x1_gate (
      .clk     (clk),
      .enable  (read_valid),
      .scan_en (scan_en),
      .gclk    (sample_x1_gclk)
    );

    always_ff @(posedge sample_x1_gclk) begin
      sample_x1 <= x1;
    end

    port_combine_multiply u_multiply (
      .clk             (clk),
      .weight          (weight),
      .digits          (digits),
      .product_re_high (product_re_high),
      .product_re_low  (product_re_low),
      .product_im_high (product_im_high),
      .product_im_low  (product_im_low)
    );

    // add each product to the one two cycles before it, which is the other antenna
    always_ff @(posedge clk) begin
      delay_re_high[0] <= product_re_high;
      delay_re_low[0] <= product_re_low;
      delay_im_high[0] <= product_im_high;
      delay_im_low[0] <= product_im_low;
      delay_re_high[1] <= delay_re_high[0];
      delay_re_low[1] <= delay_re_low[0];
      delay_im_high[1] <= delay_im_high[0];
      delay_im_low[1] <= delay_im_low[0];
    end

    port_combine_round u_round_re (
      .first_high  (delay_re_high[1]),
      .first_low   (delay_re_low[1]),
      .second_high (product_re_high),
      .second_low  (product_re_low),
      .result      (rounded_re)
    );

    port_combine_round u_round_im (
      .first_high  (delay_im_high[1]),
      .first_low   (delay_im_low[1]),
      .second_high (product_im_high),
      .second_low  (product_im_low),
      .result      (rounded_im)
    );

    always_ff @(posedge clk) begin
      ps_re <= rounded_re;
      ps_im <= rounded_im;
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        ps_valid <= 1'b0;
        ps_layer <= 1'b0;
      end
      else begin
        ps_valid <= done_second[0] | done_second[1];
        ps_layer <= done_second[1];
      end
    end
  end
  else if (COMPLEX_MULTIPLIERS == 2) begin : g_double
    logic [1:0]         phase;
    logic [1:0]         phase_first;
    logic [1:0]         phase_second;
    logic [31:0]        weight [2];
    logic [47:0]        digits [2];
    logic               weight_gclk;
    logic               sample_gclk;
    logic signed [24:0] product_re_high [2];
    logic signed [24:0] product_re_low [2];
    logic signed [24:0] product_im_high [2];
    logic signed [24:0] product_im_low [2];
    logic [17:0]        rounded_re;
    logic [17:0]        rounded_im;
    logic [17:0]        delay_re [2];
    logic [17:0]        delay_im [2];
    logic [1:0]         delay_valid;
    logic [1:0]         delay_layer;

    // step through both layers with one product per antenna a cycle
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        phase <= 2'd0;
        phase_first <= 2'd0;
        phase_second <= 2'd0;
      end
      else begin
        phase <= {phase[0], read_valid};
        phase_first <= phase;
        phase_second <= phase_first;
      end
    end

    // register the operands, layer 0 weights first
    ulc_clock_gate u_weight_gate (
      .clk     (clk),
      .enable  (read_valid | phase[0]),
      .scan_en (scan_en),
      .gclk    (weight_gclk)
    );

    always_ff @(posedge weight_gclk) begin
      if (read_valid) begin
        weight[0] <= read_group ? next_weights[31:0] : current_weights[31:0];
        weight[1] <= read_group ? next_weights[63:32] : current_weights[63:32];
      end
      else begin
        weight[0] <= current_weights[95:64];
        weight[1] <= current_weights[127:96];
      end
    end

    ulc_clock_gate u_sample_gate (
      .clk     (clk),
      .enable  (read_valid),
      .scan_en (scan_en),
      .gclk    (sample_gclk)
    );

    always_ff @(posedge sample_gclk) begin
      digits[0] <= recode(x0);
      digits[1] <= recode(x1);
    end

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_multiply
      port_combine_multiply u_multiply (
        .clk             (clk),
        .weight          (weight[antenna]),
        .digits          (digits[antenna]),
        .product_re_high (product_re_high[antenna]),
        .product_re_low  (product_re_low[antenna]),
        .product_im_high (product_im_high[antenna]),
        .product_im_low  (product_im_low[antenna])
      );
    end

    port_combine_round u_round_re (
      .first_high  (product_re_high[0]),
      .first_low   (product_re_low[0]),
      .second_high (product_re_high[1]),
      .second_low  (product_re_low[1]),
      .result      (rounded_re)
    );

    port_combine_round u_round_im (
      .first_high  (product_im_high[0]),
      .first_low   (product_im_low[0]),
      .second_high (product_im_high[1]),
      .second_low  (product_im_low[1]),
      .result      (rounded_im)
    );

    // delay two cycles to match the single multiplier latency
    always_ff @(posedge clk) begin
      delay_re[0] <= rounded_re;
      delay_im[0] <= rounded_im;
      delay_re[1] <= delay_re[0];
      delay_im[1] <= delay_im[0];
      ps_re <= delay_re[1];
      ps_im <= delay_im[1];
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        delay_valid <= 2'd0;
        delay_layer <= 2'd0;
        ps_valid <= 1'b0;
        ps_layer <= 1'b0;
      end
      else begin
        delay_valid <= {delay_valid[0], |phase_second};
        delay_layer <= {delay_layer[0], phase_second[1]};
        ps_valid <= delay_valid[1];
        ps_layer <= delay_layer[1];
      end
    end
  end

endmodule
