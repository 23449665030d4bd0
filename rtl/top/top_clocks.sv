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

  // hold the divider only while both domains are in reset
  ulc_reset_sync u_divider_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n | rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (divider_rst_n)
  );

  // divide clk_core by two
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
    .rst_sync_n  (rst_core_sync_n)
  );

  ulc_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_cfg_sync_n)
  );

endmodule
