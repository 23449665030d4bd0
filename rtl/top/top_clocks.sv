// Top clocks and resets

module top_clocks (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic clk_cfg,
  output logic clk_cfg_phase,
  output logic rst_core_sync_n,
  output logic rst_cfg_sync_n
);

  logic divider_rst_n;
  logic divider_run;
  logic cfg_enable;
  logic core_sync_n;
  logic core_run_n;
  logic [4:0] core_hold;

  // mark the end of a reset of both domains
  ulc_reset_sync u_divider_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n | rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (divider_rst_n)
  );

  // divide clk_core by two with a clock gate
  // The gate passes every second pulse of clk_core, so the clk_cfg registers
  // hang one gate below the clk_core tree and take their edges in the same
  // time step as the clk_core registers. In test mode the gate is held open.
  // The toggle runs through every reset, so that clk_cfg keeps running and the
  // configuration domain takes its reset while both resets are low. It is
  // cleared once, in the cycle after both resets have been low, which gives
  // it a known value in four-state simulation; that can skip one clk_cfg edge
  // and never shortens a clk_cfg period.
  always_ff @(posedge clk_core) begin
    divider_run <= divider_rst_n;
    if (divider_rst_n && !divider_run) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= ~cfg_enable;
    end
  end

  ulc_clock_gate u_cfg_gate (
    .clk     (clk_core),
    .enable  (cfg_enable),
    .scan_en (test_mode),
    .gclk    (clk_cfg)
  );

  // mark the core cycle that ends on a clk_cfg edge
  assign clk_cfg_phase = cfg_enable;

  // synchronize the domain resets
  ulc_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  // A core reset pulse shorter than the specified 32 ns is held for 32 cycles, because
  // the partitions take the reset a cycle after the top and a one-cycle reset lets their
  // partial sums in flight reach a top that has already left reset. The count is cleared
  // while both domain resets are low, as at power-up, because a count left to run down from
  // its power-up value stays unknown in four-state simulation and keeps the core reset
  // unknown after its release. A pulse of both resets together that is shorter than 32
  // cycles is therefore not stretched.
  always_ff @(posedge clk_core) begin
    if (!core_sync_n && core_run_n) begin
      core_hold <= 5'd31;
    end else if (!divider_rst_n) begin
      core_hold <= 5'd0;
    end else if (core_hold != 5'd0) begin
      core_hold <= core_hold - 5'd1;
    end
    core_run_n <= core_sync_n && (core_hold == 5'd0);
  end

  assign rst_core_sync_n = test_mode ? rst_core_n : core_run_n;

  // Synthesis once folded the bypass into the register enables that read this reset, with
  // a term that reads rst_cfg_n in functional mode, so the bypass is kept apart here.
  ulc_reset_sync #(
    .KEEP_BYPASS (1'b1)
  ) u_cfg_reset (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_cfg_sync_n)
  );

endmodule
