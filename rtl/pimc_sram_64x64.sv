// ============================================================================
// pimc_sram_64x64.sv  Two-port 64x64 register file wrapper
// ============================================================================

module pimc_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // The write mask is active high (a 1 writes the bit). Every write here
  // replaces the whole word.
  localparam logic [63:0] WRITE_MASK = '1;

  logic read_clk;
  logic write_clk;

  // Each port is clocked only in cycles that use it. The schedule never
  // reads a word in the cycle that writes it, so the two clocks may
  // arrive a few ps apart.
  pimc_macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  pimc_macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (WRITE_MASK),
    .rdata_out (read_data)
  );

endmodule
