// Reset synchronizer
module ulc_reset_sync #(
  parameter bit KEEP_BYPASS = 1'b0
) (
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

  // Keep the bypass term on a net of its own where asked, so that synthesis cannot
  // build the choice with a consensus term that reads the raw reset whatever
  // test_mode is.
  generate
    if (KEEP_BYPASS) begin : g_kept
      (* keep *) logic bypass;

      assign bypass = test_mode & rst_async_n;
      assign rst_sync_n = bypass | (!test_mode & stage2);
    end else begin : g_plain
      assign rst_sync_n = test_mode ? rst_async_n : stage2;
    end
  endgenerate

endmodule
