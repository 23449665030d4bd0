// Reset synchronizer
module ulc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are taken through two flops, because the
  // flops have no asynchronous reset. The reset must therefore be held
  // for at least three cycles of a running clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
