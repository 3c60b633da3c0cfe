// ============================================================================
// pimc_filter.sv  Estimate filter, weights and output registers
// ============================================================================

module pimc_filter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [21:2]  slot_stage,
  input  logic [31:0]  slot_sample,
  input  logic         slot_cancel,
  input  logic [3:1]   tap_live,
  input  logic         pair_live,
  input  logic         terms_nonzero,
  input  logic [107:0] newest_terms,
  input  logic [431:0] history,
  input  logic [1:0]   history_pointer,
  input  logic         weight_write,
  input  logic [3:0]   weight_index,
  input  logic [19:0]  weight_i,
  input  logic [19:0]  weight_q,
  input  logic         weight_activate,
  output logic [479:0] active_weights,
  output logic         out_valid,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic         idle,
  output logic         active
);

  localparam int WEIGHTS = 12;

  // ==========================================================================
  // Weights
  // ==========================================================================

  logic [39:0] shadow [WEIGHTS];
  logic [39:0] weight [WEIGHTS];
  logic        activate_pending;

  for (genvar index = 0; index < WEIGHTS; index++) begin : g_shadow
    logic shadow_clk;

    pimc_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      ((weight_write & (weight_index == 4'(index))) | rst),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    logic [39:0] word;

    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= {weight_i, weight_q};
      end
    end

    assign shadow[index] = word;

    assign active_weights[40*index +: 40] = weight[index];
  end

  // The copy waits one cycle after the pulse in slot cycle 1, because the
  // previous slot may still issue its last term in that cycle.
  logic activate_clk;
  logic weight_clk;

  pimc_clock_gate u_activate_gate (
    .clk         (clk),
    .enable      (weight_activate | activate_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (activate_clk)
  );

  always_ff @(posedge activate_clk) begin
    if (rst) begin
      activate_pending <= 1'b0;
    end else begin
      activate_pending <= weight_activate;
    end
  end

  pimc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (activate_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int index = 0; index < WEIGHTS; index++) begin
      if (rst) begin
        weight[index] <= '0;
      end else begin
        weight[index] <= shadow[index];
      end
    end
  end

  // ==========================================================================
  // Issue selection
  // ==========================================================================

  // Slot cycles 3 to 14 issue taps 3, 2 and 1 from the history, then the
  // newest tap straight from the product array. Only one slot can be in
  // these cycles at a time.
  logic [11:0]  issue;
  logic [1:0]   issue_tap;
  logic [1:0]   issue_entry;
  logic [107:0] tap_word;
  logic [35:0]  issue_term;
  logic [39:0]  issue_weight;
  logic         issue_live;

  assign issue = slot_stage[14:3];

  always_comb begin
    if (|issue[2:0]) begin
      issue_tap = 2'd3;
    end else if (|issue[5:3]) begin
      issue_tap = 2'd2;
    end else begin
      issue_tap = 2'd1;
    end
  end

  assign issue_entry = history_pointer - issue_tap;
  assign tap_word    = (|issue[11:9]) ? newest_terms : history[108*issue_entry +: 108];

  always_comb begin
    if (issue[0] | issue[3] | issue[6] | issue[9]) begin
      issue_term = tap_word[35:0];
    end else if (issue[1] | issue[4] | issue[7] | issue[10]) begin
      issue_term = tap_word[71:36];
    end else begin
      issue_term = tap_word[107:72];
    end
  end

  // Basis term j = 3k + m is weighted by w_j.
  always_comb begin
    issue_weight = '0;
    for (int slot_issue = 0; slot_issue < 12; slot_issue++) begin
      if (issue[slot_issue]) begin
        issue_weight = weight[9 - 3 * (slot_issue / 3) + slot_issue % 3];
      end
    end
  end

  // A live pair implies a cancelled slot. The newest tap is issued up to
  // slot cycle 14, when slot_cancel may already belong to the next slot.
  always_comb begin
    if (|issue[2:0]) begin
      issue_live = tap_live[3] & slot_cancel;
    end else if (|issue[5:3]) begin
      issue_live = tap_live[2] & slot_cancel;
    end else if (|issue[8:6]) begin
      issue_live = tap_live[1] & slot_cancel;
    end else begin
      issue_live = pair_live;
    end
  end

  // ==========================================================================
  // Multiply-accumulate
  // ==========================================================================

  logic        issue_load;
  logic        operand_valid;
  logic        partial_valid;
  logic        product_valid;
  logic        valid_clk;

  assign issue_load = (|issue) & issue_live;

  pimc_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (issue_load | operand_valid | partial_valid | product_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue_load;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  // Operand registers load only live terms, which isolates the multipliers
  // in every other cycle. The complex product takes three real multipliers
  // (k1 = t.re (w.re + w.im), k2 = w.re (t.im - t.re), k3 = w.im (t.re +
  // t.im), re = k1 - k3, im = k1 + k2), so the sums are registered here.
  logic signed [19:0] weight_re;
  logic signed [19:0] weight_im;
  logic signed [20:0] weight_sum;
  logic signed [17:0] term_re;
  logic signed [18:0] term_diff;
  logic signed [18:0] term_sum;
  logic               operand_clk;

  pimc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_load | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    weight_re  <= issue_weight[39:20];
    weight_im  <= issue_weight[19:0];
    weight_sum <= $signed(issue_weight[39:20]) + $signed(issue_weight[19:0]);
    term_re    <= issue_term[35:18];
    term_diff  <= $signed(issue_term[17:0]) - $signed(issue_term[35:18]);
    term_sum   <= $signed(issue_term[35:18]) + $signed(issue_term[17:0]);
  end

  // Each product is split on the term into an unsigned low half of nine
  // bits and a signed high half.
  logic signed [30:0] k1_low;
  logic signed [29:0] k1_high;
  logic signed [29:0] k2_low;
  logic signed [29:0] k2_high;
  logic signed [29:0] k3_low;
  logic signed [29:0] k3_high;
  logic               partial_clk;

  pimc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    k1_low  <= weight_sum * $signed({1'b0, term_re[8:0]});
    k1_high <= weight_sum * $signed(term_re[17:9]);
    k2_low  <= weight_re * $signed({1'b0, term_diff[8:0]});
    k2_high <= weight_re * $signed(term_diff[18:9]);
    k3_low  <= weight_im * $signed({1'b0, term_sum[8:0]});
    k3_high <= weight_im * $signed(term_sum[18:9]);
  end

  logic signed [39:0] product_re;
  logic signed [39:0] product_im;
  logic               product_clk;

  pimc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re <= (k1_high <<< 9) + k1_low - (k3_high <<< 9) - k3_low;
    product_im <= (k1_high <<< 9) + k1_low + (k2_high <<< 9) + k2_low;
  end

  // The first accumulation of a slot is in slot cycle 6. The estimate is
  // used only when the slot is cancelled and had a live tap.
  logic               slot_live;
  logic signed [43:0] accumulator_re;
  logic signed [43:0] accumulator_im;
  logic               accumulator_fresh;
  logic               accumulator_clk;
  logic               fresh_clk;

  assign slot_live = slot_cancel & ((|tap_live) | pair_live);

  pimc_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((slot_stage[6] & slot_live) | product_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (slot_stage[6]) begin
      accumulator_re <= product_valid ? 44'(product_re) : '0;
      accumulator_im <= product_valid ? 44'(product_im) : '0;
    end else begin
      accumulator_re <= accumulator_re + 44'(product_re);
      accumulator_im <= accumulator_im + 44'(product_im);
    end
  end

  pimc_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (slot_stage[6] | rst),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (rst) begin
      accumulator_fresh <= 1'b0;
    end else begin
      accumulator_fresh <= slot_live;
    end
  end

  // ==========================================================================
  // Subtract, round and saturate
  // ==========================================================================

  // The sample is copied in slot cycle 12, before the next accepted sample
  // can replace it, and is used in cycle 18.
  logic [31:0] sample_late;
  logic        sample_clk;

  pimc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (slot_stage[12] | rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_late <= slot_sample;
  end

  // rx * 2^18 plus the rounding half has no carry into the sample bits, so
  // both are one concatenation. Only the bits above the rounding point are
  // kept.
  logic signed [44:0] estimate_re;
  logic signed [44:0] estimate_im;
  logic signed [44:0] difference_re;
  logic signed [44:0] difference_im;
  logic signed [26:0] rounded_re;
  logic signed [26:0] rounded_im;
  logic               difference_clk;

  assign estimate_re   = accumulator_fresh ? 45'(accumulator_re) : '0;
  assign estimate_im   = accumulator_fresh ? 45'(accumulator_im) : '0;
  assign difference_re = $signed({{11{sample_late[31]}}, sample_late[31:16], 1'b1, 17'd0}) - estimate_re;
  assign difference_im = $signed({{11{sample_late[15]}}, sample_late[15:0], 1'b1, 17'd0}) - estimate_im;

  pimc_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (slot_stage[18] | rst),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    rounded_re <= difference_re[44:18];
    rounded_im <= difference_im[44:18];
  end

  function automatic logic [15:0] saturate16(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      return 16'h7fff;
    end
    if (value < -27'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic [31:0] result;
  logic        result_clk;

  pimc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (slot_stage[19] | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {saturate16(rounded_re), saturate16(rounded_im)};
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // The second register drives the east pins and is placed next to them.
  logic [31:0] output_stage;
  logic [31:0] output_port;
  logic        output_stage_clk;
  logic        output_port_clk;
  logic        output_valid_clk;

  pimc_clock_gate u_output_stage_gate (
    .clk         (clk),
    .enable      (slot_stage[20] | rst),
    .test_enable (scan_en),
    .gated_clk   (output_stage_clk)
  );

  pimc_clock_gate u_output_port_gate (
    .clk         (clk),
    .enable      (slot_stage[21] | rst),
    .test_enable (scan_en),
    .gated_clk   (output_port_clk)
  );

  always_ff @(posedge output_stage_clk) begin
    output_stage <= result;
  end

  always_ff @(posedge output_port_clk) begin
    output_port <= output_stage;
  end

  pimc_clock_gate u_output_valid_gate (
    .clk         (clk),
    .enable      (slot_stage[21] | out_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (output_valid_clk)
  );

  always_ff @(posedge output_valid_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot_stage[21];
    end
  end

  assign out_i = output_port[31:16];
  assign out_q = output_port[15:0];

  // ==========================================================================
  // Idle state
  // ==========================================================================

  logic idle_clk;

  pimc_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (slot_stage[13] | rst),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= ~terms_nonzero;
    end
  end

  assign active = weight_write | weight_activate | activate_pending | (|slot_stage) | out_valid | rst;

endmodule
