// Reset synchronizer with test-mode bypass.
module vdsp_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_stage1;  // may go metastable, feeds only sync_stage2
  logic sync_stage2;

  if (ASYNC_ASSERT) begin : g_async_assert

    // ASSERT AT ONCE, RELEASE ON CLK
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        sync_stage1 <= 1'b0;
        sync_stage2 <= 1'b0;
      end else begin
        sync_stage1 <= 1'b1;
        sync_stage2 <= sync_stage1;
      end
    end

  end else begin : g_sync_assert

    // Assertion and release are both resampled here, so a reset from the other
    // clock domain never reaches this domain's registers in mid-cycle.
    always_ff @(posedge clk) begin
      sync_stage1 <= rst_in_n;
      sync_stage2 <= sync_stage1;
    end

  end

  assign rst_out_n = test_mode ? rst_in_n : sync_stage2;

endmodule
