// ============================================================================
// pimc_config.sv  Configuration and status registers on clk
// ============================================================================

module pimc_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  acknowledge_rdata,
  output logic         cancel_en,
  output logic         adapt_en,
  output logic         restart,
  output logic [3:0]   delay,
  output logic         delay_write,
  output logic [22:0]  init_delta,
  input  logic         weight_activate,
  input  logic         overrun,
  input  logic         align_error,
  input  logic         busy,
  input  logic         idle,
  input  logic [15:0]  block_cycles,
  input  logic [479:0] active_weights
);

  localparam logic [7:0]  ADDRESS_CONTROL      = 8'h00;
  localparam logic [7:0]  ADDRESS_DELAY        = 8'h01;
  localparam logic [7:0]  ADDRESS_INIT         = 8'h02;
  localparam logic [7:0]  ADDRESS_STATUS       = 8'h03;
  localparam logic [7:0]  ADDRESS_BLOCK_CYCLES = 8'h04;
  localparam logic [7:0]  ADDRESS_WEIGHT       = 8'h20;
  localparam int          WEIGHTS              = 12;
  localparam logic [22:0] INIT_RESET           = 23'h010000;

  // ==========================================================================
  // Request crossing
  // ==========================================================================

  logic request_sync;
  logic request_seen;
  logic request_rise;

  pimc_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign request_rise = request_sync & ~request_seen;

  // Direction, address and data are sampled once, on the synchronized rising
  // edge, and never while the front end may change them. No reset, so a
  // request that arrives during a core reset keeps its operands.
  logic        access_write;
  logic [7:0]  access_address;
  logic [22:0] access_wdata;
  logic        access_clear_align;
  logic        capture_clk;

  pimc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write       <= request_write;
    access_address     <= request_address;
    access_wdata       <= request_wdata[22:0];
    access_clear_align <= request_wdata[24];
  end

  // ==========================================================================
  // Access and acknowledge
  // ==========================================================================

  logic access;

  assign access = request_seen & ~acknowledge & ~rst;

  // The core reset reaches the acknowledge and its read data only once the
  // request is gone. A transfer acknowledged before a reset then completes
  // with its data, and a request seen during a reset waits for its end.
  always_ff @(posedge clk) begin
    acknowledge <= request_seen & (acknowledge | ~rst);
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic write_access;
  logic write_control;
  logic write_delay;
  logic write_init;
  logic write_status;

  assign write_access  = access & access_write;
  assign write_control = write_access & (access_address == ADDRESS_CONTROL);
  assign write_delay   = write_access & (access_address == ADDRESS_DELAY);
  assign write_init    = write_access & (access_address == ADDRESS_INIT);
  assign write_status  = write_access & (access_address == ADDRESS_STATUS);

  // ==========================================================================
  // CONTROL
  // ==========================================================================

  logic control_enable;
  logic control_clk;

  assign control_enable = write_control | rst;

  pimc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      cancel_en <= 1'b0;
      adapt_en  <= 1'b0;
    end else begin
      cancel_en <= access_wdata[0];
      adapt_en  <= access_wdata[1];
    end
  end

  // Strobes
  always_ff @(posedge clk) begin
    restart     <= write_control & access_wdata[2];
    delay_write <= write_delay;
  end

  // ==========================================================================
  // DELAY
  // ==========================================================================

  logic delay_enable;
  logic delay_clk;

  assign delay_enable = write_delay | rst;

  pimc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (rst) begin
      delay <= '0;
    end else begin
      delay <= access_wdata[3:0];
    end
  end

  // ==========================================================================
  // INIT
  // ==========================================================================

  logic init_enable;
  logic init_clk;

  assign init_enable = write_init | rst;

  pimc_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_enable),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (rst) begin
      init_delta <= INIT_RESET;
    end else begin
      init_delta <= access_wdata[22:0];
    end
  end

  // ==========================================================================
  // STATUS
  // ==========================================================================

  logic [15:0] status_activations;
  logic [7:0]  status_overruns;
  logic        status_align_error;

  // Activation count
  logic activations_enable;
  logic activations_clk;

  assign activations_enable = weight_activate | rst;

  pimc_clock_gate u_activations_gate (
    .clk         (clk),
    .enable      (activations_enable),
    .test_enable (scan_en),
    .gated_clk   (activations_clk)
  );

  always_ff @(posedge activations_clk) begin
    if (rst) begin
      status_activations <= '0;
    end else begin
      status_activations <= status_activations + 16'd1;
    end
  end

  // Error flags
  // An event in the cycle of a clearing write is kept, and every earlier
  // one is cleared, including those counted after the host's last read.
  logic clear_overruns;
  logic clear_align_error;
  logic errors_enable;
  logic errors_clk;

  assign clear_overruns    = write_status & access_wdata[16];
  assign clear_align_error = write_status & access_clear_align;
  assign errors_enable     = overrun | align_error | write_status | rst;

  pimc_clock_gate u_errors_gate (
    .clk         (clk),
    .enable      (errors_enable),
    .test_enable (scan_en),
    .gated_clk   (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    if (rst) begin
      status_overruns <= '0;
    end else if (clear_overruns) begin
      status_overruns <= {7'd0, overrun};
    end else if (overrun & (status_overruns != 8'hff)) begin
      status_overruns <= status_overruns + 8'd1;
    end
  end

  always_ff @(posedge errors_clk) begin
    if (rst) begin
      status_align_error <= 1'b0;
    end else if (align_error) begin
      status_align_error <= 1'b1;
    end else if (clear_align_error) begin
      status_align_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic        weight_hit;
  logic [3:0]  weight_index;
  logic [19:0] weight_value;
  logic [31:0] read_data;

  assign weight_hit   = (access_address >= ADDRESS_WEIGHT) & (access_address < ADDRESS_WEIGHT + 8'(2 * WEIGHTS));
  assign weight_index = access_address[4:1];

  always_comb begin
    weight_value = '0;
    for (int k = 0; k < WEIGHTS; k++) begin
      if (weight_index == 4'(k)) begin
        weight_value = access_address[0] ? active_weights[40 * k +: 20] : active_weights[40 * k + 20 +: 20];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (weight_hit) begin
      read_data = {{12{weight_value[19]}}, weight_value};
    end else begin
      case (access_address)
        ADDRESS_CONTROL:      read_data = {30'd0, adapt_en, cancel_en};
        ADDRESS_DELAY:        read_data = {28'd0, delay};
        ADDRESS_INIT:         read_data = {9'd0, init_delta};
        ADDRESS_STATUS:       read_data = {5'd0, idle, busy, status_align_error, status_overruns, status_activations};
        ADDRESS_BLOCK_CYCLES: read_data = {16'd0, block_cycles};
        default:              read_data = '0;
      endcase
    end
  end

  // ==========================================================================
  // Read data hold
  // ==========================================================================

  // Loaded at the access and held while the acknowledge is high. A write
  // returns zero.
  logic rdata_reset;
  logic rdata_enable;
  logic rdata_clk;

  assign rdata_reset  = rst & ~request_seen;
  assign rdata_enable = access | rdata_reset;

  pimc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rdata_reset | access_write) begin
      acknowledge_rdata <= '0;
    end else begin
      acknowledge_rdata <= read_data;
    end
  end

endmodule
