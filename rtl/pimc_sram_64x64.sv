// ============================================================================
// pimc_sram_64x64.sv  Two-port 64x64 register file wrapper
// ============================================================================

module pimc_sram_64x64 (
  input  logic        clk,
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

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (WRITE_MASK),
    .rdata_out (read_data)
  );

endmodule
