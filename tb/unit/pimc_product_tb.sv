// ============================================================================
// pimc_product_tb.sv  Unit testbench of the product array
// ============================================================================

`timescale 1ns / 1ps

module pimc_product_tb;

  localparam int SPACING        = 12;
  localparam int CORNER_PAIRS   = 1296;
  localparam int ZERO_SLOTS     = 64;
  localparam int RANDOM_DEFAULT = 100000;
  localparam int LAST_STAGE     = 21;
  localparam int REPORT_LIMIT   = 20;

  localparam longint TERM_MAX = 131071;
  localparam longint TERM_MIN = -131072;

  // ==========================================================================
  // Clock, stimulus and unit
  // ==========================================================================

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic         rst;
  logic         scan_en;
  logic [21:2]  slot_stage;
  logic [2:0]   slot_refill;
  logic         pair_live;
  logic         pair_strobe;
  logic [31:0]  pair_x1;
  logic [31:0]  pair_x2;
  logic [107:0] newest_terms;
  logic [431:0] history;
  logic [1:0]   history_pointer;
  logic [3:0]   history_nonzero;
  logic [3:1]   tap_live;
  logic         terms_nonzero;
  logic         product_active;
  logic         product_clk;

  // Unit clock gate as in the top level, so that a cycle missing from
  // active stops the unit and shows as a wrong term
  pimc_clock_gate u_product_unit_gate (
    .clk         (clk),
    .enable      (product_active | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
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

  // ==========================================================================
  // Reference terms
  // ==========================================================================

  // Clipped narrowings by quantity: s, p1 and p2, t3, t5a and t5b
  localparam int CLIP_SQUARE = 0;
  localparam int CLIP_POWER  = 1;
  localparam int CLIP_THIRD  = 2;
  localparam int CLIP_FIFTH  = 3;

  int clipped [4] = '{0, 0, 0, 0};

  function automatic longint narrow(longint value, int bits, int quantity);
    longint rounded;
    rounded = (value + (longint'(1) <<< (bits - 1))) >>> bits;
    if (rounded > TERM_MAX) begin
      clipped[quantity]++;
      return TERM_MAX;
    end
    if (rounded < TERM_MIN) begin
      clipped[quantity]++;
      return TERM_MIN;
    end
    return rounded;
  endfunction

  // Terms in the order of the capture word: t5b, t5a, t3, each I then Q
  function automatic logic [107:0] reference_terms(logic [31:0] x1, logic [31:0] x2);
    longint a;
    longint b;
    longint c;
    longint d;
    longint square_re;
    longint square_im;
    longint power1;
    longint power2;
    longint third_re;
    longint third_im;
    logic [17:0] fifth1_re;
    logic [17:0] fifth1_im;
    logic [17:0] fifth2_re;
    logic [17:0] fifth2_im;

    a = longint'($signed(x1[31:16]));
    b = longint'($signed(x1[15:0]));
    c = longint'($signed(x2[31:16]));
    d = longint'($signed(x2[15:0]));

    square_re = narrow(a * a - b * b, 13, CLIP_SQUARE);
    square_im = narrow(a * b, 12, CLIP_SQUARE);
    power1    = narrow(a * a + b * b, 13, CLIP_POWER);
    power2    = narrow(c * c + d * d, 13, CLIP_POWER);

    third_re = narrow(square_re * c + square_im * d, 15, CLIP_THIRD);
    third_im = narrow(square_im * c - square_re * d, 15, CLIP_THIRD);

    fifth1_re = 18'(narrow(third_re * power1, 15, CLIP_FIFTH));
    fifth1_im = 18'(narrow(third_im * power1, 15, CLIP_FIFTH));
    fifth2_re = 18'(narrow(third_re * power2, 15, CLIP_FIFTH));
    fifth2_im = 18'(narrow(third_im * power2, 15, CLIP_FIFTH));

    return {fifth2_re, fifth2_im, fifth1_re, fifth1_im, 18'(third_re), 18'(third_im)};
  endfunction

  // ==========================================================================
  // Random source and spacing
  // ==========================================================================

  string       mode;
  int          random_target;
  int unsigned random_state;

  initial begin
    int seed;
    if (!$value$plusargs("spacing=%s", mode))
      mode = "regular";
    if (mode != "regular" && mode != "random")
      $fatal(1, "FAIL: unknown spacing mode %s", mode);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("pairs=%d", random_target))
      random_target = RANDOM_DEFAULT;
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 32'h1;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Half the slots sit at the minimum. The widest gaps let slot_stage and
  // the rank tokens drain, so the stage gates close between pairs.
  function automatic int next_spacing();
    int unsigned draw;
    if (mode == "regular")
      return SPACING;
    draw = next_random();
    case (draw % 8)
      0, 1, 2, 3: return SPACING;
      4, 5:       return SPACING + 1 + int'((draw >> 3) % 8);
      6:          return SPACING + 1 + int'((draw >> 3) % 28);
      default:    return SPACING + 1 + int'((draw >> 3) % 128);
    endcase
  endfunction

  logic [15:0] corner_values [6] = '{16'h8000, 16'h8001, 16'hffff, 16'h0000, 16'h0001, 16'h7fff};

  // Uniform in half the draws, otherwise near full scale, small or a corner
  function automatic logic [15:0] random_component();
    int unsigned draw;
    int unsigned detail;
    draw   = next_random();
    detail = draw >> 4;
    case (draw % 8)
      0, 1, 2, 3: return 16'(detail);
      4:          return 16'h7fff - 16'(detail % 64);
      5:          return 16'h8000 + 16'(detail % 64);
      6:          return 16'(int'(detail % 512) - 256);
      default:    return corner_values[detail % 6];
    endcase
  endfunction

  // ==========================================================================
  // Slot plan
  // ==========================================================================

  // A slot without a live pair is one of the input stage's cases: a muted
  // carrier or an alignment error loads the pair registers, an unnumbered
  // or negative sample leaves them as they are.
  typedef enum int {CORNER, ZERO, RANDOM} group_t;
  typedef enum int {LIVE, MUTED1, MUTED2, MUTED_BOTH, MISALIGNED, HELD} kind_t;

  typedef struct {
    int           number;
    int           start;
    group_t       group;
    bit           load;
    bit           live;
    logic [31:0]  x1;
    logic [31:0]  x2;
    logic [2:0]   refill;
    logic [107:0] terms;
  } slot_t;

  int          issued       = 0;
  int          random_live  = 0;
  logic [2:0]  refill_count = 3'd0;
  logic [31:0] held_x1      = '0;
  logic [31:0] held_x2      = '0;

  function automatic kind_t zero_kind(int index);
    if (index < 8)
      return MUTED1;
    if (index < 16)
      return MUTED2;
    if (index < 20)
      return MUTED_BOTH;
    if (index < 26)
      return MISALIGNED;
    if (index < 32)
      return HELD;
    if (index % 3 == 0)
      return LIVE;
    return kind_t'(1 + (index % 5));
  endfunction

  function automatic slot_t plan_slot(int number, int start);
    slot_t slot;
    kind_t kind;

    slot.number = number;
    slot.start  = start;
    slot.x1     = {random_component(), random_component()};
    slot.x2     = {random_component(), random_component()};

    if (number < CORNER_PAIRS) begin
      slot.group = CORNER;
      slot.x1    = {corner_values[(number / 216) % 6], corner_values[(number / 36) % 6]};
      slot.x2    = {corner_values[(number / 6) % 6], corner_values[number % 6]};
      kind       = LIVE;
    end else if (number < CORNER_PAIRS + ZERO_SLOTS) begin
      slot.group = ZERO;
      kind       = zero_kind(number - CORNER_PAIRS);
    end else begin
      slot.group = RANDOM;
      kind       = (next_random() % 16 == 0) ? kind_t'(1 + next_random() % 5) : LIVE;
    end

    case (kind)
      MUTED1:     slot.x1 = '0;
      MUTED2:     slot.x2 = '0;
      MUTED_BOTH: begin
        slot.x1 = '0;
        slot.x2 = '0;
      end
      default: ;
    endcase

    // The input stage raises pair_live only for two nonzero samples
    slot.load = (kind != HELD);
    slot.live = (kind == LIVE) && slot.x1 != '0 && slot.x2 != '0;
    if (kind == HELD) begin
      slot.x1 = held_x1;
      slot.x2 = held_x2;
    end
    held_x1 = slot.x1;
    held_x2 = slot.x2;

    // Refill count, with a rare clear of the history in the random slots
    if (slot.group == RANDOM && next_random() % 64 == 0)
      refill_count = 3'd1;
    else if (refill_count != 3'd4)
      refill_count = refill_count + 3'd1;
    slot.refill = refill_count;

    slot.terms = slot.live ? reference_terms(slot.x1, slot.x2) : '0;
    if (slot.group == RANDOM && slot.live)
      random_live++;
    return slot;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;

  string term_names [6] = '{"t3 Q", "t3 I", "t5a Q", "t5a I", "t5b Q", "t5b I"};
  string group_names [3] = '{"corner", "zero", "random"};

  task automatic report(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL: %s", message);
  endtask

  // Terms 0 to count - 1 of the newest terms, which are all zero without a
  // live pair
  task automatic check_terms(slot_t slot, int offset, int count);
    for (int term = 0; term < count; term++) begin
      logic [17:0] seen;
      logic [17:0] want;
      seen = newest_terms[18*term +: 18];
      want = slot.terms[18*term +: 18];
      if (seen != want) begin
        report($sformatf("%s slot %0d, x1 %h x2 %h, %s is %h in slot cycle %0d, expected %h",
                         group_names[slot.group], slot.number, slot.x1, slot.x2, term_names[term],
                         seen, offset, want));
      end
    end
  endtask

  // Expected history, newest first. Elements 0 to 2 are taps 1 to 3 of the
  // slot under way, and element 3 is the oldest, which its write replaces.
  logic [107:0] expected_history [4] = '{'0, '0, '0, '0};

  task automatic check_taps(slot_t slot, int offset, int first, int last);
    for (int tap = first; tap <= last; tap++) begin
      logic [1:0]   entry;
      logic [107:0] seen;
      logic [107:0] want;
      bit           live;
      entry = history_pointer - 2'(tap);
      seen  = history_nonzero[entry] ? history[108*entry +: 108] : '0;
      want  = expected_history[tap - 1];
      if (seen != want) begin
        report($sformatf("%s slot %0d, tap %0d (entry %0d) in slot cycle %0d is %h, expected %h",
                         group_names[slot.group], slot.number, tap, entry, offset, seen, want));
      end
      if (history_nonzero[entry] != (want != '0)) begin
        report($sformatf("%s slot %0d, flag of tap %0d is %0d in slot cycle %0d, expected %0d",
                         group_names[slot.group], slot.number, tap, history_nonzero[entry],
                         offset, want != '0));
      end
      if (tap <= 3) begin
        live = (want != '0) && (slot.refill > 3'(tap));
        if (tap_live[tap] != live) begin
          report($sformatf("%s slot %0d, tap_live[%0d] is %0d in slot cycle %0d with refill %0d, expected %0d",
                           group_names[slot.group], slot.number, tap, tap_live[tap], offset,
                           slot.refill, live));
        end
      end
    end
  endtask

  int checked      = 0;
  int live_issued  = 0;
  int live_checked = 0;
  int by_group [3] = '{0, 0, 0};

  // Taps 1 to 3 are checked from slot cycle 2, the first cycle after the
  // last write at the minimum spacing. t3 is checked from cycle 9, t5a from
  // 12 and t5b in 13, each held to the history write at the end of cycle 13.
  task automatic check_slot(slot_t slot, int offset);
    if (offset >= 2 && offset <= 13)
      check_taps(slot, offset, 1, 3);

    if (!slot.live && offset >= 4 && offset <= 13)
      check_terms(slot, offset, 6);

    if (slot.live) begin
      if (offset >= 9 && offset <= 11)
        check_terms(slot, offset, 2);
      if (offset == 12)
        check_terms(slot, offset, 4);
      if (offset == 13)
        check_terms(slot, offset, 6);
    end

    if (offset == 13) begin
      if (terms_nonzero != ((|tap_live) | (slot.terms != '0))) begin
        report($sformatf("%s slot %0d, terms_nonzero is %0d in slot cycle 13",
                         group_names[slot.group], slot.number, terms_nonzero));
      end
      expected_history[3] = expected_history[2];
      expected_history[2] = expected_history[1];
      expected_history[1] = expected_history[0];
      expected_history[0] = slot.terms;
      checked++;
      by_group[slot.group]++;
      if (slot.live)
        live_checked++;
    end
  endtask

  // ==========================================================================
  // Stage gates
  // ==========================================================================

  // Each rank register group is clocked only in the slot cycles of a live
  // pair that load it. The history gates also depend on the history and
  // are left to the value checks.
  localparam int GATES = 10;

  string gate_names [GATES] = '{"token", "rank 1 product", "rank 1 sum", "rank 1 narrowing",
                                "rank 2 product", "t3", "rank 3 product", "rank 3 sum", "t5a",
                                "t5b"};
  int    gate_first [GATES] = '{4, 4, 5, 6, 7, 8, 9, 10, 11, 12};
  int    gate_last  [GATES] = '{12, 4, 5, 6, 7, 8, 10, 11, 11, 12};
  int    gate_open  [GATES] = '{default: 0};
  int    gate_shut  [GATES] = '{default: 0};

  logic [GATES-1:0] gate_enable;

  assign gate_enable = {u_product.u_fifth2_gate.enable, u_product.u_fifth1_gate.enable,
                        u_product.u_sum_gate.enable, u_product.u_multiply_gate.enable,
                        u_product.g_stage_gate[8].u_gate.enable,
                        u_product.g_stage_gate[7].u_gate.enable,
                        u_product.g_stage_gate[6].u_gate.enable,
                        u_product.g_stage_gate[5].u_gate.enable,
                        u_product.g_stage_gate[4].u_gate.enable, u_product.u_token_gate.enable};

  // live_offset is the slot cycle of the live pair under way, or -1
  task automatic check_gates(int live_offset, int number);
    for (int gate = 0; gate < GATES; gate++) begin
      bit    want;
      string state;
      want = live_offset >= gate_first[gate] && live_offset <= gate_last[gate];
      if (gate_enable[gate] != want) begin
        state = "closed";
        if (gate_enable[gate])
          state = "open";
        if (live_offset < 0)
          report($sformatf("%s gate %s in cycle %0d without a live pair in its stage",
                           gate_names[gate], state, cycle));
        else
          report($sformatf("%s gate %s in slot cycle %0d of live slot %0d", gate_names[gate],
                           state, live_offset, number));
      end
      if (want)
        gate_open[gate]++;
      else
        gate_shut[gate]++;
    end
  endtask

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // Inputs change on the falling edge, like outputs of the input stage's
  // registers. Slot cycle 0 is the received valid at the port, and
  // slot_stage[k] is high in slot cycle k.
  int    cycle      = 0;
  bit    running    = 1'b0;
  bit    planning   = 1'b0;
  int    at_minimum = 0;
  int    widest     = 0;
  int    next_start;
  int    last_start;
  slot_t slots [$];

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (running) begin
      logic [21:2] stage;
      int          live_offset;
      int          live_number;

      if (planning && cycle == next_start) begin
        slots.push_back(plan_slot(issued, cycle));
        issued++;
        if (slots[$].live)
          live_issued++;
        if (issued > 1) begin
          if (cycle - last_start == SPACING)
            at_minimum++;
          if (cycle - last_start > widest)
            widest = cycle - last_start;
        end
        last_start = cycle;
        next_start = cycle + next_spacing();
        if (issued >= CORNER_PAIRS + ZERO_SLOTS && random_live >= random_target)
          planning = 1'b0;
      end

      stage       = '0;
      pair_strobe = 1'b0;
      foreach (slots[index]) begin
        int offset;
        offset = cycle - slots[index].start;
        if (offset >= 2 && offset <= LAST_STAGE)
          stage[offset] = 1'b1;
        if (offset == 2)
          slot_refill = slots[index].refill;
        if (offset == 4) begin
          if (slots[index].load) begin
            pair_x1 = slots[index].x1;
            pair_x2 = slots[index].x2;
          end
          pair_live   = slots[index].live;
          pair_strobe = slots[index].live;
        end
      end
      slot_stage = stage;

      // Checks wait for the unit's combinational outputs to follow the
      // inputs just driven. Registered outputs hold until the rising edge.
      #0.1;
      live_offset = -1;
      live_number = 0;
      foreach (slots[index]) begin
        int offset;
        check_slot(slots[index], cycle - slots[index].start);
        offset = cycle - slots[index].start;
        if (slots[index].live && offset >= 4 && offset <= 12) begin
          live_offset = offset;
          live_number = slots[index].number;
        end
      end
      check_gates(live_offset, live_number);

      while (slots.size() != 0 && cycle - slots[0].start >= LAST_STAGE)
        void'(slots.pop_front());
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    scan_en     = 1'b0;
    slot_stage  = '0;
    slot_refill = 3'd0;
    pair_live   = 1'b0;
    pair_strobe = 1'b0;
    pair_x1     = '0;
    pair_x2     = '0;

    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    next_start = cycle + 1;
    running    = 1'b1;
    planning   = 1'b1;
    wait (!planning);
    wait (slots.size() == 0);
    repeat (40) @(negedge clk);
    running = 1'b0;

    // History after the last write, taps 1 to 4 of a following slot
    begin
      slot_t last;
      last.number = issued;
      last.group  = RANDOM;
      last.refill = slot_refill;
      check_taps(last, 0, 1, 4);
    end

    // ========================================================================
    // Result
    // ========================================================================

    if (checked != issued || live_checked != live_issued) begin
      report($sformatf("%0d slots and %0d live pairs checked, %0d and %0d issued", checked,
                       live_checked, issued, live_issued));
    end
    if (by_group[CORNER] != CORNER_PAIRS || by_group[ZERO] != ZERO_SLOTS || random_live < random_target) begin
      report($sformatf("%0d corner and %0d zero slots and %0d random live pairs, expected %0d, %0d and %0d",
                       by_group[CORNER], by_group[ZERO], random_live, CORNER_PAIRS, ZERO_SLOTS,
                       random_target));
    end

    $display("pimc_product_tb: %0d slots checked of %0d issued, %0d with a live pair", checked,
             issued, live_checked);
    $display("pimc_product_tb: %0d corner, %0d zero and %0d random slots, %0d random live pairs",
             by_group[CORNER], by_group[ZERO], by_group[RANDOM], random_live);
    $display("pimc_product_tb: spacing %s, %0d at %0d cycles, widest %0d, %0d cycles", mode,
             at_minimum, SPACING, widest, cycle);
    $display("pimc_product_tb: clipped s %0d, p1 and p2 %0d, t3 %0d, t5a and t5b %0d",
             clipped[CLIP_SQUARE], clipped[CLIP_POWER], clipped[CLIP_THIRD], clipped[CLIP_FIFTH]);
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_open[gate] == 0 || gate_shut[gate] == 0)
        report($sformatf("%s gate judged open in %0d and closed in %0d cycles", gate_names[gate],
                         gate_open[gate], gate_shut[gate]));
    end
    $display("pimc_product_tb: rank 3 sum gate judged open in %0d and closed in %0d cycles",
             gate_open[7], gate_shut[7]);
    if (failures != 0)
      $fatal(1, "FAIL: %0d failures", failures);
    $display("PASS");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL: timeout");
  end

endmodule
