// ============================================================================
// pimc_rsqrt_tb.sv  Unit testbench of the reciprocal square root
// ============================================================================

module pimc_rsqrt_tb;

  localparam int LATENCY = 14;
  localparam int SPACING = pimc_schedule_pkg::RSQRT_SPACING;
  localparam int DEPTH   = 65536;

  localparam logic [79:0] IN_END  = '1;
  localparam logic [43:0] OUT_END = '1;

  // ==========================================================================
  // Clock, stimulus and unit
  // ==========================================================================

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic        rst;
  logic        in_valid;
  logic [23:0] in_r;
  logic [23:0] in_x_i;
  logic [23:0] in_x_q;
  logic        out_valid;
  logic [19:0] out_q;
  logic [23:0] out_r;

  pimc_rsqrt u_rsqrt (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_r      (in_r),
    .in_x_i    (in_x_i),
    .in_x_q    (in_x_q),
    .out_valid (out_valid),
    .out_q     (out_q),
    .out_r     (out_r)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Bits 79:72 of an input word hold an idle gap from the generator, which
  // is not used here, because the spacing mode sets the issue times.
  logic [79:0] in_words  [DEPTH];
  logic [43:0] out_words [DEPTH];
  int          cases;

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases/rsqrt";
    for (int n = 0; n < DEPTH; n++) begin
      in_words[n]  = IN_END;
      out_words[n] = OUT_END;
    end
    $readmemh({folder, "/in.hex"}, in_words);
    $readmemh({folder, "/out.hex"}, out_words);
    cases = 0;
    while (cases < DEPTH && in_words[cases] != IN_END)
      cases++;
    if (cases == 0 || cases == DEPTH)
      $fatal(1, "FAIL no vectors read from %s", folder);
    if (out_words[cases] != OUT_END || out_words[cases - 1] == OUT_END)
      $fatal(1, "FAIL in.hex and out.hex differ in length");
  end

  // ==========================================================================
  // Spacing mode
  // ==========================================================================

  // The short mode issues operands SPACING - 1 apart, which the unit's own
  // assertion must stop before the end of the run.
  string       mode;
  int unsigned random_state;

  initial begin
    int seed;
    if (!$value$plusargs("spacing=%s", mode))
      mode = "regular";
    if (mode != "regular" && mode != "random" && mode != "short")
      $fatal(1, "FAIL unknown spacing mode %s", mode);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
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

  // Half the draws sit at the minimum. The long ones let the pipeline
  // drain and its stage gates close between operands.
  function automatic int next_spacing();
    int unsigned draw;
    if (mode == "short")
      return SPACING - 1;
    if (mode == "regular")
      return SPACING;
    draw = next_random();
    case (draw % 8)
      0, 1, 2, 3: return SPACING;
      4, 5:       return SPACING + 1 + int'((draw >> 3) % 8);
      6:          return SPACING + 1 + int'((draw >> 3) % (2 * LATENCY));
      default:    return SPACING + 1 + int'((draw >> 3) % 128);
    endcase
  endfunction

  // ==========================================================================
  // Cycle count and issue times
  // ==========================================================================

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int issue_cycle [DEPTH];
  int issued      = 0;
  int at_minimum  = 0;
  int closest     = DEPTH;
  int widest      = 0;

  // Inputs change on the falling edge, so the unit sees them for the whole
  // cycle of issue like outputs of the caller's registers.
  initial begin
    rst      = 1'b1;
    in_valid = 1'b0;
    in_r     = '0;
    in_x_i   = '0;
    in_x_q   = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int n = 0; n < cases; n++) begin
      if (n > 0) begin
        int spacing;
        spacing  = next_spacing();
        in_valid = 1'b0;
        repeat (spacing - 1) @(negedge clk);
      end
      in_valid       = 1'b1;
      in_r           = in_words[n][71:48];
      in_x_i         = in_words[n][47:24];
      in_x_q         = in_words[n][23:0];
      issue_cycle[n] = cycle;
      issued         = n + 1;
      if (n > 0)
        count_spacing(issue_cycle[n] - issue_cycle[n - 1]);
      @(negedge clk);
    end
    in_valid = 1'b0;

    repeat (LATENCY + 20) @(negedge clk);
    finish_run();
  end

  task automatic count_spacing(input int spacing);
    if (spacing == SPACING)
      at_minimum++;
    if (spacing < closest)
      closest = spacing;
    if (spacing > widest)
      widest = spacing;
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  int          received = 0;
  int          errors   = 0;
  logic [43:0] held     = '0;

  always @(negedge clk) begin
    if (!rst) begin
      if (out_valid) begin
        if (received >= issued) begin
          report("output without an operand", 44'(0));
        end else begin
          if (cycle != issue_cycle[received] + LATENCY)
            report($sformatf("latency %0d", cycle - issue_cycle[received]), out_words[received]);
          else if ({out_q, out_r} != out_words[received])
            report("value", out_words[received]);
          received++;
        end
        held = {out_q, out_r};
      end else begin
        if (received < issued && cycle >= issue_cycle[received] + LATENCY)
          report("missing output", out_words[received]);
        if ({out_q, out_r} != held && cycle > LATENCY + 8)
          report("output changed while not valid", held);
      end
    end
  end

  task automatic report(input string what, input logic [43:0] expected);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d case %0d %s: got q %05h r %06h, expected q %05h r %06h",
               cycle, received, what, out_q, out_r, expected[43:24], expected[23:0]);
  endtask

  // ==========================================================================
  // Result
  // ==========================================================================

  // A spacing the mode does not allow is counted as an error, so a change
  // of the issue loop cannot pass unnoticed.
  task automatic finish_run();
    if (received != cases)
      errors++;
    if (mode == "regular" && (closest != SPACING || widest != SPACING))
      errors++;
    if (mode == "random" && closest < SPACING)
      errors++;
    $display("pimc_rsqrt_tb: %0d cases, %0d outputs, %0d errors, %0d cycles", cases, received,
             errors, cycle);
    $display("pimc_rsqrt_tb: spacing %s, K %0d, %0d at K, closest %0d, widest %0d", mode, SPACING,
             at_minimum, closest, widest);
    if (mode == "short")
      $fatal(1, "FAIL operands %0d cycles apart passed the unit without an assertion", SPACING - 1);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  endtask

endmodule
