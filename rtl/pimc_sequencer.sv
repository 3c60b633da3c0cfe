// ============================================================================
// pimc_sequencer.sv  Adaptation sequencer, block events and schedule
// ============================================================================

module pimc_sequencer
  import pimc_schedule_pkg::*;
#(
  parameter int ROT_CELLS = 2
) (
  input  logic                        clk,
  input  logic                        array_clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        slot_tick,
  input  logic                        adapt_en,
  input  logic                        restart,
  input  logic [1:0]                  buffer_full,
  output logic [1:0]                  buffer_take,
  output logic [1:0]                  buffer_release,
  output logic                        buffer_discard,

  output logic                        read_enable,
  output logic                        read_buffer,
  output logic                        read_received,
  output logic [7:0]                  read_address,

  input  logic                        last_weight,
  output logic                        weight_activate,
  output logic                        busy,
  output logic [15:0]                 block_cycles,

  output logic                        array_enable,
  output logic                        cancel,
  output logic                        epoch,
  output logic                        initializing,
  output logic                        init_write,
  output logic [5:0]                  init_address,
  output logic [ROT_CELLS-1:0]        issue_valid,
  output step_t [ROT_CELLS-1:0]       issue
);

  localparam int PERIOD         = period(ROT_CELLS);
  localparam int LAST_PERIOD    = 63 + lag_max(ROT_CELLS);
  localparam int BACKSUB_START  = backsub_start(ROT_CELLS);
  localparam int BACKSUB_LENGTH = backsub_length(ROT_CELLS);
  localparam int ACTIVATION     = 734;

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_ROTATE,
    MODE_BACKSUB,
    MODE_DISCARD,
    MODE_INIT
  } mode_t;

  mode_t       mode;
  logic [6:0]  phase;
  logic [6:0]  period_count;
  logic [13:0] block_time;
  logic [7:0]  backsub_index;
  logic [5:0]  init_count;

  // ==========================================================================
  // Block events at slot boundaries
  // ==========================================================================

  logic       current;
  logic       last_taken;
  logic [9:0] slot_count;
  logic       activation;
  logic       start;
  logic       chosen;
  logic       event_clk;

  assign activation = slot_tick & !restart & busy & (slot_count == 10'(ACTIVATION - 1));
  assign start      = slot_tick & !restart & adapt_en & (mode == MODE_IDLE) &
                      (!busy | activation) & (buffer_full != 2'b00);
  assign chosen     = (buffer_full == 2'b11) ? !last_taken : buffer_full[1];

  assign buffer_take     = start ? (2'b01 << chosen) : 2'b00;
  assign buffer_release  = activation ? (2'b01 << current) : 2'b00;
  assign weight_activate = activation;

  pimc_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (rst | slot_tick | restart),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst | restart) begin
      busy       <= 1'b0;
      slot_count <= '0;
      current    <= 1'b0;
      last_taken <= 1'b1;
    end else if (slot_tick) begin
      if (start) begin
        busy       <= 1'b1;
        slot_count <= '0;
        current    <= chosen;
        last_taken <= chosen;
      end else if (activation) begin
        busy <= 1'b0;
      end else if (busy) begin
        slot_count <= slot_count + 10'd1;
      end
    end
  end

  // ==========================================================================
  // Mode and counters
  // ==========================================================================

  assign array_enable   = (mode != MODE_IDLE) | start | restart;
  assign cancel         = restart;
  assign buffer_discard = (mode == MODE_DISCARD);
  assign initializing   = (mode == MODE_INIT) | (mode == MODE_DISCARD);
  assign init_write     = (mode == MODE_INIT) & !rst;
  assign init_address   = init_count;

  always_ff @(posedge array_clk) begin
    if (rst) begin
      mode          <= MODE_INIT;
      init_count    <= '0;
      epoch         <= 1'b0;
      phase         <= '0;
      period_count  <= '0;
      block_time    <= '0;
      backsub_index <= '0;
    end else if (restart) begin
      mode       <= MODE_DISCARD;
      init_count <= '0;
      epoch      <= !epoch;
    end else begin
      case (mode)
        MODE_DISCARD: mode <= MODE_INIT;
        MODE_INIT: begin
          init_count <= init_count + 6'd1;
          if (init_count == 6'd63)
            mode <= MODE_IDLE;
        end
        MODE_ROTATE: begin
          block_time <= block_time + 14'd1;
          if (phase == 7'(PERIOD - 1)) begin
            phase        <= '0;
            period_count <= period_count + 7'd1;
          end else begin
            phase <= phase + 7'd1;
          end
          if (block_time == 14'(BACKSUB_START - 1)) begin
            mode          <= MODE_BACKSUB;
            backsub_index <= '0;
          end
        end
        MODE_BACKSUB: begin
          block_time    <= block_time + 14'd1;
          backsub_index <= backsub_index + 8'd1;
          if (backsub_index == 8'(BACKSUB_LENGTH - 1))
            mode <= MODE_IDLE;
        end
        default: ;
      endcase
      if (start) begin
        mode         <= MODE_ROTATE;
        phase        <= '0;
        period_count <= '0;
        block_time   <= '0;
      end
    end
  end

  // ==========================================================================
  // Step issue
  // ==========================================================================

  logic         issue_clk;
  logic         issue_active;
  buffer_read_t buffer_entry;
  logic [6:0]   buffer_sample;
  logic         buffer_in_block;

  // Issue registers are clocked one cycle past the last step, so that their
  // valids fall before the unit clock stops.
  assign issue_active = rst | restart | (mode == MODE_ROTATE) | (mode == MODE_BACKSUB);

  pimc_clock_gate u_issue_gate (
    .clk         (array_clk),
    .enable      (issue_active),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  for (genvar k = 0; k < ROT_CELLS; k++) begin : g_issue
    step_t      rotation_entry;
    step_t      backsub_entry;
    logic [6:0] sample;
    logic       in_block;

    assign rotation_entry = rotation_step(ROT_CELLS, k, phase);
    assign backsub_entry  = backsub_step(ROT_CELLS, k, backsub_index);
    assign sample         = period_count - 7'(rotation_entry.lag);
    assign in_block       = (period_count >= 7'(rotation_entry.lag)) & (sample < 7'd64);

    always_ff @(posedge issue_clk) begin
      if (rst | restart) begin
        issue_valid[k] <= 1'b0;
      end else if (mode == MODE_ROTATE) begin
        issue_valid[k] <= (rotation_entry.step != STEP_NONE) & in_block;
      end else if (mode == MODE_BACKSUB) begin
        issue_valid[k] <= (backsub_entry.step != STEP_NONE);
      end else begin
        issue_valid[k] <= 1'b0;
      end
      issue[k] <= (mode == MODE_BACKSUB) ? backsub_entry : rotation_entry;
    end
  end

  // Row 0 reads of the captured block, one cycle ahead of their steps
  assign buffer_entry    = buffer_read(ROT_CELLS, phase);
  assign buffer_sample   = period_count - 7'(buffer_entry.lag);
  assign buffer_in_block = (period_count >= 7'(buffer_entry.lag)) & (buffer_sample < 7'd64);

  always_ff @(posedge issue_clk) begin
    if (rst | restart)
      read_enable <= 1'b0;
    else
      read_enable <= (mode == MODE_ROTATE) & buffer_entry.valid & buffer_in_block;
    read_buffer   <= current;
    read_received <= buffer_entry.received;
    if (buffer_entry.received)
      read_address <= {2'b00, buffer_sample[5:0]};
    else
      read_address <= {buffer_sample[5:0], buffer_entry.tap};
  end

  // ==========================================================================
  // Block length
  // ==========================================================================

  logic length_clk;

  pimc_clock_gate u_length_gate (
    .clk         (array_clk),
    .enable      (rst | last_weight),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  // block_time counts from the cycle after the start tick
  always_ff @(posedge length_clk) begin
    if (rst)
      block_cycles <= '0;
    else
      block_cycles <= 16'(block_time) + 16'd1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst)
                   activation |-> (mode == MODE_IDLE));
  assert property (@(posedge clk) disable iff (rst)
                   (mode == MODE_ROTATE) |-> (period_count <= 7'(LAST_PERIOD)));

endmodule
