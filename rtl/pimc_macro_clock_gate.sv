// ============================================================================
// pimc_macro_clock_gate.sv  Clock gate of one SRAM clock pin
// ============================================================================

// A macro clock pin is 25 fF, which the ICGx1 of pimc_clock_gate drives at
// about 290 ps of slew at SS. ICGx8DC drives it at about 41 ps and arrives a
// little ahead of the clock buffer that it replaces.
module pimc_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
