// Partial sum rounding

module port_combine_round (
  input  logic signed [24:0] first_high,
  input  logic signed [24:0] first_low,
  input  logic signed [24:0] second_high,
  input  logic signed [24:0] second_low,
  output logic [17:0]        result
);

  // the low 15 bits only carry into the kept bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]        scaled;

  // add both antennas, each as a high part weighted by 256 and a low part,
  // with the rounding term, then keep bits 33:15
  assign sum = (34'(first_high) <<< 8) + 34'(first_low) + (34'(second_high) <<< 8) + 34'(second_low)
             + 34'sd16384;
  assign scaled = sum[33:15];

  // clip to 18 bits
  always_comb begin
    if (scaled[18] == scaled[17]) begin
      result = scaled[17:0];
    end
    else if (scaled[18]) begin
      result = 18'h20000;
    end
    else begin
      result = 18'h1FFFF;
    end
  end

endmodule
