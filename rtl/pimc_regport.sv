// ============================================================================
// pimc_regport.sv  Register port front end on reg_clk
// ============================================================================

module pimc_regport (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  // ==========================================================================
  // Acknowledge crossing
  // ==========================================================================

  logic acknowledge_sync;

  pimc_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A new request waits for the core's acknowledge of the previous one to
  // fall, which also drains an acknowledge left over from a transfer that a
  // register port reset cut short.
  logic start;
  logic finish;

  assign start  = reg_req & ~reg_ack & ~request & ~acknowledge_sync & ~reg_rst;
  assign finish = request & acknowledge_sync;

  // A host that drops reg_req before reg_ack (a host reset, for example)
  // abandons its request. The core still completes it, and its acknowledge
  // must not be taken for the host's next request.
  logic abandoned;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request   <= 1'b0;
      abandoned <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      request   <= start | (request & ~acknowledge_sync);
      abandoned <= request & (abandoned | ~reg_req);
      reg_ack   <= reg_req & (reg_ack | (finish & ~abandoned));
    end
  end

  // ==========================================================================
  // Request hold
  // ==========================================================================

  // These flops have no reset, and the reset is kept out of the gate enable.
  // The core may still be sampling them for a request that a register port
  // reset has just dropped, so they change only when a new request starts.
  logic request_clk;

  pimc_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= reg_write;
    request_address <= reg_addr;
    request_wdata   <= reg_wdata;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = finish | reg_rst;

  pimc_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= acknowledge_rdata;
    end
  end

endmodule
