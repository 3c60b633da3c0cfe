// ============================================================================
// pimc_rotation_cell.sv  Givens rotation cell with its factor bank
// ============================================================================

module pimc_rotation_cell
  import pimc_schedule_pkg::*;
#(
  parameter int ROT_CELLS = 2,
  parameter int CELL      = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cancel,
  input  logic         epoch,
  input  logic         initializing,

  input  logic         issue_valid,
  input  step_t        issue,

  input  logic         init_write,
  input  logic [5:0]   init_address,
  input  logic [22:0]  init_delta,

  input  logic [107:0] read_basis,
  input  logic [31:0]  read_sample,

  output logic         rsqrt_valid,
  output logic [23:0]  rsqrt_r,
  output logic [23:0]  rsqrt_x_i,
  output logic [23:0]  rsqrt_x_q,
  input  logic         rsqrt_out_valid,
  input  logic [19:0]  rsqrt_q,
  input  logic [23:0]  rsqrt_root,

  input  logic         forward_in_write,
  input  logic [3:0]   forward_in_entry,
  input  logic [47:0]  forward_in_data,
  output logic         forward_out_write,
  output logic [3:0]   forward_out_entry,
  output logic [47:0]  forward_out_data,

  output logic         weight_valid,
  output logic [3:0]   weight_index,
  output logic [19:0]  weight_i,
  output logic [19:0]  weight_q,
  input  logic         weight_bus_write,
  input  logic [3:0]   weight_bus_index,
  input  logic [19:0]  weight_bus_i,
  input  logic [19:0]  weight_bus_q
);

  localparam int                 DEPTH      = handoff_depth(ROT_CELLS);
  localparam int                 SETS       = 2;
  localparam int                 WIDTH      = 48;
  localparam logic [63:0]        DIAG_WORDS = diag_mask(ROT_CELLS, CELL);
  localparam logic signed [19:0] SQRTL      = 20'sd261631;
  localparam logic signed [19:0] UNIT_Z     = 20'sd65536;

  typedef logic [WIDTH-1:0] row_t;

  typedef enum logic [2:0] {
    MUL_X,
    MUL_R,
    MUL_A,
    MUL_B,
    MUL_Z,
    MUL_MAC,
    MUL_W
  } multiply_t;

  // ==========================================================================
  // Multiplier arithmetic
  // ==========================================================================

  // Multiplier 2 takes a pre-added 25-bit data operand, and multipliers 3
  // and 4 a pre-added 21-bit parameter, which needs an eleventh Booth digit.
  localparam int MULTIPLIERS = 5;

  function automatic int multiplicand_bits(input int m);
    return (m == 2) ? 25 : 24;
  endfunction

  function automatic int multiplier_bits(input int m);
    return (m >= 3) ? 21 : 20;
  endfunction

  // Each Booth partial product carries its inverted sign bit, so the sign
  // extension of all rows collapses into one constant per multiplier.
  function automatic row_t booth_constant(input int m);
    row_t value;
    value = '0;
    for (int k = 0; k < (multiplier_bits(m) + 1) / 2; k++)
      value = value - (row_t'(1) << (multiplicand_bits(m) + 2 * k));
    return value;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] compress(
    input row_t x,
    input row_t y,
    input row_t z
  );
    logic [1:0][WIDTH-1:0] pair;
    pair[0] = x ^ y ^ z;
    pair[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return pair;
  endfunction

  // Eleven rows to a carry-save pair in five levels
  function automatic logic [1:0][WIDTH-1:0] reduce_eleven(
    input logic [10:0][WIDTH-1:0] rows
  );
    logic [1:0][WIDTH-1:0] a0, a1, a2, b0, b1, c0, c1, d0, e0;
    a0 = compress(rows[0], rows[1], rows[2]);
    a1 = compress(rows[3], rows[4], rows[5]);
    a2 = compress(rows[6], rows[7], rows[8]);
    b0 = compress(a0[0], a0[1], a1[0]);
    b1 = compress(a1[1], a2[0], a2[1]);
    c0 = compress(b0[0], b0[1], b1[0]);
    c1 = compress(b1[1], rows[9], rows[10]);
    d0 = compress(c0[0], c0[1], c1[0]);
    e0 = compress(d0[0], d0[1], c1[1]);
    return e0;
  endfunction

  // Twelve rows to a carry-save pair in five levels
  function automatic logic [1:0][WIDTH-1:0] reduce_twelve(
    input logic [11:0][WIDTH-1:0] rows
  );
    logic [1:0][WIDTH-1:0] a0, a1, a2, a3, b0, b1, c0, c1, d0, e0;
    a0 = compress(rows[0], rows[1], rows[2]);
    a1 = compress(rows[3], rows[4], rows[5]);
    a2 = compress(rows[6], rows[7], rows[8]);
    a3 = compress(rows[9], rows[10], rows[11]);
    b0 = compress(a0[0], a0[1], a1[0]);
    b1 = compress(a1[1], a2[0], a2[1]);
    c0 = compress(b0[0], b0[1], b1[0]);
    c1 = compress(b1[1], a3[0], a3[1]);
    d0 = compress(c0[0], c0[1], c1[0]);
    e0 = compress(d0[0], d0[1], c1[1]);
    return e0;
  endfunction

  // Kogge-Stone carry tree, because the default adder map gives a ripple
  // chain that misses the clock by about 250 ps at SS.
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] generate_next;
    logic [WIDTH-1:0] propagate_next;
    generate_bits  = x & y;
    propagate_bits = x ^ y;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < WIDTH; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return (x ^ y) ^ {generate_bits[WIDTH-2:0], 1'b0};
  endfunction

  // Three carry-save pairs, the running sum and a constant to one sum in
  // four levels
  function automatic row_t lane_sum(
    input logic [1:0][WIDTH-1:0] first,
    input logic [1:0][WIDTH-1:0] second,
    input logic [1:0][WIDTH-1:0] third,
    input row_t                  running,
    input row_t                  constant
  );
    logic [1:0][WIDTH-1:0] a0, a1, b0, b1, c0, d0;
    a0 = compress(first[0], first[1], second[0]);
    a1 = compress(second[1], third[0], third[1]);
    b0 = compress(a0[0], a0[1], a1[0]);
    b1 = compress(a1[1], running, constant);
    c0 = compress(b0[0], b0[1], b1[0]);
    d0 = compress(c0[0], c0[1], b1[1]);
    return prefix_add(d0[0], d0[1]);
  endfunction

  // Saturation tests compare the bits above the result with its sign
  function automatic logic [23:0] narrow24(input row_t value);
    if (value[47:41] == {7{value[47]}})
      return value[41:18];
    return value[47] ? 24'h800000 : 24'h7fffff;
  endfunction

  function automatic logic [19:0] narrow20(input row_t value, input logic fine);
    logic [32:0] shifted;
    shifted = fine ? value[47:15] : {{3{value[47]}}, value[47:18]};
    if (shifted[32:19] == {14{shifted[32]}})
      return shifted[19:0];
    return shifted[32] ? 20'h80000 : 20'h7ffff;
  endfunction

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  logic  stage1_valid;
  logic  stage2_valid;
  step_t stage1;
  step_t stage2;
  logic  stage1_epoch;
  logic  stage2_epoch;

  logic  multiply_valid;
  logic  product_valid;
  logic  lane_valid;
  logic  result_valid;
  logic  cl_pending;
  logic  cl_write;

  logic  control_enable;
  logic  control_clk;

  assign control_enable = rst | cancel | issue_valid | stage1_valid | stage2_valid |
                          multiply_valid | product_valid | lane_valid | result_valid |
                          cl_pending | cl_write;

  pimc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst | cancel) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    stage1       <= issue;
    stage2       <= stage1;
    stage1_epoch <= epoch;
    stage2_epoch <= stage1_epoch;
  end

  // ==========================================================================
  // Factor bank
  // ==========================================================================

  logic        bank_read;
  logic [63:0] bank_data;
  logic        bank_write;
  logic [5:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic        diag_write;
  logic        element_write;
  logic [47:0] result;
  multiply_t   result_kind;
  step_t       result_step;
  logic        result_epoch;

  assign bank_read = issue_valid & (issue.step != STEP_PARAM_B);

  // Step A meets the reciprocal of its own diagonal in its operand cycle,
  // so it also writes r' and q back to the word that it read. A restart
  // suppresses step writes already in its own cycle.
  assign diag_write    = stage2_valid & (stage2.step == STEP_PARAM_A) & !cancel;
  assign element_write = result_valid & (result_kind == MUL_R) & !cancel;

  always_comb begin
    bank_write         = 1'b0;
    bank_write_address = stage2.address;
    bank_write_data    = '0;
    if (init_write) begin
      bank_write         = 1'b1;
      bank_write_address = init_address;
      if (DIAG_WORDS[init_address])
        bank_write_data = {16'h0, 1'b0, init_delta, 24'h0};
    end else if (diag_write) begin
      bank_write      = 1'b1;
      bank_write_data = {16'h0, rsqrt_root, 4'h0, rsqrt_q};
    end else if (element_write) begin
      bank_write         = 1'b1;
      bank_write_address = result_step.address;
      bank_write_data    = {16'h0, result};
    end
  end

  pimc_sram_64x64 u_bank (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (bank_read),
    .read_address  (issue.address),
    .read_data     (bank_data),
    .write_enable  (bank_write),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  // ==========================================================================
  // Hand-off file
  // ==========================================================================

  logic [47:0]            handoff [DEPTH];
  logic [DEPTH-1:0]       handoff_write;
  logic [DEPTH-1:0]       handoff_clk;
  logic [47:0]            handoff_data;

  // Weights of the back-substitution reach every cell on the weight bus,
  // sign-extended so that the low 20 bits of each half are the operand.
  assign handoff_data = weight_bus_write ?
                        {{4{weight_bus_i[19]}}, weight_bus_i, {4{weight_bus_q[19]}}, weight_bus_q} :
                        forward_in_data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_handoff
    assign handoff_write[e] = (forward_in_write & (forward_in_entry == 4'(e))) |
                              (weight_bus_write & (weight_bus_index == 4'(e)));

    pimc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | handoff_write[e]),
      .test_enable (scan_en),
      .gated_clk   (handoff_clk[e])
    );

    logic [47:0] value;

    always_ff @(posedge handoff_clk[e]) begin
      value <= handoff_data;
    end

    assign handoff[e] = value;
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic [47:0] bank_word;
  logic [47:0] x_word;
  logic [47:0] x_next;
  logic [47:0] buffer_word;
  logic [35:0] buffer_term;
  logic        operand_load;
  logic        operand_clk;

  always_comb begin
    buffer_term = '0;
    case (stage1.entry[1:0])
      2'd0:    buffer_term = read_basis[35:0];
      2'd1:    buffer_term = read_basis[71:36];
      2'd2:    buffer_term = read_basis[107:72];
      default: buffer_term = '0;
    endcase
    if (stage1.entry[1:0] == 2'd3)
      buffer_word = {read_sample[31], read_sample[31:16], 7'h0,
                     read_sample[15], read_sample[15:0], 7'h0};
    else
      buffer_word = {buffer_term[35], buffer_term[35:18], 5'h0,
                     buffer_term[17], buffer_term[17:0], 5'h0};
  end

  // Only cell 0 owns row 0, the one row fed from the capture buffers
  if (CELL == 0) begin : g_buffer_input
    assign x_next = stage1.from_buffer ? buffer_word : handoff[stage1.entry];
  end else begin : g_handoff_input
    assign x_next = handoff[stage1.entry];
  end

  assign operand_load = stage1_valid & (stage1.step != STEP_PARAM_B);

  pimc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (rst | operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    bank_word <= bank_data[47:0];
    x_word    <= x_next;
  end

  // Pre-added operand of the shared product, the sum of the factor element's
  // halves for the first element pass and of the input's for the second. Each
  // is added in the cycle before its pass, so no adder stands in front of the
  // Booth rows.
  logic        element_first;
  logic        element_second;
  logic [23:0] halves_i;
  logic [23:0] halves_q;
  logic [24:0] operand_sum;
  logic        operand_sum_clk;

  assign element_first  = stage1_valid & (stage1.step == STEP_ELEMENT);
  assign element_second = stage2_valid & (stage2.step == STEP_ELEMENT);
  assign halves_i       = element_second ? x_word[47:24] : bank_data[47:24];
  assign halves_q       = element_second ? x_word[23:0] : bank_data[23:0];

  pimc_clock_gate u_operand_sum_gate (
    .clk         (clk),
    .enable      (rst | element_first | element_second),
    .test_enable (scan_en),
    .gated_clk   (operand_sum_clk)
  );

  always_ff @(posedge operand_sum_clk) begin
    operand_sum <= 25'(signed'(halves_i)) + 25'(signed'(halves_q));
  end

  // Reciprocal square root request of a diagonal step
  assign rsqrt_valid = stage2_valid & (stage2.step == STEP_DIAG);
  assign rsqrt_r     = bank_word[47:24];
  assign rsqrt_x_i   = x_word[47:24];
  assign rsqrt_x_q   = x_word[23:0];

  // ==========================================================================
  // Rotation parameters
  // ==========================================================================

  logic [19:0] u             [SETS];
  logic [19:0] cl            [SETS];
  logic [19:0] c             [SETS];
  logic [19:0] s_i           [SETS];
  logic [19:0] s_q           [SETS];
  logic [20:0] s_sum         [SETS];
  logic [20:0] s_difference  [SETS];
  logic [19:0] sl_i          [SETS];
  logic [20:0] sl_sum        [SETS];
  logic [20:0] sl_difference [SETS];

  // ==========================================================================
  // Operand select
  // ==========================================================================

  multiply_t   kind_next;
  step_t       step_next;
  logic        epoch_next;
  logic        multiply_next;
  multiply_t   kind;
  step_t       kind_step;
  logic        kind_epoch;
  logic [23:0] r_i;
  logic [23:0] r_q;
  logic [23:0] x_i;
  logic [23:0] x_q;
  logic [19:0] w_i;
  logic [19:0] w_q;
  logic [19:0] q_bank;
  logic [23:0] a_i;
  logic [23:0] a_q;

  // The next multiplier step is decoded from the issue pipeline a cycle
  // ahead. Element steps use the multipliers twice: the rotated input in
  // the operand cycle and the new factor element in the cycle after it.
  always_comb begin
    multiply_next = 1'b0;
    kind_next     = MUL_X;
    step_next     = stage1;
    epoch_next    = stage1_epoch;
    if (stage1_valid) begin
      multiply_next = 1'b1;
      case (stage1.step)
        STEP_PARAM_A: kind_next = MUL_A;
        STEP_PARAM_B: kind_next = MUL_B;
        STEP_ELEMENT: kind_next = MUL_X;
        STEP_ZLOAD:   kind_next = MUL_Z;
        STEP_MAC:     kind_next = MUL_MAC;
        STEP_WEIGHT:  kind_next = MUL_W;
        default:      multiply_next = 1'b0;
      endcase
    end
    if (!multiply_next & stage2_valid & (stage2.step == STEP_ELEMENT)) begin
      multiply_next = 1'b1;
      kind_next     = MUL_R;
      step_next     = stage2;
      epoch_next    = stage2_epoch;
    end
  end

  // Operand selects are registered one-hot for each multiplier, so that the
  // multiplexers see a flop instead of the step decode. Synthesis merges the
  // copies into one flop of high fanout, which the flow must buffer or clone,
  // because this stage has the least slack of the cell.
  logic [MULTIPLIERS-1:0][6:0] select;
  logic [MULTIPLIERS-1:0]      select_set;
  logic [MULTIPLIERS-1:0]      negate;
  logic                        lane0_third;

  always_ff @(posedge control_clk) begin
    if (rst | cancel)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= multiply_next;
    kind        <= kind_next;
    kind_step   <= step_next;
    kind_epoch  <= epoch_next;
    lane0_third <= !((kind_next == MUL_A) | (kind_next == MUL_B));
    case (kind_next)
      MUL_X:   negate <= 5'b00100;
      MUL_R:   negate <= 5'b11000;
      MUL_MAC: negate <= 5'b10011;
      default: negate <= 5'b00000;
    endcase
    for (int m = 0; m < MULTIPLIERS; m++) begin
      select[m]     <= multiply_next ? (7'b1 << kind_next) : 7'b0;
      select_set[m] <= step_next.param_set;
    end
  end

  assign r_i    = bank_word[47:24];
  assign r_q    = bank_word[23:0];
  assign q_bank = bank_word[19:0];
  assign x_i    = x_word[47:24];
  assign x_q    = x_word[23:0];
  assign w_i    = x_word[43:24];
  assign w_q    = x_word[19:0];

  // Operands of every step kind. An element pass forms its complex product
  // from three real ones, where multiplier 2 gives the term that both lanes
  // share and multipliers 3 and 4 take the pre-added parameter halves.
  //   x'.re = c x_i  - sl_i (r_i + r_q) + r_q (sl_i + sl_q)
  //   x'.im = c x_q  - sl_i (r_i + r_q) + r_i (sl_i - sl_q)
  //   r'.re = cl r_i + s_i (x_i + x_q)  - x_q (s_i - s_q)
  //   r'.im = cl r_q + s_i (x_i + x_q)  - x_i (s_i + s_q)
  logic [6:0][MULTIPLIERS-1:0][24:0] wide_by_kind;
  logic [6:0][MULTIPLIERS-1:0][20:0] narrow_by_kind;
  logic [MULTIPLIERS-1:0][24:0]      multiplicand;
  logic [MULTIPLIERS-1:0][20:0]      multiplier;

  always_comb begin
    wide_by_kind   = '0;
    narrow_by_kind = '0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      case (m)
        0: begin
          wide_by_kind[MUL_X][m]     = 25'(signed'(x_i));
          narrow_by_kind[MUL_X][m]   = 21'(signed'(c[select_set[m]]));
          wide_by_kind[MUL_R][m]     = 25'(signed'(r_i));
          narrow_by_kind[MUL_R][m]   = 21'(signed'(cl[select_set[m]]));
          wide_by_kind[MUL_A][m]     = 25'(signed'(r_i));
          narrow_by_kind[MUL_A][m]   = 21'(signed'(rsqrt_q));
          wide_by_kind[MUL_B][m]     = 25'(signed'(u[select_set[m]]));
          narrow_by_kind[MUL_B][m]   = 21'(SQRTL);
          wide_by_kind[MUL_Z][m]     = 25'(signed'(r_i));
          narrow_by_kind[MUL_Z][m]   = 21'(UNIT_Z);
          wide_by_kind[MUL_MAC][m]   = 25'(signed'(r_i));
          narrow_by_kind[MUL_MAC][m] = 21'(signed'(w_i));
          wide_by_kind[MUL_W][m]     = 25'(signed'(a_i));
          narrow_by_kind[MUL_W][m]   = 21'(signed'(q_bank));
        end
        1: begin
          wide_by_kind[MUL_X][m]     = 25'(signed'(x_q));
          narrow_by_kind[MUL_X][m]   = 21'(signed'(c[select_set[m]]));
          wide_by_kind[MUL_R][m]     = 25'(signed'(r_q));
          narrow_by_kind[MUL_R][m]   = 21'(signed'(cl[select_set[m]]));
          wide_by_kind[MUL_A][m]     = 25'(signed'(x_i));
          narrow_by_kind[MUL_A][m]   = 21'(signed'(rsqrt_q));
          wide_by_kind[MUL_B][m]     = 25'(signed'(s_i[select_set[m]]));
          narrow_by_kind[MUL_B][m]   = 21'(SQRTL);
          wide_by_kind[MUL_Z][m]     = 25'(signed'(r_q));
          narrow_by_kind[MUL_Z][m]   = 21'(UNIT_Z);
          wide_by_kind[MUL_MAC][m]   = 25'(signed'(r_i));
          narrow_by_kind[MUL_MAC][m] = 21'(signed'(w_q));
          wide_by_kind[MUL_W][m]     = 25'(signed'(a_q));
          narrow_by_kind[MUL_W][m]   = 21'(signed'(q_bank));
        end
        2: begin
          wide_by_kind[MUL_X][m]     = operand_sum;
          narrow_by_kind[MUL_X][m]   = 21'(signed'(sl_i[select_set[m]]));
          wide_by_kind[MUL_R][m]     = operand_sum;
          narrow_by_kind[MUL_R][m]   = 21'(signed'(s_i[select_set[m]]));
        end
        3: begin
          wide_by_kind[MUL_X][m]     = 25'(signed'(r_q));
          narrow_by_kind[MUL_X][m]   = sl_sum[select_set[m]];
          wide_by_kind[MUL_R][m]     = 25'(signed'(x_q));
          narrow_by_kind[MUL_R][m]   = s_difference[select_set[m]];
          wide_by_kind[MUL_A][m]     = 25'(signed'(x_q));
          narrow_by_kind[MUL_A][m]   = 21'(signed'(rsqrt_q));
          wide_by_kind[MUL_B][m]     = 25'(signed'(s_q[select_set[m]]));
          narrow_by_kind[MUL_B][m]   = 21'(SQRTL);
          wide_by_kind[MUL_MAC][m]   = 25'(signed'(r_q));
          narrow_by_kind[MUL_MAC][m] = 21'(signed'(w_q));
        end
        default: begin
          wide_by_kind[MUL_X][m]     = 25'(signed'(r_i));
          narrow_by_kind[MUL_X][m]   = sl_difference[select_set[m]];
          wide_by_kind[MUL_R][m]     = 25'(signed'(x_i));
          narrow_by_kind[MUL_R][m]   = s_sum[select_set[m]];
          wide_by_kind[MUL_MAC][m]   = 25'(signed'(r_q));
          narrow_by_kind[MUL_MAC][m] = 21'(signed'(w_i));
        end
      endcase
    end
  end

  // Operand isolation: with no select set, every operand is zero
  always_comb begin
    multiplicand = '0;
    multiplier   = '0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      for (int k = 0; k < 7; k++) begin
        multiplicand[m] = multiplicand[m] | (wide_by_kind[k][m] & {25{select[m][k]}});
        multiplier[m]   = multiplier[m] | (narrow_by_kind[k][m] & {21{select[m][k]}});
      end
    end
  end

  // ==========================================================================
  // Multiplier stage 1: Booth rows to carry-save pairs
  // ==========================================================================

  logic [MULTIPLIERS-1:0][1:0][WIDTH-1:0] product;
  multiply_t             product_kind;
  step_t                 product_step;
  logic                  product_epoch;
  logic                  product_third;
  logic                  product_clk;

  pimc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rst | multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    localparam int A_BITS = multiplicand_bits(m);
    localparam int B_BITS = multiplier_bits(m);
    localparam int DIGITS = (B_BITS + 1) / 2;

    function automatic logic [DIGITS:0][WIDTH-1:0] booth_rows(
      input logic [A_BITS-1:0] a,
      input logic [B_BITS-1:0] b,
      input logic              negate_product
    );
      logic [2*DIGITS:0]          digits;
      logic [A_BITS:0]            magnitude;
      logic [A_BITS:0]            partial;
      logic                       one;
      logic                       two;
      logic                       negative;
      row_t                       signs;
      logic [DIGITS:0][WIDTH-1:0] rows;
      digits = {(2 * DIGITS)'(signed'(b)), 1'b0};
      signs = '0;
      for (int k = 0; k < DIGITS; k++) begin
        one = digits[2 * k + 1] ^ digits[2 * k];
        two = (digits[2 * k + 2] & ~digits[2 * k + 1] & ~digits[2 * k]) |
              (~digits[2 * k + 2] & digits[2 * k + 1] & digits[2 * k]);
        negative = digits[2 * k + 2] ^ negate_product;
        magnitude = one ? {a[A_BITS-1], a} : (two ? {a, 1'b0} : '0);
        partial = negative ? ~magnitude : magnitude;
        rows[k] = row_t'({~partial[A_BITS], partial[A_BITS-1:0]}) << (2 * k);
        signs[2 * k] = negative;
      end
      rows[DIGITS] = signs;
      return rows;
    endfunction

    logic [DIGITS:0][WIDTH-1:0] rows;

    assign rows = booth_rows(multiplicand[m][A_BITS-1:0], multiplier[m][B_BITS-1:0], negate[m]);

    if (DIGITS == 10) begin : g_eleven
      always_ff @(posedge product_clk)
        product[m] <= reduce_eleven(rows);
    end else begin : g_twelve
      always_ff @(posedge product_clk)
        product[m] <= reduce_twelve(rows);
    end
  end

  always_ff @(posedge product_clk) begin
    product_kind  <= kind;
    product_step  <= kind_step;
    product_epoch <= kind_epoch;
    product_third <= lane0_third;
  end

  // ==========================================================================
  // Multiplier stage 2: lane sums
  // ==========================================================================

  logic [2:0][WIDTH-1:0]  lane;
  logic [2:0][WIDTH-1:0]  lane_next;
  multiply_t              lane_kind;
  step_t                  lane_step;
  logic                   lane_epoch;
  logic                   lane_clk;
  row_t                   round_constant;
  logic [1:0][WIDTH-1:0]  third_pair;
  logic [WIDTH-1:0]       sum_i;
  logic [WIDTH-1:0]       sum_q;
  logic                   sum_update;
  logic                   sum_clk;
  logic                   accumulate;

  // The back-substitution sum starts with its rounding constant, so that
  // a = sat24(sum >> 18) needs no adder of its own.
  always_comb begin
    case (product_kind)
      MUL_A, MUL_W: round_constant = row_t'(1) << 14;
      MUL_MAC:      round_constant = '0;
      default:      round_constant = row_t'(1) << 17;
    endcase
  end

  // Multiplier 2 adds into both lanes, and multiplier 3 into the first lane
  // or alone into the third. An idle multiplier leaves only its constant.
  localparam row_t LANE0_CONSTANT = booth_constant(0) + booth_constant(2);
  localparam row_t LANE1_CONSTANT = booth_constant(1) + booth_constant(2) + booth_constant(4);
  localparam row_t THIRD_CONSTANT = booth_constant(3);

  assign third_pair = product_third ? product[3] : '0;
  assign accumulate = product_kind == MUL_MAC;

  assign lane_next[0] = lane_sum(product[0], product[2], third_pair,
                                 accumulate ? sum_i : '0,
                                 round_constant + LANE0_CONSTANT +
                                 (product_third ? THIRD_CONSTANT : '0));
  assign lane_next[1] = lane_sum(product[1], product[2], product[4],
                                 accumulate ? sum_q : '0,
                                 round_constant + LANE1_CONSTANT);
  assign lane_next[2] = lane_sum(product[3], '0, '0, '0, round_constant + THIRD_CONSTANT);

  pimc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (rst | product_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane       <= lane_next;
    lane_kind  <= product_kind;
    lane_step  <= product_step;
    lane_epoch <= product_epoch;
  end

  // Back-substitution sums
  assign sum_update = product_valid & ((product_kind == MUL_Z) | (product_kind == MUL_MAC));

  pimc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst | sum_update),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= lane_next[0];
    sum_q <= lane_next[1];
  end

  always_ff @(posedge control_clk) begin
    if (rst | cancel) begin
      product_valid <= 1'b0;
      lane_valid    <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
      lane_valid    <= product_valid;
      result_valid  <= lane_valid & ((lane_kind == MUL_R) | (lane_kind == MUL_W));
    end
  end

  // ==========================================================================
  // Round and saturate
  // ==========================================================================

  logic [23:0] narrow_i;
  logic [23:0] narrow_q;
  logic [19:0] param_0;
  logic [19:0] param_1;
  logic [19:0] param_2;
  logic        fine;

  assign fine     = (lane_kind == MUL_A) | (lane_kind == MUL_W);
  assign narrow_i = narrow24(lane[0]);
  assign narrow_q = narrow24(lane[1]);
  assign param_0  = narrow20(lane[0], fine);
  assign param_1  = narrow20(lane[1], fine);
  assign param_2  = narrow20(lane[2], fine);

  // Pre-added halves of s and sl for the element passes
  logic [20:0] param_sum;
  logic [20:0] param_difference;

  assign param_sum        = 21'(signed'(param_1)) + 21'(signed'(param_2));
  assign param_difference = 21'(signed'(param_1)) - 21'(signed'(param_2));

  // Rotated input to the next cell
  assign forward_out_write = lane_valid & (lane_kind == MUL_X) & lane_step.forward & !cancel;
  assign forward_out_entry = lane_step.forward_entry;
  assign forward_out_data  = {narrow_i, narrow_q};

  // Result register for bank and weight writes
  logic result_clk;

  pimc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (rst | (lane_valid & ((lane_kind == MUL_R) | (lane_kind == MUL_W)))),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (lane_kind == MUL_W)
      result <= {4'h0, param_0, 4'h0, param_1};
    else
      result <= {narrow_i, narrow_q};
    result_kind  <= lane_kind;
    result_step  <= lane_step;
    result_epoch <= lane_epoch;
  end

  assign weight_valid = result_valid & (result_kind == MUL_W) & !cancel;
  assign weight_index = result_step.forward_entry;
  assign weight_i     = result[43:24];
  assign weight_q     = result[19:0];

  // ==========================================================================
  // Parameter sets
  // ==========================================================================

  logic             cl_offset_set;
  logic             cl_set;
  logic [SETS-1:0]  param_clk;
  logic [SETS-1:0]  param_write;

  // cl = rnd(255 u, 8) = u + ((128 - u) >> 8), over two cycles after step A
  logic [19:0] cl_u;
  logic [20:0] cl_offset;
  logic [20:0] cl_sum;
  logic [19:0] cl_next;

  assign cl_sum  = 21'(signed'(cl_u)) + 21'(signed'(cl_offset[20:8]));
  assign cl_next = (cl_sum[20] == cl_sum[19]) ? cl_sum[19:0] :
                   (cl_sum[20] ? 20'h80000 : 20'h7ffff);

  always_ff @(posedge control_clk) begin
    if (rst | cancel) begin
      cl_pending <= 1'b0;
      cl_write   <= 1'b0;
    end else begin
      cl_pending <= lane_valid & (lane_kind == MUL_A);
      cl_write   <= cl_pending;
    end
    cl_offset_set <= lane_step.param_set;
    cl_set        <= cl_offset_set;
    cl_u          <= u[cl_offset_set];
    cl_offset     <= 21'sd128 - 21'(signed'(u[cl_offset_set]));
  end

  // Step B is the last to read u and s.im, so it writes the sums of sl over
  // them. The schedule writes a set again only after its row's last element
  // step.
  for (genvar p = 0; p < SETS; p++) begin : g_param
    logic        write_a;
    logic        write_b;
    logic        write_cl;
    logic [20:0] u_value;
    logic [19:0] cl_value;
    logic [19:0] c_value;
    logic [19:0] s_i_value;
    logic [20:0] s_q_value;
    logic [20:0] s_sum_value;
    logic [20:0] s_difference_value;
    logic [19:0] sl_i_value;

    assign write_a  = lane_valid & (lane_kind == MUL_A) & (lane_step.param_set == 1'(p));
    assign write_b  = lane_valid & (lane_kind == MUL_B) & (lane_step.param_set == 1'(p));
    assign write_cl = cl_write & (cl_set == 1'(p));

    assign param_write[p] = write_a | write_b | write_cl;

    pimc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | param_write[p]),
      .test_enable (scan_en),
      .gated_clk   (param_clk[p])
    );

    always_ff @(posedge param_clk[p]) begin
      if (write_a) begin
        u_value            <= 21'(signed'(param_0));
        s_i_value          <= param_1;
        s_q_value          <= 21'(signed'(param_2));
        s_sum_value        <= param_sum;
        s_difference_value <= param_difference;
      end
      if (write_b) begin
        c_value    <= param_0;
        sl_i_value <= param_1;
        u_value    <= param_sum;
        s_q_value  <= param_difference;
      end
      if (write_cl)
        cl_value <= cl_next;
    end

    assign u[p]             = u_value[19:0];
    assign cl[p]            = cl_value;
    assign c[p]             = c_value;
    assign s_i[p]           = s_i_value;
    assign s_q[p]           = s_q_value[19:0];
    assign s_sum[p]         = s_sum_value;
    assign s_difference[p]  = s_difference_value;
    assign sl_i[p]          = sl_i_value;
    assign sl_sum[p]        = u_value;
    assign sl_difference[p] = s_q_value;
  end

  // ==========================================================================
  // Rounded sum for the weight step
  // ==========================================================================

  logic a_load;
  logic a_clk;

  function automatic logic [23:0] narrow_sum(input row_t value);
    if (value[47:41] == {7{value[47]}})
      return value[41:18];
    return value[47] ? 24'h800000 : 24'h7fffff;
  endfunction

  // The weight step takes the rounded sum one cycle after its issue
  assign a_load = stage1_valid & (stage1.step == STEP_WEIGHT);

  pimc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (rst | a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_i <= narrow_sum(sum_i);
    a_q <= narrow_sum(sum_q);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A step cancelled by a restart must never write the bank once the
  // initialization has started, and no step of an older epoch may write.
  assert property (@(posedge clk) disable iff (rst)
                   (diag_write | element_write) |-> !initializing);
  assert property (@(posedge clk) disable iff (rst)
                   diag_write |-> (stage2_epoch == epoch));
  assert property (@(posedge clk) disable iff (rst)
                   element_write |-> (result_epoch == epoch));
  assert property (@(posedge clk) disable iff (rst)
                   diag_write |-> rsqrt_out_valid);
  assert property (@(posedge clk) disable iff (rst)
                   !(init_write & (diag_write | element_write)));

endmodule
