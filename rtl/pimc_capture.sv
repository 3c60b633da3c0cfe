// ============================================================================
// pimc_capture.sv  Capture unit and ping-pong buffers
// ============================================================================

module pimc_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [21:2]  slot_stage,
  input  logic [31:0]  slot_sample,
  input  logic [2:0]   slot_refill,
  input  logic         cancel_en,
  input  logic         adapt_en,
  input  logic         overrun,
  input  logic         delay_write,
  input  logic [107:0] newest_terms,
  input  logic [431:0] history,
  input  logic [1:0]   history_pointer,
  input  logic [3:0]   history_nonzero,
  input  logic [3:1]   tap_live,
  input  logic         pair_live,
  input  logic         terms_nonzero,
  output logic [1:0]   buffer_full,
  input  logic [1:0]   buffer_take,
  input  logic [1:0]   buffer_release,
  input  logic         buffer_discard,
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic         read_received,
  input  logic [7:0]   read_address,
  output logic [107:0] read_basis,
  output logic [31:0]  read_sample,
  output logic         active
);

  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] FULL     = 2'd2;
  localparam logic [1:0] ROTATION = 2'd3;

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  logic [1:0] state [2];
  logic       last_filled;
  logic       last_valid;
  logic       next_fill;
  logic       filling;
  logic       fill_buffer;
  logic [5:0] sample_index;

  // A block is discarded while filling by an overrun, a DELAY write, a
  // cleared enable or a restart, and when full by ADAPT_EN or a restart.
  logic kill_filling;
  logic kill_full;

  assign kill_filling = overrun | delay_write | ~cancel_en | ~adapt_en | buffer_discard;
  assign kill_full    = ~adapt_en | buffer_discard;

  // A new block goes to the buffer after the one last filled. A discarded
  // block does not count as filled, so its buffer is the next one used.
  assign next_fill = last_valid & ~last_filled;

  assign filling = (state[fill_buffer] == FILLING);

  // ==========================================================================
  // Slot evaluation
  // ==========================================================================

  // Slot cycle 2 decides whether the slot is captured, after the release
  // and take of its tick. A new block needs nonzero terms, which are known
  // only in cycle 13, so its first sample is written on speculation into
  // the empty buffer and the block starts in cycle 13.
  logic       capture_slot;
  logic       starting;
  logic       completing;
  logic       write_buffer;
  logic [5:0] write_sample;
  logic       start_ready;
  logic       start_now;
  logic       kill_slot;

  assign start_ready = cancel_en & adapt_en & ~filling & (slot_refill == 3'd4) &
                       (state[next_fill] == EMPTY);
  assign start_now   = slot_stage[13] & capture_slot & starting & terms_nonzero & ~kill_filling;
  assign kill_slot   = completing ? kill_full : kill_filling;

  logic control_clk;
  logic control_event;

  assign control_event = (slot_stage[2] & (filling | start_ready | capture_slot)) |
                         (slot_stage[13] & capture_slot) | (|buffer_take) | (|buffer_release) |
                         buffer_discard | ((state[0] != EMPTY) & kill_full) |
                         ((state[1] != EMPTY) & kill_full) | (filling & kill_filling) |
                         (capture_slot & kill_slot);

  pimc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_event | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst || buffer_discard) begin
      state[0]     <= EMPTY;
      state[1]     <= EMPTY;
      last_valid   <= 1'b0;
      capture_slot <= 1'b0;
      starting     <= 1'b0;
      completing   <= 1'b0;
    end else begin
      // release and take of the tick
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_release[buffer] && state[buffer] == ROTATION) begin
          state[buffer] <= EMPTY;
        end
        if (buffer_take[buffer] && state[buffer] == FULL) begin
          state[buffer] <= ROTATION;
        end
      end

      // evaluation in slot cycle 2
      if (slot_stage[2]) begin
        if (filling && !kill_filling) begin
          capture_slot <= 1'b1;
          starting     <= 1'b0;
          completing   <= (sample_index == 6'd63);
          write_buffer <= fill_buffer;
          write_sample <= sample_index;
          sample_index <= sample_index + 6'd1;
          if (sample_index == 6'd63) begin
            state[fill_buffer] <= FULL;
            last_filled        <= fill_buffer;
            last_valid         <= 1'b1;
          end
        end else if (start_ready && !kill_filling) begin
          capture_slot <= 1'b1;
          starting     <= 1'b1;
          completing   <= 1'b0;
          write_buffer <= next_fill;
          write_sample <= 6'd0;
        end else begin
          capture_slot <= 1'b0;
        end
      end else if (capture_slot && kill_slot) begin
        capture_slot <= 1'b0;
      end

      if (start_now) begin
        state[write_buffer] <= FILLING;
        fill_buffer         <= write_buffer;
        sample_index        <= 6'd1;
      end

      // discards
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (state[buffer] == FILLING && kill_filling) begin
          state[buffer] <= EMPTY;
        end
        if (state[buffer] == FULL && kill_full) begin
          state[buffer] <= EMPTY;
        end
      end
    end
  end

  // When both buffers are full only the older one is shown, so that the
  // rotation array can take whichever buffer is full.
  assign buffer_full[0] = (state[0] == FULL) & ~((state[1] == FULL) & last_filled == 1'b0);
  assign buffer_full[1] = (state[1] == FULL) & ~((state[0] == FULL) & last_filled == 1'b1);

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  // Slot cycles 10 to 13 write taps 3, 2, 1 and 0 to words 4s + k, and
  // cycle 12 writes the received sample. Tap 0 comes straight from the
  // product array in cycle 13. A slot that cannot start a block because
  // all its taps are known to be zero writes nothing.
  logic [1:0]   write_tap;
  logic [1:0]   write_entry;
  logic         write_slot;
  logic         basis_write;
  logic         sample_write;
  logic [107:0] write_word;

  assign write_slot   = capture_slot & (~starting | (|tap_live) | pair_live);
  assign basis_write  = write_slot & (|slot_stage[13:10]);
  assign sample_write = write_slot & slot_stage[12];

  always_comb begin
    if (slot_stage[10]) begin
      write_tap = 2'd3;
    end else if (slot_stage[11]) begin
      write_tap = 2'd2;
    end else if (slot_stage[12]) begin
      write_tap = 2'd1;
    end else begin
      write_tap = 2'd0;
    end
  end

  assign write_entry = history_pointer - write_tap;

  always_comb begin
    if (write_tap == 2'd0) begin
      write_word = newest_terms;
    end else if (history_nonzero[write_entry]) begin
      write_word = history[108*write_entry +: 108];
    end else begin
      write_word = '0;
    end
  end

  // ==========================================================================
  // Buffers
  // ==========================================================================

  // A buffer in rotation is driven by the rotation array only, and every
  // other buffer by the capture unit only.
  logic [127:0] basis_data [2];
  logic [31:0]  sample_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic         owned;
    logic         basis_enable;
    logic         basis_we;
    logic [7:0]   basis_address;
    logic         sample_enable;
    logic         sample_we;
    logic [7:0]   sample_address;

    assign owned = (state[buffer] == ROTATION);

    always_comb begin
      if (owned) begin
        basis_enable   = read_enable & (read_buffer == 1'(buffer)) & ~read_received;
        basis_we       = 1'b0;
        basis_address  = read_address;
        sample_enable  = read_enable & (read_buffer == 1'(buffer)) & read_received;
        sample_we      = 1'b0;
        sample_address = read_address;
      end else begin
        basis_enable   = basis_write & (write_buffer == 1'(buffer));
        basis_we       = 1'b1;
        basis_address  = {write_sample, write_tap};
        sample_enable  = sample_write & (write_buffer == 1'(buffer));
        sample_we      = 1'b1;
        sample_address = {2'd0, write_sample};
      end
    end

    pimc_sram_256x128 u_basis (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (basis_enable),
      .write       (basis_we),
      .address     (basis_address),
      .write_data  ({20'd0, write_word}),
      .read_data   (basis_data[buffer])
    );

    pimc_sram_256x32 u_sample (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (sample_enable),
      .write       (sample_we),
      .address     (sample_address),
      .write_data  (slot_sample),
      .read_data   (sample_data[buffer])
    );
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic read_basis_pending;
  logic read_sample_pending;
  logic read_pending_buffer;
  logic read_flag_clk;

  pimc_clock_gate u_read_flag_gate (
    .clk         (clk),
    .enable      (read_enable | read_basis_pending | read_sample_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (read_flag_clk)
  );

  always_ff @(posedge read_flag_clk) begin
    if (rst) begin
      read_basis_pending  <= 1'b0;
      read_sample_pending <= 1'b0;
    end else begin
      read_basis_pending  <= read_enable & ~read_received;
      read_sample_pending <= read_enable & read_received;
    end
    read_pending_buffer <= read_buffer;
  end

  logic read_basis_clk;
  logic read_sample_clk;

  pimc_clock_gate u_read_basis_gate (
    .clk         (clk),
    .enable      (read_basis_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (read_basis_clk)
  );

  pimc_clock_gate u_read_sample_gate (
    .clk         (clk),
    .enable      (read_sample_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (read_sample_clk)
  );

  always_ff @(posedge read_basis_clk) begin
    read_basis <= basis_data[read_pending_buffer][107:0];
  end

  always_ff @(posedge read_sample_clk) begin
    read_sample <= sample_data[read_pending_buffer];
  end

  assign active = control_event | capture_slot | (state[0] != EMPTY) | (state[1] != EMPTY) |
                  read_enable | read_basis_pending | read_sample_pending | rst;

endmodule
