// Clock multiplexer

module ulc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // select is static in every mode, so no glitch-free switch is needed
  assign clk = select ? clk1 : clk0;

endmodule
