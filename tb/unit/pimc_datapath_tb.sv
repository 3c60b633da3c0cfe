// ============================================================================
// pimc_datapath_tb.sv  Unit testbench of the real-time path and capture
// ============================================================================

`timescale 1ns / 1ps

module pimc_datapath_tb;

  localparam int MAX_SAMPLES  = 4096;
  localparam int MAX_CONTROLS = 256;
  localparam int MAX_WORDS    = 16384;
  localparam int LATENCY      = 22;
  localparam int SPACING      = 12;
  localparam int HOLD_SLOTS   = 100;
  localparam int BLOCK_WORDS  = 320;
  localparam int TIMEOUT      = 2000000;

  localparam int CANCEL        = 1;
  localparam int ADAPT         = 2;
  localparam int DELAY         = 3;
  localparam int SHADOW        = 4;
  localparam int ACTIVATE_TICK = 5;
  localparam int ACTIVATE      = 6;
  localparam int DISCARD       = 7;

  // ==========================================================================
  // Clock and stimulus signals
  // ==========================================================================

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic        rst;
  logic        scan_en;
  logic        tx1_valid;
  logic [15:0] tx1_i;
  logic [15:0] tx1_q;
  logic        tx2_valid;
  logic [15:0] tx2_i;
  logic [15:0] tx2_q;
  logic        rx_valid;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic        cancel_en;
  logic        adapt_en;
  logic [3:0]  delay;
  logic        delay_write;
  logic        weight_write;
  logic [3:0]  weight_index;
  logic [19:0] weight_i;
  logic [19:0] weight_q;
  logic        weight_activate;
  logic        tick_activate;
  logic        pause_activate;
  logic [1:0]  buffer_take;
  logic [1:0]  buffer_release;
  logic        buffer_discard;
  logic        read_enable;
  logic        read_buffer;
  logic        read_received;
  logic [7:0]  read_address;

  // ==========================================================================
  // Units, wired as in the top level
  // ==========================================================================

  logic         slot_tick;
  logic [21:2]  slot_stage;
  logic [31:0]  slot_sample;
  logic [2:0]   slot_refill;
  logic         slot_cancel;
  logic         pair_live;
  logic         pair_strobe;
  logic [31:0]  pair_x1;
  logic [31:0]  pair_x2;
  logic         overrun;
  logic         align_error;
  logic         product_active;
  logic         filter_active;
  logic         capture_active;
  logic         product_clk;
  logic         filter_clk;
  logic         capture_clk;
  logic [107:0] newest_terms;
  logic [431:0] history;
  logic [1:0]   history_pointer;
  logic [3:0]   history_nonzero;
  logic [3:1]   tap_live;
  logic         terms_nonzero;
  logic [479:0] active_weights;
  logic         out_valid;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic         idle;
  logic [1:0]   buffer_full;
  logic [107:0] read_basis;
  logic [31:0]  read_sample;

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
  // Vectors
  // ==========================================================================

  logic [63:0]  rx_words [MAX_SAMPLES];
  logic [63:0]  tx1_words [MAX_SAMPLES];
  logic [63:0]  tx2_words [MAX_SAMPLES];
  logic [63:0]  control_words [MAX_CONTROLS];
  logic [35:0]  out_words [MAX_SAMPLES];
  logic [127:0] capture_words [MAX_WORDS];
  logic [31:0]  count_words [8];

  int samples;
  int controls;
  int expected_outputs;
  int expected_errors;
  int expected_overruns;
  int expected_blocks;
  int failures;

  string directory;

  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      directory = "tests/cases/datapath/main";
    end
    $readmemh({directory, "/rx.hex"}, rx_words);
    $readmemh({directory, "/tx1.hex"}, tx1_words);
    $readmemh({directory, "/tx2.hex"}, tx2_words);
    $readmemh({directory, "/control.hex"}, control_words);
    $readmemh({directory, "/out.hex"}, out_words);
    $readmemh({directory, "/capture.hex"}, capture_words);
    $readmemh({directory, "/counts.hex"}, count_words);
    samples = 0;
    while (samples < MAX_SAMPLES - 1 && rx_words[samples] != '1) begin
      samples++;
    end
    controls = 0;
    while (controls < MAX_CONTROLS - 1 && control_words[controls] != '1) begin
      controls++;
    end
    expected_outputs  = int'(count_words[0]);
    expected_errors   = int'(count_words[1]);
    expected_overruns = int'(count_words[2]);
    expected_blocks   = int'(count_words[3]);
    if (rx_words[samples] != '1 || control_words[controls] != '1 || count_words[4] != '1) begin
      $fatal(1, "FAIL: vectors in %s are missing or have no sentinel", directory);
    end
  end

  // ==========================================================================
  // Cycle count
  // ==========================================================================

  int now;

  always @(posedge clk) begin
    now <= now + 1;
  end

  // ==========================================================================
  // Clock gating
  // ==========================================================================

  // The filter accumulator gate in slot cycle 6 and the capture memory
  // writes of slot cycles 10 to 13 are recorded for each slot and judged
  // with its output, when the vectors give its idle flag.
  typedef struct packed {
    bit opened;
    bit cancel_en;
    bit pair;
    bit continued;
    bit written;
  } gating_t;

  gating_t gating_slot;
  gating_t gating_records [$];
  int      disabled_slots;
  int      idle_slots;
  int      idle_outside;
  logic    capture_write;

  initial begin
    gating_slot    = '0;
    disabled_slots = 0;
    idle_slots     = 0;
    idle_outside   = 0;
  end

  assign capture_write = (u_capture.g_buffer[0].basis_enable & u_capture.g_buffer[0].basis_we) |
                         (u_capture.g_buffer[0].sample_enable & u_capture.g_buffer[0].sample_we) |
                         (u_capture.g_buffer[1].basis_enable & u_capture.g_buffer[1].basis_we) |
                         (u_capture.g_buffer[1].sample_enable & u_capture.g_buffer[1].sample_we);

  always @(posedge clk) begin
    if (!rst) begin
      if (slot_stage[2]) begin
        gating_slot.continued = u_capture.filling;
        gating_slot.written   = 1'b0;
      end
      if (slot_stage[6]) begin
        gating_slot.opened    = u_filter.u_accumulator_gate.enable;
        gating_slot.cancel_en = cancel_en;
        gating_slot.pair      = pair_live;
      end
      if (capture_write) begin
        gating_slot.written = 1'b1;
      end
      if (slot_stage[13]) begin
        gating_records.push_back(gating_slot);
      end
    end
  end

  // A slot with CANCEL_EN 0 issues no term, so its accumulator must stay
  // stopped. An idle slot (four taps all zero) stops the filter datapath
  // too, and unless it continues a block being filled it cannot start one
  // and must write neither capture memory. A slot with a live pair is left
  // out of the idle rules, because its newest terms are known only in slot
  // cycle 13, after the filter and the capture unit have started on them.
  task automatic check_gating(int index, int sample);
    gating_t record;
    bit      idle_slot;
    if (gating_records.size() == 0) begin
      $display("FAIL: no gating record for output %0d (sample %0d)", index, sample);
      failures++;
      return;
    end
    record    = gating_records.pop_front();
    idle_slot = out_words[index][32];
    if (!record.cancel_en) begin
      disabled_slots++;
      if (record.opened) begin
        $display("FAIL: filter accumulator clocked in the slot of sample %0d with CANCEL_EN 0",
                 sample);
        failures++;
      end
    end
    if (idle_slot && !record.pair) begin
      idle_slots++;
      if (record.opened) begin
        $display("FAIL: filter accumulator clocked in the idle slot of sample %0d", sample);
        failures++;
      end
      if (!record.continued) begin
        idle_outside++;
        if (record.written) begin
          $display("FAIL: capture memory written in the idle slot of sample %0d, outside a block",
                   sample);
          failures++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Received valids at the port, by the negedge at which they were driven.
  int rx_driven [MAX_SAMPLES];
  int accepted [$];
  int outputs;
  int errors;
  int overruns;
  int last_accept;
  int older_t5b_weighted;

  initial begin
    now                = 0;
    outputs            = 0;
    errors             = 0;
    overruns           = 0;
    failures           = 0;
    last_accept        = -1000;
    older_t5b_weighted = 0;
  end

  always @(negedge clk) begin
    if (align_error) begin
      errors++;
    end
    if (overrun) begin
      overruns++;
    end
    if (out_valid) begin
      if (rst) begin
        $display("FAIL: out_valid in reset at cycle %0d", now);
        failures++;
      end else if (accepted.size() == 0 || outputs >= expected_outputs) begin
        $display("FAIL: unexpected output at cycle %0d", now);
        failures++;
      end else begin
        int sample;
        int latency;
        sample  = accepted.pop_front();
        latency = now - rx_driven[sample];
        if (latency != LATENCY) begin
          $display("FAIL: sample %0d left after %0d cycles", sample, latency);
          failures++;
        end
        if ({idle, out_i, out_q} != {out_words[outputs][32], out_words[outputs][31:0]}) begin
          $display("FAIL: output %0d (sample %0d) is %h idle %0d, expected %h idle %0d", outputs,
                   sample, {out_i, out_q}, idle, out_words[outputs][31:0], out_words[outputs][32]);
          failures++;
        end
        check_gating(outputs, sample);
        if (active_copy[5] != '0 && active_copy[8] != '0 && active_copy[11] != '0) begin
          older_t5b_weighted++;
        end
        outputs++;
      end
    end
  end

  // ==========================================================================
  // Slot events and the buffer reader
  // ==========================================================================

  // The testbench takes the place of the rotation array. It takes a full
  // buffer at a tick, reads the whole block back and releases the buffer
  // HOLD_SLOTS ticks later.
  logic [39:0] shadow_copy [12];
  logic [39:0] active_copy [12];
  int  rx_by_cycle [int];
  int  activate_sample [$];
  bit  holding;
  int  held_buffer;
  int  held_slots;
  int  blocks;
  int  read_index;
  int  read_base;
  bit  reading;
  int  pending_index [2];
  bit  pending_valid [2];
  int  basis_compared;
  int  received_compared;

  initial begin
    for (int index = 0; index < 12; index++) begin
      shadow_copy[index] = '0;
      active_copy[index] = '0;
    end
    holding           = 1'b0;
    blocks            = 0;
    reading           = 1'b0;
    pending_valid[0]  = 1'b0;
    pending_valid[1]  = 1'b0;
    basis_compared    = 0;
    received_compared = 0;
  end

  assign weight_activate = tick_activate | pause_activate;

  task automatic tick_events();
    int sample;
    buffer_take    = 2'b00;
    buffer_release = 2'b00;
    tick_activate  = 1'b0;
    if (!slot_tick) begin
      return;
    end
    sample = rx_by_cycle[now - 1];
    if (activate_sample.size() != 0 && activate_sample[0] == sample) begin
      void'(activate_sample.pop_front());
      tick_activate = 1'b1;
      active_copy   = shadow_copy;
    end
    if (holding) begin
      held_slots++;
      if (held_slots == HOLD_SLOTS) begin
        buffer_release[held_buffer] = 1'b1;
        holding = 1'b0;
      end
    end
    if (!holding && adapt_en && buffer_full != 2'b00) begin
      if (buffer_full == 2'b11) begin
        $display("FAIL: both buffers shown full at cycle %0d", now);
        failures++;
      end
      held_buffer = buffer_full[0] ? 0 : 1;
      buffer_take[held_buffer] = 1'b1;
      holding    = 1'b1;
      held_slots = 0;
      if (blocks >= expected_blocks) begin
        $display("FAIL: block %0d was not expected", blocks);
        failures++;
      end else begin
        read_base  = blocks * BLOCK_WORDS;
        read_index = 0;
        reading    = 1'b1;
      end
      blocks++;
    end
  endtask

  // Reads start in the cycle after the take, one word a cycle, and each
  // word is checked two cycles after its request. Word 4s + k holds tap k
  // of sample s, so tap 0 is the newest terms and taps 1 to 3 come from the
  // basis history.
  task automatic read_events();
    string term_names [3] = '{"t3", "t5a", "t5b"};
    if (pending_valid[1]) begin
      int           index;
      int           word;
      logic [127:0] want;
      index = pending_index[1];
      word  = index % BLOCK_WORDS;
      want  = capture_words[index];
      if (word < 256) begin
        basis_compared++;
        for (int term = 0; term < 3; term++) begin
          if (read_basis[36*term +: 36] != want[36*term +: 36]) begin
            $display("FAIL: basis word %0d of block %0d (sample %0d tap %0d) has %s %h, expected %h",
                     word, index / BLOCK_WORDS, word / 4, word % 4, term_names[term],
                     read_basis[36*term +: 36], want[36*term +: 36]);
            failures++;
          end
        end
      end else begin
        received_compared++;
        if (read_sample != want[31:0]) begin
          $display("FAIL: received word %0d of block %0d is %h, expected %h", word - 256,
                   index / BLOCK_WORDS, read_sample, want[31:0]);
          failures++;
        end
      end
    end
    pending_valid[1] = pending_valid[0];
    pending_index[1] = pending_index[0];
    pending_valid[0] = 1'b0;
    read_enable      = 1'b0;
    if (reading && !buffer_take[held_buffer]) begin
      read_enable      = 1'b1;
      read_buffer      = 1'(held_buffer);
      read_received    = (read_index >= 256);
      read_address     = (read_index >= 256) ? 8'(read_index - 256) : 8'(read_index);
      pending_valid[0] = 1'b1;
      pending_index[0] = read_base + read_index;
      read_index++;
      if (read_index == BLOCK_WORDS) begin
        reading = 1'b0;
      end
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      tick_events();
      read_events();
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  function automatic bit is_pause(int sample);
    for (int k = 0; k < controls; k++) begin
      if (int'(control_words[k][63:48]) == sample && int'(control_words[k][47:44]) != ACTIVATE_TICK) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pulse_control(int kind, int weight, logic [39:0] value);
    case (kind)
      CANCEL: cancel_en = value[0];
      ADAPT: adapt_en = value[0];
      DELAY: begin
        delay       = value[3:0];
        delay_write = 1'b1;
      end
      SHADOW: begin
        weight_write = 1'b1;
        weight_index = 4'(weight);
        weight_i     = value[39:20];
        weight_q     = value[19:0];
        shadow_copy[weight] = value;
      end
      ACTIVATE: begin
        pause_activate = 1'b1;
        active_copy    = shadow_copy;
      end
      DISCARD: begin
        buffer_discard = 1'b1;
        holding        = 1'b0;
      end
      default: begin
        $display("FAIL: unknown control kind %0d", kind);
        failures++;
      end
    endcase
    @(negedge clk);
    delay_write    = 1'b0;
    weight_write   = 1'b0;
    pause_activate = 1'b0;
    buffer_discard = 1'b0;
    wait_cycles(3);
  endtask

  task automatic check_weights(int sample);
    for (int index = 0; index < 12; index++) begin
      if (active_weights[40*index +: 40] != active_copy[index]) begin
        $display("FAIL: active weight %0d is %h before sample %0d, expected %h", index,
                 active_weights[40*index +: 40], sample, active_copy[index]);
        failures++;
      end
    end
  endtask

  // Stops the streams until every accepted sample has left and the reader
  // is done, then runs the controls of this index.
  task automatic pause(int sample);
    int waited;
    waited = 0;
    while (accepted.size() != 0 || reading) begin
      @(negedge clk);
      waited++;
      if (waited > 10000) begin
        $display("FAIL: pause before sample %0d never drained", sample);
        failures++;
        break;
      end
    end
    wait_cycles(200);
    check_weights(sample);
    for (int k = 0; k < controls; k++) begin
      if (int'(control_words[k][63:48]) == sample && int'(control_words[k][47:44]) != ACTIVATE_TICK) begin
        pulse_control(int'(control_words[k][47:44]), int'(control_words[k][43:40]), control_words[k][39:0]);
      end
    end
    wait_cycles(64);
    check_weights(sample);
  endtask

  // Runs samples first .. last - 1 with arrival times counted from base.
  task automatic segment(int first, int last);
    int rx_time [MAX_SAMPLES];
    int tx_time [2][MAX_SAMPLES];
    int time_now;
    int next_rx;
    int next_tx [2];
    int base;

    base     = now + 16;
    time_now = base;
    for (int k = first; k < last; k++) begin
      time_now      += int'(rx_words[k][63:48]);
      rx_time[k]     = time_now;
      tx_time[0][k]  = time_now + int'($signed(tx1_words[k][63:48]));
      tx_time[1][k]  = time_now + int'($signed(tx2_words[k][63:48]));
    end

    next_rx    = first;
    next_tx[0] = first;
    next_tx[1] = first;
    while (next_rx < last || next_tx[0] < last || next_tx[1] < last) begin
      @(negedge clk);
      rx_valid  = 1'b0;
      tx1_valid = 1'b0;
      tx2_valid = 1'b0;
      if (next_rx < last && rx_time[next_rx] == now) begin
        rx_valid = 1'b1;
        rx_i     = rx_words[next_rx][31:16];
        rx_q     = rx_words[next_rx][15:0];
        rx_driven[next_rx] = now;
        if (now - last_accept >= SPACING) begin
          accepted.push_back(next_rx);
          last_accept = now;
        end
        rx_by_cycle[now] = next_rx;
        next_rx++;
      end
      if (next_tx[0] < last && tx_time[0][next_tx[0]] == now) begin
        tx1_valid = 1'b1;
        tx1_i     = tx1_words[next_tx[0]][31:16];
        tx1_q     = tx1_words[next_tx[0]][15:0];
        next_tx[0]++;
      end
      if (next_tx[1] < last && tx_time[1][next_tx[1]] == now) begin
        tx2_valid = 1'b1;
        tx2_i     = tx2_words[next_tx[1]][31:16];
        tx2_q     = tx2_words[next_tx[1]][15:0];
        next_tx[1]++;
      end
      if (now > base + 100000) begin
        $display("FAIL: segment from sample %0d stalled", first);
        failures++;
        break;
      end
    end
    @(negedge clk);
    rx_valid  = 1'b0;
    tx1_valid = 1'b0;
    tx2_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    scan_en         = 1'b0;
    cancel_en       = 1'b0;
    adapt_en        = 1'b0;
    delay           = 4'd0;
    delay_write     = 1'b0;
    weight_write    = 1'b0;
    weight_index    = 4'd0;
    weight_i        = '0;
    weight_q        = '0;
    tick_activate   = 1'b0;
    pause_activate  = 1'b0;
    buffer_take     = 2'b00;
    buffer_release  = 2'b00;
    buffer_discard  = 1'b0;
    read_enable     = 1'b0;
    read_buffer     = 1'b0;
    read_received   = 1'b0;
    read_address    = 8'd0;

    // Valids during reset must be ignored.
    rst = 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk);
      rx_valid  = (cycle % 5 == 0);
      tx1_valid = (cycle % 3 == 0);
      tx2_valid = (cycle % 4 == 0);
      rx_i      = 16'(cycle * 977);
      rx_q      = 16'(cycle * 311);
      tx1_i     = 16'(cycle * 123);
      tx1_q     = 16'(cycle * 71);
      tx2_i     = 16'(cycle * 53);
      tx2_q     = 16'(cycle * 29);
    end
    @(negedge clk);
    rst       = 1'b0;
    rx_valid  = 1'b0;
    tx1_valid = 1'b0;
    tx2_valid = 1'b0;

    for (int k = 0; k < controls; k++) begin
      if (int'(control_words[k][47:44]) == ACTIVATE_TICK) begin
        activate_sample.push_back(int'(control_words[k][63:48]));
      end
    end

    begin
      int first;
      first = 0;
      for (int k = 0; k < samples; k++) begin
        if (is_pause(k)) begin
          if (k > first) begin
            segment(first, k);
          end
          pause(k);
          first = k;
        end
      end
      segment(first, samples);
    end
    pause(samples);

    // ========================================================================
    // Result
    // ========================================================================

    if (outputs != expected_outputs) begin
      $display("FAIL: %0d outputs, expected %0d", outputs, expected_outputs);
      failures++;
    end
    if (errors != expected_errors) begin
      $display("FAIL: %0d alignment errors, expected %0d", errors, expected_errors);
      failures++;
    end
    if (overruns != expected_overruns) begin
      $display("FAIL: %0d overruns, expected %0d", overruns, expected_overruns);
      failures++;
    end
    if (blocks != expected_blocks) begin
      $display("FAIL: %0d blocks taken, expected %0d", blocks, expected_blocks);
      failures++;
    end

    // A stale t5b in the history shows in the output only through weights
    // 5, 8 and 11, and in the buffers only when every word is read back.
    if (basis_compared != 256 * expected_blocks || received_compared != 64 * expected_blocks) begin
      $display("FAIL: %0d basis and %0d received words read back, expected %0d and %0d",
               basis_compared, received_compared, 256 * expected_blocks, 64 * expected_blocks);
      failures++;
    end
    if (older_t5b_weighted == 0) begin
      $display("FAIL: no output was weighted by the t5b terms of taps 1 to 3");
      failures++;
    end
    $display("%s: %0d outputs, %0d alignment errors, %0d overruns, %0d blocks read back",
             directory, outputs, errors, overruns, blocks);
    $display("%s: gating judged in %0d slots with CANCEL_EN 0 and %0d idle slots, %0d outside a block",
             directory, disabled_slots, idle_slots, idle_outside);
    $display("%s: %0d basis and %0d received words compared, %0d outputs with weights 5, 8 and 11 set",
             directory, basis_compared, received_compared, older_t5b_weighted);
    if (failures != 0) begin
      $fatal(1, "FAIL: %0d failures", failures);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(TIMEOUT * 1.25);
    $fatal(1, "FAIL: timeout");
  end

endmodule
