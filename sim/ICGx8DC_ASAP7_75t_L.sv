// ============================================================================
// ICGx8DC_ASAP7_75t_L.sv  Behavioural model of the strong kit clock gate
// ============================================================================

// The kit ships a model of the RVT gate only. This one follows the LVT
// cell's Liberty function: a latch open while CLK is low, GCLK = CLK & latch.
module ICGx8DC_ASAP7_75t_L (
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
