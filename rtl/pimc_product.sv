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
  logic [13:5] token;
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
      token <= {token[12:5], pair_strobe};
    end
  end

  logic [12:4] stage_enable;

  assign stage_enable = {token[12:5], pair_strobe};

  logic [12:4] stage_clk;

  for (genvar stage = 4; stage <= 12; stage++) begin : g_stage_gate
    pimc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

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

  logic signed [17:0] square_re;
  logic signed [17:0] square_im;
  logic signed [17:0] power1;
  logic signed [17:0] power2;

  always_ff @(posedge stage_clk[6]) begin
    square_re <= saturate18(square_diff_sum >>> 13);
    square_im <= saturate18(cross_sum >>> 12);
    power1    <= saturate18(power1_sum >>> 13);
    power2    <= saturate18(power2_sum >>> 13);
  end

  // ==========================================================================
  // Rank 2: third-order term
  // ==========================================================================

  logic signed [26:0] sre_c_low;
  logic signed [25:0] sre_c_high;
  logic signed [26:0] sim_d_low;
  logic signed [25:0] sim_d_high;
  logic signed [26:0] sim_c_low;
  logic signed [25:0] sim_c_high;
  logic signed [26:0] sre_d_low;
  logic signed [25:0] sre_d_high;

  always_ff @(posedge stage_clk[7]) begin
    sre_c_low  <= square_re * $signed({1'b0, c[7:0]});
    sre_c_high <= square_re * $signed(c[15:8]);
    sim_d_low  <= square_im * $signed({1'b0, d[7:0]});
    sim_d_high <= square_im * $signed(d[15:8]);
    sim_c_low  <= square_im * $signed({1'b0, c[7:0]});
    sim_c_high <= square_im * $signed(c[15:8]);
    sre_d_low  <= square_re * $signed({1'b0, d[7:0]});
    sre_d_high <= square_re * $signed(d[15:8]);
  end

  logic signed [35:0] third_re_sum;
  logic signed [35:0] third_im_sum;

  always_ff @(posedge stage_clk[8]) begin
    third_re_sum <= (sre_c_high <<< 8) + sre_c_low + (sim_d_high <<< 8) + sim_d_low + 36'sd16384;
    third_im_sum <= (sim_c_high <<< 8) + sim_c_low - (sre_d_high <<< 8) - sre_d_low + 36'sd16384;
  end

  logic signed [17:0] third_re;
  logic signed [17:0] third_im;

  always_ff @(posedge stage_clk[9]) begin
    third_re <= saturate18(third_re_sum >>> 15);
    third_im <= saturate18(third_im_sum >>> 15);
  end

  // ==========================================================================
  // Rank 3: fifth-order terms
  // ==========================================================================

  // The powers are saturated from non-negative sums, so bit 17 is always
  // zero and the high half is an unsigned eight-bit value.
  logic signed [27:0] re_p1_low;
  logic signed [26:0] re_p1_high;
  logic signed [27:0] im_p1_low;
  logic signed [26:0] im_p1_high;
  logic signed [27:0] re_p2_low;
  logic signed [26:0] re_p2_high;
  logic signed [27:0] im_p2_low;
  logic signed [26:0] im_p2_high;

  always_ff @(posedge stage_clk[10]) begin
    re_p1_low  <= third_re * $signed({1'b0, power1[8:0]});
    re_p1_high <= third_re * $signed({1'b0, power1[16:9]});
    im_p1_low  <= third_im * $signed({1'b0, power1[8:0]});
    im_p1_high <= third_im * $signed({1'b0, power1[16:9]});
    re_p2_low  <= third_re * $signed({1'b0, power2[8:0]});
    re_p2_high <= third_re * $signed({1'b0, power2[16:9]});
    im_p2_low  <= third_im * $signed({1'b0, power2[8:0]});
    im_p2_high <= third_im * $signed({1'b0, power2[16:9]});
  end

  logic signed [36:0] fifth1_re_sum;
  logic signed [36:0] fifth1_im_sum;
  logic signed [36:0] fifth2_re_sum;
  logic signed [36:0] fifth2_im_sum;

  always_ff @(posedge stage_clk[11]) begin
    fifth1_re_sum <= (re_p1_high <<< 9) + re_p1_low + 37'sd16384;
    fifth1_im_sum <= (im_p1_high <<< 9) + im_p1_low + 37'sd16384;
    fifth2_re_sum <= (re_p2_high <<< 9) + re_p2_low + 37'sd16384;
    fifth2_im_sum <= (im_p2_high <<< 9) + im_p2_low + 37'sd16384;
  end

  logic signed [17:0] fifth1_re;
  logic signed [17:0] fifth1_im;
  logic signed [17:0] fifth2_re;
  logic signed [17:0] fifth2_im;

  always_ff @(posedge stage_clk[12]) begin
    fifth1_re <= saturate18(fifth1_re_sum >>> 15);
    fifth1_im <= saturate18(fifth1_im_sum >>> 15);
    fifth2_re <= saturate18(fifth2_re_sum >>> 15);
    fifth2_im <= saturate18(fifth2_im_sum >>> 15);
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
