// ============================================================================
// pimc_sync.sv  Two-flop level synchronizer
// ============================================================================

module pimc_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // No reset, so that nothing but the foreign level reaches the first stage.
  // Every user of the output is held in reset for longer than two cycles.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
