// ============================================================================
// pimc_product.sv  Product array and basis history
// ============================================================================

module pimc_product (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [21:2]  slot_stage,
  input  logic [2:0]   slot_refill,
  input  logic         pair_live,
  input  logic         pair_strobe,
  input  logic [31:0]  pair_x1,
  input  logic [31:0]  pair_x2,
  output logic [107:0] newest_terms,
  output logic [431:0] history,
  output logic [1:0]   history_pointer,
  output logic [3:0]   history_nonzero,
  output logic [3:1]   tap_live,
  output logic         terms_nonzero,
  output logic         active
);

  // ==========================================================================
  // Narrowing
  // ==========================================================================

  function automatic logic signed [17:0] saturate18(input logic signed [47:0] value);
    if (value > 48'sd131071) begin
      return 18'sd131071;
    end
    if (value < -48'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // ==========================================================================
  // Stage tokens
  // ==========================================================================

  // token[k] is high in slot cycle k of a slot with a live pair.
  logic [12:5] token;
  logic        token_clk;

  pimc_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (pair_strobe | (|token) | rst),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (rst) begin
      token <= '0;
    end else begin
      token <= {token[11:5], pair_strobe};
    end
  end

  // Ranks 1 and 2
  logic [8:4] stage_enable;
  logic [8:4] stage_clk;

  assign stage_enable = {token[8:5], pair_strobe};

  for (genvar stage = 4; stage <= 8; stage++) begin : g_stage_gate
    pimc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Rank 3 forms t5a and t5b one cycle apart on the same multipliers and
  // sums, so those two register groups open in two consecutive stages.
  logic multiply_clk;
  logic sum_clk;
  logic fifth1_clk;
  logic fifth2_clk;

  pimc_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (token[9] | token[10] | rst),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  pimc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (token[10] | token[11] | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  pimc_clock_gate u_fifth1_gate (
    .clk         (clk),
    .enable      (token[11] | rst),
    .test_enable (scan_en),
    .gated_clk   (fifth1_clk)
  );

  pimc_clock_gate u_fifth2_gate (
    .clk         (clk),
    .enable      (token[12] | rst),
    .test_enable (scan_en),
    .gated_clk   (fifth2_clk)
  );

  // ==========================================================================
  // Rank 1: squares and the x1 product
  // ==========================================================================

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] c;
  logic signed [15:0] d;

  assign a = pair_x1[31:16];
  assign b = pair_x1[15:0];
  assign c = pair_x2[31:16];
  assign d = pair_x2[15:0];

  // The four squares use the squarer form, which has about half the
  // partial products of a multiplier. With u = v[14:0] and s = v[15],
  // v^2 = u^2 + s * (2^30 - u * 2^16), and u^2 is the sum of the rows
  // u_i * (2^2i + (u >> (i + 1)) * 2^(2i + 2)). Rows 0 to 7 form the low
  // part and the rest the high part, which are added in the next stage.
  function automatic logic [23:0] square_low(input logic [15:0] value);
    logic [23:0] sum;
    sum = '0;
    for (int row = 0; row < 8; row++) begin
      sum = sum + ({24{value[row]}} & ((24'(value[14:0] >> (row + 1)) << (2 * row + 2)) |
                                       (24'd1 << (2 * row))));
    end
    return sum;
  endfunction

  function automatic logic signed [31:0] square_high(input logic [15:0] value);
    logic signed [31:0] sum;
    sum = '0;
    for (int row = 8; row < 15; row++) begin
      sum = sum + ({32{value[row]}} & ((32'(value[14:0] >> (row + 1)) << (2 * row + 2)) |
                                       (32'd1 << (2 * row))));
    end
    sum = sum + ({32{value[15]}} & 32'h4000_0000) - ({32{value[15]}} & {1'b0, value[14:0], 16'd0});
    return sum;
  endfunction

  // The product a * b is split on b into an unsigned low byte and a signed
  // high byte.
  logic        [23:0] aa_low;
  logic signed [31:0] aa_high;
  logic        [23:0] bb_low;
  logic signed [31:0] bb_high;
  logic        [23:0] cc_low;
  logic signed [31:0] cc_high;
  logic        [23:0] dd_low;
  logic signed [31:0] dd_high;
  logic signed [24:0] ab_low;
  logic signed [23:0] ab_high;

  always_ff @(posedge stage_clk[4]) begin
    aa_low  <= square_low(a);
    aa_high <= square_high(a);
    bb_low  <= square_low(b);
    bb_high <= square_high(b);
    cc_low  <= square_low(c);
    cc_high <= square_high(c);
    dd_low  <= square_low(d);
    dd_high <= square_high(d);
    ab_low  <= a * $signed({1'b0, b[7:0]});
    ab_high <= a * $signed(b[15:8]);
  end

  logic signed [34:0] square_diff_sum;
  logic signed [34:0] cross_sum;
  logic signed [34:0] power1_sum;
  logic signed [34:0] power2_sum;

  always_ff @(posedge stage_clk[5]) begin
    square_diff_sum <= $signed({1'b0, aa_low}) + aa_high - $signed({1'b0, bb_low}) - bb_high + 35'sd4096;
    cross_sum       <= (ab_high <<< 8) + ab_low + 35'sd2048;
    power1_sum      <= $signed({1'b0, aa_low}) + aa_high + $signed({1'b0, bb_low}) + bb_high + 35'sd4096;
    power2_sum      <= $signed({1'b0, cc_low}) + cc_high + $signed({1'b0, dd_low}) + dd_high + 35'sd4096;
  end

  logic signed [17:0] square_re_next;
  logic signed [17:0] square_im_next;

  assign square_re_next = saturate18(square_diff_sum >>> 13);
  assign square_im_next = saturate18(cross_sum >>> 12);

  // The pre-addition s.re + s.im is taken after saturation, because t3 is
  // defined on the narrowed s.
  logic signed [17:0] square_re;
  logic signed [17:0] square_im;
  logic signed [18:0] square_sum;
  logic signed [16:0] x2_sum;
  logic signed [16:0] x2_difference;
  logic signed [17:0] power1;
  logic signed [17:0] power2;

  always_ff @(posedge stage_clk[6]) begin
    square_re     <= square_re_next;
    square_im     <= square_im_next;
    square_sum    <= 19'(square_re_next) + 19'(square_im_next);
    x2_sum        <= 17'(c) + 17'(d);
    x2_difference <= 17'(c) - 17'(d);
    power1        <= saturate18(power1_sum >>> 13);
    power2        <= saturate18(power2_sum >>> 13);
  end

  // ==========================================================================
  // Rank 2: third-order term
  // ==========================================================================

  // Three products, k1 = c (s.re + s.im), k2 = s.re (c + d) and
  // k3 = s.im (c - d), give t3.re = k1 - k3 and t3.im = k1 - k2. Each is
  // split on its x2 operand into an unsigned low byte and a signed high part.
  logic signed [27:0] k1_low;
  logic signed [26:0] k1_high;
  logic signed [26:0] k2_low;
  logic signed [26:0] k2_high;
  logic signed [26:0] k3_low;
  logic signed [26:0] k3_high;

  always_ff @(posedge stage_clk[7]) begin
    k1_low  <= square_sum * $signed({1'b0, c[7:0]});
    k1_high <= square_sum * $signed(c[15:8]);
    k2_low  <= square_re * $signed({1'b0, x2_sum[7:0]});
    k2_high <= square_re * $signed(x2_sum[16:8]);
    k3_low  <= square_im * $signed({1'b0, x2_difference[7:0]});
    k3_high <= square_im * $signed(x2_difference[16:8]);
  end

  logic signed [35:0] third_re_sum;
  logic signed [35:0] third_im_sum;

  assign third_re_sum = (k1_high <<< 8) + k1_low - (k3_high <<< 8) - k3_low + 36'sd16384;
  assign third_im_sum = (k1_high <<< 8) + k1_low - (k2_high <<< 8) - k2_low + 36'sd16384;

  logic signed [17:0] third_re;
  logic signed [17:0] third_im;

  always_ff @(posedge stage_clk[8]) begin
    third_re <= saturate18(third_re_sum >>> 15);
    third_im <= saturate18(third_im_sum >>> 15);
  end

  // ==========================================================================
  // Rank 3: fifth-order terms
  // ==========================================================================

  // The powers are saturated from non-negative sums, so bit 17 is always
  // zero and the high half is an unsigned eight-bit value. Slot cycle 9
  // multiplies t3 by p1 and cycle 10 by p2.
  logic [16:0] power;

  assign power = token[10] ? power2[16:0] : power1[16:0];

  logic signed [27:0] fifth_re_low;
  logic signed [26:0] fifth_re_high;
  logic signed [27:0] fifth_im_low;
  logic signed [26:0] fifth_im_high;

  always_ff @(posedge multiply_clk) begin
    fifth_re_low  <= third_re * $signed({1'b0, power[8:0]});
    fifth_re_high <= third_re * $signed({1'b0, power[16:9]});
    fifth_im_low  <= third_im * $signed({1'b0, power[8:0]});
    fifth_im_high <= third_im * $signed({1'b0, power[16:9]});
  end

  logic signed [36:0] fifth_re_sum;
  logic signed [36:0] fifth_im_sum;

  always_ff @(posedge sum_clk) begin
    fifth_re_sum <= (fifth_re_high <<< 9) + fifth_re_low + 37'sd16384;
    fifth_im_sum <= (fifth_im_high <<< 9) + fifth_im_low + 37'sd16384;
  end

  logic signed [17:0] fifth1_re;
  logic signed [17:0] fifth1_im;
  logic signed [17:0] fifth2_re;
  logic signed [17:0] fifth2_im;

  always_ff @(posedge fifth1_clk) begin
    fifth1_re <= saturate18(fifth_re_sum >>> 15);
    fifth1_im <= saturate18(fifth_im_sum >>> 15);
  end

  always_ff @(posedge fifth2_clk) begin
    fifth2_re <= saturate18(fifth_re_sum >>> 15);
    fifth2_im <= saturate18(fifth_im_sum >>> 15);
  end

  // ==========================================================================
  // Newest tap
  // ==========================================================================

  // The rank registers keep the last live pair's terms, so they are masked
  // in a slot without a live pair.
  logic [107:0] product_terms;

  assign product_terms = {fifth2_re, fifth2_im, fifth1_re, fifth1_im, third_re, third_im};
  assign newest_terms  = pair_live ? product_terms : '0;

  // ==========================================================================
  // Basis history
  // ==========================================================================

  // Four entries written in turn. An all-zero history takes no write, so a
  // muted carrier leaves the history clock stopped. Entries have no reset,
  // and one whose flag is clear must be read as zero.
  logic [107:0] entry [4];
  logic [3:0]   entry_nonzero;
  logic [1:0]   pointer;
  logic         history_write;
  logic         pointer_clk;

  assign history_write = slot_stage[13] & (pair_live | (|entry_nonzero));

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic entry_clk;

    pimc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((history_write & (pointer == 2'(index))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [107:0] word;
    logic         nonzero;

    always_ff @(posedge entry_clk) begin
      word <= newest_terms;
      if (rst) begin
        nonzero <= 1'b0;
      end else begin
        nonzero <= |newest_terms;
      end
    end

    assign entry[index]         = word;
    assign entry_nonzero[index] = nonzero;

    assign history[108*index +: 108] = entry[index];
  end

  pimc_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (history_write | rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      pointer <= 2'd0;
    end else begin
      pointer <= pointer + 2'd1;
    end
  end

  assign history_pointer = pointer;
  assign history_nonzero = entry_nonzero;

  // ==========================================================================
  // Tap state
  // ==========================================================================

  // Older taps of the slot under way, valid in slot cycles 2 to 13. A tap
  // beyond the refill count is stale and reads as zero.
  for (genvar tap = 1; tap <= 3; tap++) begin : g_tap_live
    assign tap_live[tap] = entry_nonzero[2'(pointer - 2'(tap))] & (slot_refill > 3'(tap));
  end

  assign terms_nonzero = (|tap_live) | (|newest_terms);

  assign active = pair_strobe | (|token) | history_write | rst;

endmodule
