// ============================================================================
// pimc_rsqrt.sv  Shared reciprocal square root, 14-stage pipeline
// ============================================================================

module pimc_rsqrt
  import pimc_rsqrt_table_pkg::*;
  import pimc_schedule_pkg::RSQRT_SPACING;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [23:0] in_r,
  input  logic [23:0] in_x_i,
  input  logic [23:0] in_x_q,
  output logic        out_valid,
  output logic [19:0] out_q,
  output logic [23:0] out_r
);

  localparam int STAGES = 14;

  localparam logic [19:0] Q_MAX = 20'h7ffff;
  localparam logic [23:0] R_MAX = 24'h7fffff;

  // Rows of a 23-bit square from the bit products c[i]*c[j] with j >= i.
  // Row i is c[i] * {c[22:i+1], 2'b01} << 2i, so c^2 is the sum of rows.
  function automatic logic [46:0] square_rows(
    input logic [22:0] magnitude,
    input int          first,
    input int          last
  );
    logic [46:0] row;
    logic [46:0] sum;
    sum = '0;
    for (int i = first; i <= last; i++) begin
      row = ((47'(magnitude >> (i + 1)) << 2) | 47'd1) << (2 * i);
      sum = sum + (row & {47{magnitude[i]}});
    end
    return sum;
  endfunction

  // ==========================================================================
  // Valid chain and stage clocks
  // ==========================================================================

  logic [STAGES:1] valid;
  logic [STAGES:1] load;
  logic [STAGES:1] stage_clk;

  assign load = {valid[STAGES-1:1], in_valid};

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= load;
  end

  // Every stage register is clocked only when the stage before it holds a
  // valid operand, so an idle unit keeps all its data registers still.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    pimc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load[stage] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  assign out_valid = valid[STAGES];

  // ==========================================================================
  // Stage 1: operands as sign and ones' complement magnitude
  // ==========================================================================

  logic [22:0] r_magnitude_1;
  logic [22:0] re_magnitude_1;
  logic [22:0] im_magnitude_1;
  logic        r_sign_1;
  logic        re_sign_1;
  logic        im_sign_1;

  always_ff @(posedge stage_clk[1]) begin
    r_magnitude_1  <= in_r[22:0] ^ {23{in_r[23]}};
    re_magnitude_1 <= in_x_i[22:0] ^ {23{in_x_i[23]}};
    im_magnitude_1 <= in_x_q[22:0] ^ {23{in_x_q[23]}};
    r_sign_1       <= in_r[23];
    re_sign_1      <= in_x_i[23];
    im_sign_1      <= in_x_q[23];
  end

  // ==========================================================================
  // Stage 2: square rows in two partial sums
  // ==========================================================================

  // A negative v with magnitude c = ~v gives v^2 = c^2 + 2c + 1, which
  // enters the low partial sum as one more row.
  logic [47:0] x_low;
  logic [47:0] x_high;
  logic [46:0] r_low;
  logic [46:0] r_high;

  always_comb begin
    x_low  = 48'(square_rows(re_magnitude_1, 0, 5))
           + 48'(square_rows(im_magnitude_1, 0, 5))
           + ({24'd0, re_magnitude_1, 1'b1} & {48{re_sign_1}})
           + ({24'd0, im_magnitude_1, 1'b1} & {48{im_sign_1}});
    x_high = 48'(square_rows(re_magnitude_1, 6, 22))
           + 48'(square_rows(im_magnitude_1, 6, 22));
    r_low  = square_rows(r_magnitude_1, 0, 5)
           + ({23'd0, r_magnitude_1, 1'b1} & {47{r_sign_1}});
    r_high = square_rows(r_magnitude_1, 6, 22);
  end

  logic [47:0] x_low_2;
  logic [47:0] x_high_2;
  logic [46:0] r_low_2;
  logic [46:0] r_high_2;

  always_ff @(posedge stage_clk[2]) begin
    x_low_2  <= x_low;
    x_high_2 <= x_high;
    r_low_2  <= r_low;
    r_high_2 <= r_high;
  end

  // ==========================================================================
  // Stage 3: D = 256 * (r^2 + |x|^2) - r^2
  // ==========================================================================

  // D stays below 767 * 2^46 for any operands, so 56 bits hold it exactly.
  // The six terms are written as one sum to get a single carry-propagate add.
  logic [55:0] d_3;

  always_ff @(posedge stage_clk[3]) begin
    d_3 <= {x_low_2, 8'd0}
         + {x_high_2, 8'd0}
         + {1'b0, r_low_2, 8'd0}
         + {1'b0, r_high_2, 8'd0}
         - 56'(r_low_2)
         - 56'(r_high_2);
  end

  // ==========================================================================
  // Stage 4: leading zero bit pairs
  // ==========================================================================

  // With w leading zero pairs, D << 2w has its top pair nonzero and the
  // exponent of the specification is E = 2 - w.
  logic [27:0] pair_set;
  logic [4:0]  pairs;

  always_comb begin
    for (int p = 0; p < 28; p++)
      pair_set[p] = |d_3[2*p +: 2];
    pairs = 5'd27;
    for (int p = 0; p < 28; p++) begin
      if (pair_set[p])
        pairs = 5'(27 - p);
    end
  end

  logic [55:0] d_4;
  logic [4:0]  pairs_4;
  logic        zero_4;

  always_ff @(posedge stage_clk[4]) begin
    d_4     <= d_3;
    pairs_4 <= pairs;
    zero_4  <= ~|pair_set;
  end

  // ==========================================================================
  // Stages 5 and 6: normalize and look up the seed
  // ==========================================================================

  logic [55:0] normalized;

  assign normalized = d_4 << {pairs_4, 1'b0};

  logic [23:0] m24_5;
  logic [4:0]  pairs_5;
  logic        zero_5;

  always_ff @(posedge stage_clk[5]) begin
    m24_5   <= normalized[55:32];
    pairs_5 <= pairs_4;
    zero_5  <= zero_4;
  end

  logic [23:0] m24_6;
  logic [20:0] y0_6;
  logic [25:0] offset_6;
  logic [4:0]  pairs_6;
  logic        zero_6;

  always_ff @(posedge stage_clk[6]) begin
    m24_6    <= m24_5;
    y0_6     <= rsqrt_seed(m24_5[23:17]);
    offset_6 <= rsqrt_square_offset(m24_5[23:17]);
    pairs_6  <= pairs_5;
    zero_6   <= zero_5;
  end

  // ==========================================================================
  // Stages 7 to 12: Newton step on one shared multiplier
  // ==========================================================================

  // H, Y1 and RN take the multiplier in stages 7, 9 and 11 and its sum in
  // stages 8, 10 and 12. Its operand registers are loaded in stages 6, 8
  // and 10. Operands RSQRT_SPACING or more cycles apart never meet there,
  // because these stages lie within four cycles of each other.
  logic operand_clk;
  logic multiply_clk;

  pimc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid[5] | valid[7] | valid[9] | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  pimc_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (valid[6] | valid[8] | valid[10] | rst),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  // Stage registers
  logic [25:0] offset_7;
  logic [23:0] m24_7;
  logic [20:0] y0_7;
  logic [4:0]  pairs_7;
  logic        zero_7;

  always_ff @(posedge stage_clk[7]) begin
    offset_7 <= offset_6;
    m24_7    <= m24_6;
    y0_7     <= y0_6;
    pairs_7  <= pairs_6;
    zero_7   <= zero_6;
  end

  logic [23:0] m24_8;
  logic [4:0]  pairs_8;
  logic        zero_8;

  always_ff @(posedge stage_clk[8]) begin
    m24_8   <= m24_7;
    pairs_8 <= pairs_7;
    zero_8  <= zero_7;
  end

  logic [23:0] m24_9;
  logic [4:0]  pairs_9;
  logic        zero_9;

  always_ff @(posedge stage_clk[9]) begin
    m24_9   <= m24_8;
    pairs_9 <= pairs_8;
    zero_9  <= zero_8;
  end

  logic [4:0] pairs_10;
  logic       zero_10;

  always_ff @(posedge stage_clk[10]) begin
    pairs_10 <= pairs_9;
    zero_10  <= zero_9;
  end

  // Operand select
  // The select is placed ahead of the operand registers, behind the seed
  // table and the sums, to keep it out of the multiplier's cycle.
  // Y0 * G = Y0 * 2^25 - Y0 * h = Y0 * 2^25 + Y0 + Y0 * ~h, so the multiplier
  // takes the inverted h and the sum adds Y0 twice, without a negation.
  logic        [18:0] h;
  logic        [24:0] y1;
  logic        [23:0] operand_a_next;
  logic signed [26:0] operand_b_next;

  always_comb begin
    operand_a_next = ({24{valid[5]}} & 24'(m24_5[16:0]))
                   | ({24{valid[7]}} & 24'(y0_7))
                   | ({24{valid[9]}} & m24_9);
    operand_b_next = ({27{valid[5]}} & 27'(rsqrt_seed_square(m24_5[23:17])))
                   | ({27{valid[7]}} & {{8{~h[18]}}, ~h})
                   | ({27{valid[9]}} & 27'(y1));
  end

  logic        [23:0] operand_a;
  logic signed [26:0] operand_b;

  always_ff @(posedge operand_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  // Operand A keeps Y0 until its reload in stage 10 and operand B keeps Y1
  // until its reload in the next operand's stage 6, so the Y1 sum and the
  // scaling for q read them there.
  logic [20:0] y0_8;
  logic [24:0] y1_10;

  assign y0_8  = operand_a[20:0];
  assign y1_10 = operand_b[24:0];

  // Partial products, operand_b split at bits 9 and 18
  // Three products of five Booth digits each are one compressor level
  // shallower than two of seven, and the sum stage has the time for the
  // extra row.
  logic        [32:0] low_product;
  logic        [32:0] middle_product;
  logic signed [33:0] high_product;

  assign low_product    = operand_a * operand_b[8:0];
  assign middle_product = operand_a * operand_b[17:9];
  assign high_product   = $signed({1'b0, operand_a}) * $signed(operand_b[26:18]);

  logic [32:0] product_low;
  logic [32:0] product_middle;
  logic [29:0] product_high;

  always_ff @(posedge multiply_clk) begin
    product_low    <= low_product;
    product_middle <= middle_product;
    product_high   <= high_product[29:0];
  end

  // Sum
  // The seed index part of m24 * S24 comes from the table as the addend of
  // H, which leaves 17 bits of m24 for the multiplier. H lies within 2^18 of
  // 2^24 for every seed, so h = H - 2^24 is read from sum bits 42:24 alone.
  logic [47:0] addend;
  logic [47:0] product_sum;

  always_comb begin
    addend      = ({48{valid[7]}} & (48'(offset_7) << 17))
                | ({48{valid[9]}} & 48'({y0_8, 4'd0, y0_8}));
    product_sum = addend
                + 48'(product_low)
                + (48'(product_middle) << 9)
                + (48'(product_high) << 18);
  end

  assign h  = product_sum[42:24];
  assign y1 = product_sum[45:21];

  // Stage 11: q = rnd(Y1, 15 - w)
  // Taken as (Y1 >> (14 - w) + 1) >> 1. From w = 15 on the shift turns left
  // and q always saturates, because Y1 > 2^23.
  logic [24:0] q_scaled_11;
  logic        q_saturate_11;
  logic [4:0]  pairs_11;

  always_ff @(posedge stage_clk[11]) begin
    q_scaled_11   <= y1_10 >> (4'd14 - pairs_10[3:0]);
    q_saturate_11 <= zero_10 | (pairs_10 > 5'd14);
    pairs_11      <= pairs_10;
  end

  logic [19:0] q_rounded;

  assign q_rounded = (q_scaled_11[19:0] + 20'd1) >> 1;

  logic [19:0] q_12;
  logic [23:0] rn_12;
  logic [4:0]  pairs_12;

  always_ff @(posedge stage_clk[12]) begin
    q_12     <= (q_saturate_11 || q_scaled_11 >= 25'h0fffff) ? Q_MAX : q_rounded;
    rn_12    <= product_sum[47:24];
    pairs_12 <= pairs_11;
  end

  // ==========================================================================
  // Stages 13 and 14: r' = rnd(RN, w)
  // ==========================================================================

  // Taken as ((2 * RN) >> w + 1) >> 1, which also covers w = 0. A zero D
  // gives a zero seed and so RN = 0 and r' = 0 without a flag.
  logic [24:0] r_scaled_13;
  logic [19:0] q_13;

  always_ff @(posedge stage_clk[13]) begin
    r_scaled_13 <= {rn_12, 1'b0} >> pairs_12;
    q_13        <= q_12;
  end

  logic [23:0] r_rounded;

  assign r_rounded = (r_scaled_13[23:0] + 24'd1) >> 1;

  always_ff @(posedge stage_clk[14]) begin
    out_r <= (r_scaled_13 >= 25'h0ffffff) ? R_MAX : r_rounded;
    out_q <= q_13;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(in_valid && |valid[RSQRT_SPACING-1:1]))
        else $error("pimc_rsqrt: operands closer than %0d cycles", RSQRT_SPACING);
  end

endmodule
