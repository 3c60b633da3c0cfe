// ============================================================================
// pimc_input.sv  Input stage, transmit histories and slot timing
// ============================================================================

module pimc_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tx1_valid,
  input  logic [15:0] tx1_i,
  input  logic [15:0] tx1_q,
  input  logic        tx2_valid,
  input  logic [15:0] tx2_i,
  input  logic [15:0] tx2_q,
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        cancel_en,
  input  logic [3:0]  delay,
  input  logic        delay_write,
  output logic        slot_tick,
  output logic [21:2] slot_stage,
  output logic [31:0] slot_sample,
  output logic [2:0]  slot_refill,
  output logic        slot_cancel,
  output logic        pair_live,
  output logic        pair_strobe,
  output logic [31:0] pair_x1,
  output logic [31:0] pair_x2,
  output logic        overrun,
  output logic        align_error
);

  localparam int SPACING = 12;
  localparam int DEPTH   = 32;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        rx_valid_reg;
  logic        tx1_valid_reg;
  logic        tx2_valid_reg;
  logic [31:0] rx_reg;
  logic [31:0] tx1_reg;
  logic [31:0] tx2_reg;

  // Valids are dropped while the core is in reset.
  always_ff @(posedge clk) begin
    rx_valid_reg  <= ~rst & rx_valid;
    tx1_valid_reg <= ~rst & tx1_valid;
    tx2_valid_reg <= ~rst & tx2_valid;
  end

  logic rx_port_clk;
  logic tx1_port_clk;
  logic tx2_port_clk;

  pimc_clock_gate u_rx_port_gate (
    .clk         (clk),
    .enable      (rx_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (rx_port_clk)
  );

  pimc_clock_gate u_tx1_port_gate (
    .clk         (clk),
    .enable      (tx1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (tx1_port_clk)
  );

  pimc_clock_gate u_tx2_port_gate (
    .clk         (clk),
    .enable      (tx2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (tx2_port_clk)
  );

  always_ff @(posedge rx_port_clk) begin
    rx_reg <= {rx_i, rx_q};
  end

  always_ff @(posedge tx1_port_clk) begin
    tx1_reg <= {tx1_i, tx1_q};
  end

  always_ff @(posedge tx2_port_clk) begin
    tx2_reg <= {tx2_i, tx2_q};
  end

  // ==========================================================================
  // Spacing and overrun
  // ==========================================================================

  logic [3:0] since_accept;
  logic       spacing_clk;
  logic       accept;
  logic       dropped;

  assign accept  = rx_valid_reg & (since_accept == 4'(SPACING));
  assign dropped = rx_valid_reg & (since_accept != 4'(SPACING));

  pimc_clock_gate u_spacing_gate (
    .clk         (clk),
    .enable      (rx_valid_reg | (since_accept != 4'(SPACING)) | rst),
    .test_enable (scan_en),
    .gated_clk   (spacing_clk)
  );

  always_ff @(posedge spacing_clk) begin
    if (rst) begin
      since_accept <= 4'(SPACING);
    end else if (accept) begin
      since_accept <= 4'd1;
    end else if (since_accept != 4'(SPACING)) begin
      since_accept <= since_accept + 4'd1;
    end
  end

  assign slot_tick = accept;

  always_ff @(posedge clk) begin
    overrun <= dropped;
  end

  // ==========================================================================
  // Slot stages
  // ==========================================================================

  logic stage_clk;

  pimc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept | (|slot_stage) | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      slot_stage <= '0;
    end else begin
      slot_stage <= {slot_stage[20:2], accept};
    end
  end

  // ==========================================================================
  // Start point and numbering
  // ==========================================================================

  // The start point is two cycles after the arming valid at the port. A
  // valid of any stream that reaches the port after it is numbered, which
  // is from the register cycle after start_point on.
  logic       numbering;
  logic [1:0] start_delay;
  logic       start_point;
  logic       arming;
  logic       control_clk;

  assign start_point = start_delay[1];
  assign arming      = accept & cancel_en & ~numbering & ~(|start_delay);

  pimc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (accept | (|start_delay) | (numbering & ~cancel_en) | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst || !cancel_en) begin
      numbering   <= 1'b0;
      start_delay <= 2'd0;
    end else begin
      start_delay <= {start_delay[0], arming};
      if (start_point) begin
        numbering <= 1'b1;
      end
    end
  end

  logic [15:0] rx_count;
  logic        rx_count_large;
  logic        rx_count_clk;

  pimc_clock_gate u_rx_count_gate (
    .clk         (clk),
    .enable      (start_point | (numbering & rx_valid_reg) | rst),
    .test_enable (scan_en),
    .gated_clk   (rx_count_clk)
  );

  always_ff @(posedge rx_count_clk) begin
    if (rst || start_point) begin
      rx_count       <= '0;
      rx_count_large <= 1'b0;
    end else begin
      rx_count <= rx_count + 16'd1;
      if (rx_count[3:0] == 4'hf) begin
        rx_count_large <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // History refill
  // ==========================================================================

  // Clears are applied at the next tick, so that a slot already under way
  // keeps the taps that it started with. The arming slot empties the
  // history and is not counted.
  logic       clear_pending;
  logic       clear_now;
  logic [2:0] refill;
  logic [2:0] refill_next;
  logic       refill_clk;

  assign clear_now = clear_pending | delay_write | dropped | start_point;

  always_comb begin
    if (arming) begin
      refill_next = 3'd0;
    end else if (clear_now) begin
      refill_next = 3'd1;
    end else if (refill == 3'd4) begin
      refill_next = 3'd4;
    end else begin
      refill_next = refill + 3'd1;
    end
  end

  pimc_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (accept | delay_write | dropped | start_point | rst),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
      refill        <= 3'd0;
    end else if (accept) begin
      clear_pending <= 1'b0;
      refill        <= refill_next;
    end else begin
      clear_pending <= 1'b1;
    end
  end

  assign slot_refill = refill;

  // ==========================================================================
  // Slot number
  // ==========================================================================

  logic [15:0] slot_target;
  logic        slot_numbered;

  assign slot_cancel = slot_numbered;
  logic        slot_negative;
  logic        slot_clk;

  pimc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // An overrun valid replaces the port register, so the accepted sample is
  // held here for the rest of its slot.
  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot_numbered <= 1'b0;
    end else begin
      slot_numbered <= numbering;
    end
    slot_sample   <= rx_reg;
    slot_target   <= rx_count - 16'(delay);
    slot_negative <= ~rx_count_large & (rx_count[3:0] < delay);
  end

  // ==========================================================================
  // Transmit histories
  // ==========================================================================

  logic [15:0] tx1_count;
  logic [15:0] tx2_count;
  logic        tx1_write;
  logic        tx2_write;
  logic        tx1_count_clk;
  logic        tx2_count_clk;

  assign tx1_write = numbering & tx1_valid_reg;
  assign tx2_write = numbering & tx2_valid_reg;

  pimc_clock_gate u_tx1_count_gate (
    .clk         (clk),
    .enable      (tx1_write | start_point | rst),
    .test_enable (scan_en),
    .gated_clk   (tx1_count_clk)
  );

  pimc_clock_gate u_tx2_count_gate (
    .clk         (clk),
    .enable      (tx2_write | start_point | rst),
    .test_enable (scan_en),
    .gated_clk   (tx2_count_clk)
  );

  always_ff @(posedge tx1_count_clk) begin
    if (rst || start_point) begin
      tx1_count <= '0;
    end else begin
      tx1_count <= tx1_count + 16'd1;
    end
  end

  always_ff @(posedge tx2_count_clk) begin
    if (rst || start_point) begin
      tx2_count <= '0;
    end else begin
      tx2_count <= tx2_count + 16'd1;
    end
  end

  logic [31:0] history1 [DEPTH];
  logic [31:0] history2 [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_history
    logic entry1_clk;
    logic entry2_clk;

    pimc_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      ((tx1_write & (tx1_count[4:0] == 5'(entry))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry1_clk)
    );

    pimc_clock_gate u_entry2_gate (
      .clk         (clk),
      .enable      ((tx2_write & (tx2_count[4:0] == 5'(entry))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry2_clk)
    );

    logic [31:0] word1;
    logic [31:0] word2;

    always_ff @(posedge entry1_clk) begin
      word1 <= tx1_reg;
    end

    always_ff @(posedge entry2_clk) begin
      word2 <= tx2_reg;
    end

    assign history1[entry] = word1;
    assign history2[entry] = word2;
  end

  // ==========================================================================
  // Lookup and alignment
  // ==========================================================================

  // A pair is in a history when 1 <= count - (n - D) <= 32, with the count
  // taken in slot cycle 3.
  logic [15:0] distance1;
  logic [15:0] distance2;
  logic        present1;
  logic        present2;
  logic [31:0] lookup1;
  logic [31:0] lookup2;
  logic        lookup_valid;
  logic        lookup_error;
  logic        lookup_live;

  assign distance1 = tx1_count - slot_target;
  assign distance2 = tx2_count - slot_target;
  assign present1  = (distance1 != 16'd0) & (distance1 <= 16'(DEPTH));
  assign present2  = (distance2 != 16'd0) & (distance2 <= 16'(DEPTH));
  assign lookup1   = history1[slot_target[4:0]];
  assign lookup2   = history2[slot_target[4:0]];

  assign lookup_valid = slot_numbered & ~slot_negative;
  assign lookup_error = lookup_valid & ~(present1 & present2);
  assign lookup_live  = lookup_valid & present1 & present2 & (|lookup1) & (|lookup2);

  logic pair_clk;

  pimc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((slot_stage[3] & lookup_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_x1 <= lookup1;
    pair_x2 <= lookup2;
  end

  logic pair_flag_clk;

  pimc_clock_gate u_pair_flag_gate (
    .clk         (clk),
    .enable      (slot_stage[3] | pair_strobe | align_error | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_flag_clk)
  );

  always_ff @(posedge pair_flag_clk) begin
    if (rst) begin
      pair_live   <= 1'b0;
      pair_strobe <= 1'b0;
      align_error <= 1'b0;
    end else begin
      if (slot_stage[3]) begin
        pair_live <= lookup_live;
      end
      pair_strobe <= slot_stage[3] & lookup_live;
      align_error <= slot_stage[3] & lookup_error;
    end
  end

endmodule
