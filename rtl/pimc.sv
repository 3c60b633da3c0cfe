// ============================================================================
// pimc.sv  Passive-intermodulation canceller top level
// ============================================================================

module pimc #(
  parameter int ROT_CELLS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx1_valid,
  input  logic [15:0] tx1_i,
  input  logic [15:0] tx1_q,
  input  logic        tx2_valid,
  input  logic [15:0] tx2_i,
  input  logic [15:0] tx2_q,
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic reg_rst;

  pimc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  pimc_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .rst       (reg_rst)
  );

  // Chains are stitched after placement, so the scan pins are placeholders
  // in the RTL.
  assign scan_out = '0;

  // ==========================================================================
  // Register port and configuration
  // ==========================================================================

  logic         request;
  logic         request_write;
  logic [7:0]   request_address;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  acknowledge_rdata;
  logic         cancel_en;
  logic         adapt_en;
  logic         restart;
  logic [3:0]   delay;
  logic         delay_write;
  logic [22:0]  init_delta;
  logic         weight_activate;
  logic         overrun;
  logic         align_error;
  logic         busy;
  logic         idle;
  logic [15:0]  block_cycles;
  logic [479:0] active_weights;

  pimc_regport u_regport (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  pimc_config u_config (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .cancel_en         (cancel_en),
    .adapt_en          (adapt_en),
    .restart           (restart),
    .delay             (delay),
    .delay_write       (delay_write),
    .init_delta        (init_delta),
    .weight_activate   (weight_activate),
    .overrun           (overrun),
    .align_error       (align_error),
    .busy              (busy),
    .idle              (idle),
    .block_cycles      (block_cycles),
    .active_weights    (active_weights)
  );

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic        slot_tick;
  logic [21:2] slot_stage;
  logic [31:0] slot_sample;
  logic [2:0]  slot_refill;
  logic        slot_cancel;
  logic        pair_live;
  logic        pair_strobe;
  logic [31:0] pair_x1;
  logic [31:0] pair_x2;

  pimc_input u_input (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tx1_valid   (tx1_valid),
    .tx1_i       (tx1_i),
    .tx1_q       (tx1_q),
    .tx2_valid   (tx2_valid),
    .tx2_i       (tx2_i),
    .tx2_q       (tx2_q),
    .rx_valid    (rx_valid),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .cancel_en   (cancel_en),
    .delay       (delay),
    .delay_write (delay_write),
    .slot_tick   (slot_tick),
    .slot_stage  (slot_stage),
    .slot_sample (slot_sample),
    .slot_refill (slot_refill),
    .slot_cancel (slot_cancel),
    .pair_live   (pair_live),
    .pair_strobe (pair_strobe),
    .pair_x1     (pair_x1),
    .pair_x2     (pair_x2),
    .overrun     (overrun),
    .align_error (align_error)
  );

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  // These gates sit near the root, so that a stopped unit also stops the
  // clock trunk to its own leaf gates.
  logic product_active;
  logic filter_active;
  logic capture_active;
  logic product_clk;
  logic filter_clk;
  logic capture_clk;

  pimc_clock_gate u_product_unit_gate (
    .clk         (clk),
    .enable      (product_active | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  pimc_clock_gate u_filter_unit_gate (
    .clk         (clk),
    .enable      (filter_active | rst),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  pimc_clock_gate u_capture_unit_gate (
    .clk         (clk),
    .enable      (capture_active | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // ==========================================================================
  // Product array
  // ==========================================================================

  logic [107:0] newest_terms;
  logic [431:0] history;
  logic [1:0]   history_pointer;
  logic [3:0]   history_nonzero;
  logic [3:1]   tap_live;
  logic         terms_nonzero;

  pimc_product u_product (
    .clk             (product_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_stage      (slot_stage),
    .slot_refill     (slot_refill),
    .pair_live       (pair_live),
    .pair_strobe     (pair_strobe),
    .pair_x1         (pair_x1),
    .pair_x2         (pair_x2),
    .newest_terms    (newest_terms),
    .history         (history),
    .history_pointer (history_pointer),
    .history_nonzero (history_nonzero),
    .tap_live        (tap_live),
    .terms_nonzero   (terms_nonzero),
    .active          (product_active)
  );

  // ==========================================================================
  // Estimate filter
  // ==========================================================================

  logic        weight_write;
  logic [3:0]  weight_index;
  logic [19:0] weight_i;
  logic [19:0] weight_q;

  pimc_filter u_filter (
    .clk             (filter_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_stage      (slot_stage),
    .slot_sample     (slot_sample),
    .slot_cancel     (slot_cancel),
    .tap_live        (tap_live),
    .pair_live       (pair_live),
    .terms_nonzero   (terms_nonzero),
    .newest_terms    (newest_terms),
    .history         (history),
    .history_pointer (history_pointer),
    .weight_write    (weight_write),
    .weight_index    (weight_index),
    .weight_i        (weight_i),
    .weight_q        (weight_q),
    .weight_activate (weight_activate),
    .active_weights  (active_weights),
    .out_valid       (out_valid),
    .out_i           (out_i),
    .out_q           (out_q),
    .idle            (idle),
    .active          (filter_active)
  );

  // ==========================================================================
  // Capture unit
  // ==========================================================================

  logic [1:0]   buffer_full;
  logic [1:0]   buffer_take;
  logic [1:0]   buffer_release;
  logic         buffer_discard;
  logic         read_enable;
  logic         read_buffer;
  logic         read_received;
  logic [7:0]   read_address;
  logic [107:0] read_basis;
  logic [31:0]  read_sample;

  pimc_capture u_capture (
    .clk             (capture_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_stage      (slot_stage),
    .slot_sample     (slot_sample),
    .slot_refill     (slot_refill),
    .cancel_en       (cancel_en),
    .adapt_en        (adapt_en),
    .overrun         (overrun),
    .delay_write     (delay_write),
    .newest_terms    (newest_terms),
    .history         (history),
    .history_pointer (history_pointer),
    .history_nonzero (history_nonzero),
    .tap_live        (tap_live),
    .pair_live       (pair_live),
    .terms_nonzero   (terms_nonzero),
    .buffer_full     (buffer_full),
    .buffer_take     (buffer_take),
    .buffer_release  (buffer_release),
    .buffer_discard  (buffer_discard),
    .read_enable     (read_enable),
    .read_buffer     (read_buffer),
    .read_received   (read_received),
    .read_address    (read_address),
    .read_basis      (read_basis),
    .read_sample     (read_sample),
    .active          (capture_active)
  );

  // ==========================================================================
  // Rotation array
  // ==========================================================================

  pimc_rotation_array #(
    .ROT_CELLS (ROT_CELLS)
  ) u_rotation_array (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_tick       (slot_tick),
    .adapt_en        (adapt_en),
    .restart         (restart),
    .init_delta      (init_delta),
    .buffer_full     (buffer_full),
    .buffer_take     (buffer_take),
    .buffer_release  (buffer_release),
    .buffer_discard  (buffer_discard),
    .read_enable     (read_enable),
    .read_buffer     (read_buffer),
    .read_received   (read_received),
    .read_address    (read_address),
    .read_basis      (read_basis),
    .read_sample     (read_sample),
    .weight_write    (weight_write),
    .weight_index    (weight_index),
    .weight_i        (weight_i),
    .weight_q        (weight_q),
    .weight_activate (weight_activate),
    .busy            (busy),
    .block_cycles    (block_cycles)
  );

endmodule
