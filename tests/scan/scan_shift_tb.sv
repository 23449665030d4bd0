// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, EXTRA and chain_length() come from the run's chain table
  `include "scan_chains.svh"

  localparam integer PERIOD = 10;
  localparam integer HISTORY = 8192;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] history [0:HISTORY-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer chain;
  integer cycle;
  integer length;
  integer failed;
  reg expected;

  scan_dut dut (.clock(clock), .scan_in(scan_in), .scan_out(scan_out));

  always #(PERIOD / 2) clock = ~clock;

  // Fill the patterns: a walking run of ones, then pseudo-random bits
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
      lfsr[chain] = 32'hACE1_0001 + 32'h9E37_79B9 * chain;
      errors[chain] = 0;
      compared[chain] = 0;
    end
    cycles = longest + EXTRA;
    if (cycles > HISTORY) begin
      $display("FAIL: chains of %0d flops exceed the history of %0d", longest, HISTORY);
      $fatal(1);
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < 16) begin
          history[cycle][chain] = (cycle % 8) < 3;
        end else begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          history[cycle][chain] = lfsr[chain][0];
        end
      end
    end
  end

  // Shift: drive on the falling edge, read scan_out before the next drive
  initial begin
    #1;
    $display("Shifting %0d cycles through %0d chains at %0d ns", cycles, CHAINS, PERIOD);
    scan_in = history[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length(chain);
        if (cycle >= length - 1) begin
          expected = history[cycle - length + 1][chain] ^ length[0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      if (cycle + 1 < cycles) scan_in = history[cycle + 1];
      if (cycle % 500 == 0) $display("  cycle %0d", cycle);
    end

    // Judge every chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_length(chain);
      if (length <= 0 || compared[chain] < EXTRA || errors[chain] != 0) begin
        failed = failed + 1;
        $display("chain %0d length %0d: %0d of %0d bits wrong  FAIL", chain, length, errors[chain], compared[chain]);
      end else if (length[0]) begin
        $display("chain %0d length %0d inverts: %0d bits checked  ok", chain, length, compared[chain]);
      end else begin
        $display("chain %0d length %0d keeps: %0d bits checked  ok", chain, length, compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("FAIL: %0d of %0d chains wrong", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS: %0d chains shift", CHAINS);
    $finish;
  end

endmodule
