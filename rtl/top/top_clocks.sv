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
  logic divider_q;
  logic core_sync_n;
  logic core_run_n;
  logic [4:0] core_hold;

  // hold the divider only while both domains are in reset
  ulc_reset_sync u_divider_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n | rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (divider_rst_n)
  );

  // divide clk_core by two
  // In simulation the clk_cfg flops take the values that clk_core flops get at the same
  // edge, while the chip takes the old ones. The register answer and the core reset state
  // change only on edges where clk_cfg falls, so of what the clk_cfg side reads only the
  // interrupt status can differ, by one clk_cfg cycle on cfg_irq.
  always_ff @(posedge clk_core) begin
    if (!divider_rst_n) begin
      divider_q <= 1'b0;
      clk_cfg_phase <= 1'b1;
    end else begin
      divider_q <= ~divider_q;
      clk_cfg_phase <= divider_q;
    end
  end

  // take clk_core in test
  ulc_clock_mux u_cfg_clock_mux (
    .clk0   (divider_q),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_cfg)
  );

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

  ulc_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_cfg_sync_n)
  );

endmodule
