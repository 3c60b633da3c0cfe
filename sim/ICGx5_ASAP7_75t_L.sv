// ============================================================================
// ICGx5_ASAP7_75t_L.sv  Behavioural model of the leaf clock gate
// ============================================================================

// The clock tree stage puts this cell in place of the ICGx1 of each leaf
// gate. It follows the LVT cell's Liberty function: a latch open while CLK
// is low, GCLK = CLK & latch.
module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
