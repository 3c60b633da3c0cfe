// ============================================================================
// pimc_reset_sync.sv  Reset pin synchronizer
// ============================================================================

module pimc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  // No ASAP7 scan flop has an asynchronous reset, so the pin is sampled as a
  // level and both edges of the reset take effect two or three cycles later.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
