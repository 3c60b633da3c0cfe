// ============================================================================
// pimc_rotation_array.sv  QR-RLS rotation array, cells and shared unit
// ============================================================================

module pimc_rotation_array
  import pimc_schedule_pkg::*;
#(
  parameter int ROT_CELLS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_tick,
  input  logic         adapt_en,
  input  logic         restart,
  input  logic [22:0]  init_delta,
  input  logic [1:0]   buffer_full,
  output logic [1:0]   buffer_take,
  output logic [1:0]   buffer_release,
  output logic         buffer_discard,
  output logic         read_enable,
  output logic         read_buffer,
  output logic         read_received,
  output logic [7:0]   read_address,
  input  logic [107:0] read_basis,
  input  logic [31:0]  read_sample,
  output logic         weight_write,
  output logic [3:0]   weight_index,
  output logic [19:0]  weight_i,
  output logic [19:0]  weight_q,
  output logic         weight_activate,
  output logic         busy,
  output logic [15:0]  block_cycles
);

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  logic array_enable;
  logic array_clk;

  pimc_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (rst | array_enable),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                  cancel;
  logic                  epoch;
  logic                  initializing;
  logic                  init_write;
  logic [5:0]            init_address;
  logic [ROT_CELLS-1:0]  issue_valid;
  step_t [ROT_CELLS-1:0] issue;

  pimc_sequencer #(
    .ROT_CELLS (ROT_CELLS)
  ) u_sequencer (
    .clk             (clk),
    .array_clk       (array_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_tick       (slot_tick),
    .adapt_en        (adapt_en),
    .restart         (restart),
    .buffer_full     (buffer_full),
    .buffer_take     (buffer_take),
    .buffer_release  (buffer_release),
    .buffer_discard  (buffer_discard),
    .read_enable     (read_enable),
    .read_buffer     (read_buffer),
    .read_received   (read_received),
    .read_address    (read_address),
    .last_weight     (weight_write & (weight_index == 4'd0)),
    .weight_activate (weight_activate),
    .busy            (busy),
    .block_cycles    (block_cycles),
    .array_enable    (array_enable),
    .cancel          (cancel),
    .epoch           (epoch),
    .initializing    (initializing),
    .init_write      (init_write),
    .init_address    (init_address),
    .issue_valid     (issue_valid),
    .issue           (issue)
  );

  // ==========================================================================
  // Shared reciprocal square root
  // ==========================================================================

  logic [ROT_CELLS-1:0]        rsqrt_request;
  logic [ROT_CELLS-1:0][23:0]  rsqrt_request_r;
  logic [ROT_CELLS-1:0][23:0]  rsqrt_request_x_i;
  logic [ROT_CELLS-1:0][23:0]  rsqrt_request_x_q;
  logic                        rsqrt_in_valid;
  logic [23:0]                 rsqrt_in_r;
  logic [23:0]                 rsqrt_in_x_i;
  logic [23:0]                 rsqrt_in_x_q;
  logic                        rsqrt_out_valid;
  logic [19:0]                 rsqrt_q;
  logic [23:0]                 rsqrt_root;

  // The schedule gives the unit to at most one cell in a cycle, so the
  // requests are merged by OR.
  always_comb begin
    rsqrt_in_valid = 1'b0;
    rsqrt_in_r     = '0;
    rsqrt_in_x_i   = '0;
    rsqrt_in_x_q   = '0;
    for (int k = 0; k < ROT_CELLS; k++) begin
      rsqrt_in_valid = rsqrt_in_valid | rsqrt_request[k];
      rsqrt_in_r     = rsqrt_in_r   | (rsqrt_request_r[k]   & {24{rsqrt_request[k]}});
      rsqrt_in_x_i   = rsqrt_in_x_i | (rsqrt_request_x_i[k] & {24{rsqrt_request[k]}});
      rsqrt_in_x_q   = rsqrt_in_x_q | (rsqrt_request_x_q[k] & {24{rsqrt_request[k]}});
    end
  end

  pimc_rsqrt u_rsqrt (
    .clk       (array_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (rsqrt_in_valid),
    .in_r      (rsqrt_in_r),
    .in_x_i    (rsqrt_in_x_i),
    .in_x_q    (rsqrt_in_x_q),
    .out_valid (rsqrt_out_valid),
    .out_q     (rsqrt_q),
    .out_r     (rsqrt_root)
  );

  // ==========================================================================
  // Weight bus
  // ==========================================================================

  logic [ROT_CELLS-1:0]       cell_weight_valid;
  logic [ROT_CELLS-1:0][3:0]  cell_weight_index;
  logic [ROT_CELLS-1:0][19:0] cell_weight_i;
  logic [ROT_CELLS-1:0][19:0] cell_weight_q;

  always_comb begin
    weight_write = 1'b0;
    weight_index = '0;
    weight_i     = '0;
    weight_q     = '0;
    for (int k = 0; k < ROT_CELLS; k++) begin
      weight_write = weight_write | cell_weight_valid[k];
      weight_index = weight_index | (cell_weight_index[k] & {4{cell_weight_valid[k]}});
      weight_i     = weight_i     | (cell_weight_i[k]     & {20{cell_weight_valid[k]}});
      weight_q     = weight_q     | (cell_weight_q[k]     & {20{cell_weight_valid[k]}});
    end
  end

  // ==========================================================================
  // Rotation cells
  // ==========================================================================

  logic [ROT_CELLS-1:0]       forward_write;
  logic [ROT_CELLS-1:0][3:0]  forward_entry;
  logic [ROT_CELLS-1:0][47:0] forward_data;

  for (genvar k = 0; k < ROT_CELLS; k++) begin : g_cell
    localparam int PREVIOUS = (k + ROT_CELLS - 1) % ROT_CELLS;

    pimc_rotation_cell #(
      .ROT_CELLS (ROT_CELLS),
      .CELL      (k)
    ) u_cell (
      .clk               (array_clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .cancel            (cancel),
      .epoch             (epoch),
      .initializing      (initializing),
      .issue_valid       (issue_valid[k]),
      .issue             (issue[k]),
      .init_write        (init_write),
      .init_address      (init_address),
      .init_delta        (init_delta),
      .read_basis        (read_basis),
      .read_sample       (read_sample),
      .rsqrt_valid       (rsqrt_request[k]),
      .rsqrt_r           (rsqrt_request_r[k]),
      .rsqrt_x_i         (rsqrt_request_x_i[k]),
      .rsqrt_x_q         (rsqrt_request_x_q[k]),
      .rsqrt_out_valid   (rsqrt_out_valid),
      .rsqrt_q           (rsqrt_q),
      .rsqrt_root        (rsqrt_root),
      .forward_in_write  (forward_write[PREVIOUS]),
      .forward_in_entry  (forward_entry[PREVIOUS]),
      .forward_in_data   (forward_data[PREVIOUS]),
      .forward_out_write (forward_write[k]),
      .forward_out_entry (forward_entry[k]),
      .forward_out_data  (forward_data[k]),
      .weight_valid      (cell_weight_valid[k]),
      .weight_index      (cell_weight_index[k]),
      .weight_i          (cell_weight_i[k]),
      .weight_q          (cell_weight_q[k]),
      .weight_bus_write  (weight_write),
      .weight_bus_index  (weight_index),
      .weight_bus_i      (weight_i),
      .weight_bus_q      (weight_q)
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst)
                   $onehot0(rsqrt_request));
  assert property (@(posedge clk) disable iff (rst)
                   $onehot0(cell_weight_valid));

endmodule
