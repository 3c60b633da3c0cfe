// ============================================================================
// pimc_rotation_array_tb.sv  Rotation array unit testbench
// ============================================================================

`timescale 1ns / 1ps

module pimc_rotation_array_tb;

  parameter int ROT_CELLS = 2;

  localparam int BLOCKS   = 5;
  localparam int SETS     = 4;
  localparam int WEIGHTS  = 12;
  localparam int WORDS    = 90;
  localparam int WATCHDOG = 100000;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         slot_tick = 1'b0;
  logic         adapt_en = 1'b0;
  logic         restart = 1'b0;
  logic [22:0]  init_delta;
  logic [1:0]   buffer_full = 2'b00;
  logic [1:0]   buffer_take;
  logic [1:0]   buffer_release;
  logic         buffer_discard;
  logic         read_enable;
  logic         read_buffer;
  logic         read_received;
  logic [7:0]   read_address;
  logic [107:0] read_basis;
  logic [31:0]  read_sample;
  logic         weight_write;
  logic [3:0]   weight_index;
  logic [19:0]  weight_i;
  logic [19:0]  weight_q;
  logic         weight_activate;
  logic         busy;
  logic [15:0]  block_cycles;

  always #0.625 clk = ~clk;

  pimc_rotation_array #(
    .ROT_CELLS (ROT_CELLS)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .slot_tick       (slot_tick),
    .adapt_en        (adapt_en),
    .restart         (restart),
    .init_delta      (init_delta),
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
    .weight_write    (weight_write),
    .weight_index    (weight_index),
    .weight_i        (weight_i),
    .weight_q        (weight_q),
    .weight_activate (weight_activate),
    .busy            (busy),
    .block_cycles    (block_cycles)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [127:0] basis_file    [BLOCKS * 256 + 1];
  logic [31:0]  received_file [BLOCKS * 64 + 1];
  logic [39:0]  weight_file   [SETS * WEIGHTS + 1];
  logic [47:0]  factor_file   [SETS * WORDS + 1];
  logic [31:0]  config_file   [4];
  string        cases;
  int           restart_delay;
  int           errors = 0;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/rotation";
    $readmemh({cases, "/basis.hex"}, basis_file);
    $readmemh({cases, "/received.hex"}, received_file);
    $readmemh({cases, "/weights.hex"}, weight_file);
    $readmemh({cases, "/factor.hex"}, factor_file);
    $readmemh({cases, "/config.hex"}, config_file);
    if (basis_file[BLOCKS * 256] !== '1 || received_file[BLOCKS * 64] !== '1 ||
        weight_file[SETS * WEIGHTS] !== '1 || factor_file[SETS * WORDS] !== '1 ||
        config_file[3] !== '1) begin
      $display("FAIL vector files in %s are missing or have the wrong length", cases);
      errors++;
      finish_run();
    end
    if (!$value$plusargs("restart_delay=%d", restart_delay))
      restart_delay = config_file[2];
  end

  assign init_delta = config_file[0][22:0];

  // ==========================================================================
  // Capture buffers
  // ==========================================================================

  logic [127:0] buffer_basis    [2][256];
  logic [31:0]  buffer_received [2][64];
  logic         request_valid;
  logic         request_buffer;
  logic         request_received;
  logic [7:0]   request_address;

  // Stimulus changes on the falling edge, away from the sampling edge
  task automatic load_block(input int buffer, input int block);
    @(negedge clk);
    for (int word = 0; word < 256; word++)
      buffer_basis[buffer][word] = basis_file[block * 256 + word];
    for (int word = 0; word < 64; word++)
      buffer_received[buffer][word] = received_file[block * 64 + word];
  endtask

  // Data is valid two cycles after the request and random otherwise, so
  // that a read used in the wrong cycle cannot pass.
  always_ff @(posedge clk) begin
    request_valid    <= read_enable;
    request_buffer   <= read_buffer;
    request_received <= read_received;
    request_address  <= read_address;
    if (request_valid && !request_received)
      read_basis <= buffer_basis[request_buffer][request_address][107:0];
    else
      read_basis <= {$urandom, $urandom, $urandom, $urandom};
    if (request_valid && request_received)
      read_sample <= buffer_received[request_buffer][request_address[5:0]];
    else
      read_sample <= $urandom;
  end

  // ==========================================================================
  // Slot ticks, 12 to 14 cycles apart
  // ==========================================================================

  int unsigned cycle = 0;
  int unsigned next_tick = 20;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 == next_tick) begin
      slot_tick <= 1'b1;
      next_tick <= next_tick + 12 + ($urandom % 3);
    end else begin
      slot_tick <= 1'b0;
    end
  end

  // ==========================================================================
  // Weight shadow and checks
  // ==========================================================================

  logic [39:0] shadow [WEIGHTS];
  int          writes = 0;
  int          activations = 0;
  int unsigned start_cycle;
  int unsigned last_write_cycle;
  int          restart_pending = 0;

  always @(posedge clk) begin
    if (!rst && weight_write) begin
      shadow[weight_index] = {weight_i, weight_q};
      writes++;
      if (weight_index == 4'd0)
        last_write_cycle = cycle;
      if (restart_pending != 0) begin
        $display("FAIL weight %0d written after the restart", weight_index);
        errors++;
      end
    end
    if (!rst && buffer_take != 2'b00)
      start_cycle = cycle;
  end

  // Bank contents in the middle of the activation cycle, long before the
  // next block's first write
  logic [63:0] bank_image [ROT_CELLS][64];

  for (genvar k = 0; k < ROT_CELLS; k++) begin : g_bank
    always @(negedge clk) begin
      if (weight_activate)
        for (int address = 0; address < 64; address++)
          bank_image[k][address] = dut.g_cell[k].u_cell.u_bank.u_macro.memory[address];
    end
  end

  // Rows are laid out in each bank in row order, every word of a row in turn
  task automatic check_factor(input int set);
    int fill [ROT_CELLS];
    int word;
    int mismatches;
    logic [47:0] stored;
    @(negedge clk);
    #0.1;
    foreach (fill[k])
      fill[k] = 0;
    word = 0;
    mismatches = 0;
    for (int row = 0; row < WEIGHTS; row++) begin
      for (int column = row; column <= WEIGHTS; column++) begin
        stored = bank_image[row % ROT_CELLS][fill[row % ROT_CELLS]][47:0];
        if (stored !== factor_file[set * WORDS + word]) begin
          if (mismatches < 4)
            $display("FAIL set %0d factor row %0d column %0d: got %012h expected %012h",
                     set, row, column, stored, factor_file[set * WORDS + word]);
          mismatches++;
        end
        fill[row % ROT_CELLS]++;
        word++;
      end
    end
    $display("set %0d: %0d of %0d factor words exact", set, WORDS - mismatches, WORDS);
    errors += mismatches;
  endtask

  task automatic check_weights(input int set);
    int exact;
    exact = 0;
    for (int k = 0; k < WEIGHTS; k++) begin
      if (shadow[k] === weight_file[set * WEIGHTS + k]) begin
        exact++;
      end else begin
        $display("FAIL set %0d weight %0d: got %0d,%0d expected %0d,%0d", set, k,
                 $signed(shadow[k][39:20]), $signed(shadow[k][19:0]),
                 $signed(weight_file[set * WEIGHTS + k][39:20]),
                 $signed(weight_file[set * WEIGHTS + k][19:0]));
        errors++;
      end
    end
    if (writes != WEIGHTS) begin
      $display("FAIL set %0d: %0d weight writes, expected %0d", set, writes, WEIGHTS);
      errors++;
    end
    if (block_cycles != 16'(last_write_cycle - start_cycle)) begin
      $display("FAIL set %0d: BLOCK_CYCLES %0d, measured %0d", set, block_cycles,
               last_write_cycle - start_cycle);
      errors++;
    end
    $display("set %0d: %0d of %0d weights exact, block start to last weight write %0d cycles",
             set, exact, WEIGHTS, last_write_cycle - start_cycle);
    check_factor(set);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_take(input int buffer);
    int limit;
    limit = 0;
    while (!buffer_take[buffer]) begin
      @(posedge clk);
      limit++;
      if (limit > 200) begin
        $display("FAIL buffer %0d not taken", buffer);
        errors++;
        finish_run();
      end
    end
  endtask

  task automatic wait_activation(input int buffer);
    int limit;
    limit = 0;
    while (!weight_activate) begin
      @(posedge clk);
      limit++;
      if (limit > 12000) begin
        $display("FAIL no weight activation");
        errors++;
        finish_run();
      end
    end
    if (!buffer_release[buffer] || !slot_tick) begin
      $display("FAIL activation without the release of buffer %0d at a slot tick", buffer);
      errors++;
    end
  endtask

  initial begin
    wait_cycles(24);
    @(negedge clk);
    rst = 1'b0;

    // Initialization after reset, then the first block on buffer 0
    wait_cycles(80);
    @(negedge clk);
    adapt_en = 1'b1;
    load_block(0, 0);
    buffer_full[0] = 1'b1;
    wait_take(0);
    @(negedge clk);
    buffer_full[0] = 1'b0;
    writes = 0;

    // Second block waits in buffer 1 and starts at the first activation
    load_block(1, 1);
    buffer_full[1] = 1'b1;
    @(posedge clk);
    wait_activation(0);
    activations++;
    if (!buffer_take[1]) begin
      $display("FAIL second block did not start at the activation slot");
      errors++;
    end
    check_weights(0);
    @(negedge clk);
    buffer_full[1] = 1'b0;
    writes = 0;

    // Third block is cut by a restart
    load_block(0, 2);
    buffer_full[0] = 1'b1;
    @(posedge clk);
    wait_activation(1);
    activations++;
    if (!buffer_take[0]) begin
      $display("FAIL third block did not start at the activation slot");
      errors++;
    end
    check_weights(1);
    @(negedge clk);
    buffer_full[0] = 1'b0;
    writes = 0;

    wait_cycles(restart_delay);
    @(negedge clk);
    restart = 1'b1;
    restart_pending = 1;
    @(negedge clk);
    restart = 1'b0;
    while (!buffer_discard) @(posedge clk);
    @(negedge clk);
    buffer_full = 2'b00;

    // Two blocks back to back after the restart, from a fresh factor
    wait_cycles(80);
    restart_pending = 0;
    writes = 0;
    load_block(0, 3);
    buffer_full[0] = 1'b1;
    wait_take(0);
    @(negedge clk);
    buffer_full[0] = 1'b0;
    writes = 0;
    load_block(1, 4);
    buffer_full[1] = 1'b1;
    @(posedge clk);
    wait_activation(0);
    activations++;
    if (!buffer_take[1]) begin
      $display("FAIL fifth block did not start at the activation slot");
      errors++;
    end
    check_weights(2);
    @(negedge clk);
    buffer_full[1] = 1'b0;
    writes = 0;
    @(posedge clk);
    wait_activation(1);
    activations++;
    check_weights(3);

    wait_cycles(20);
    if (busy) begin
      $display("FAIL BUSY still high after the last activation");
      errors++;
    end
    finish_run();
  end

  // Activations other than the expected three are errors
  always @(posedge clk) begin
    if (!rst && weight_activate && restart_pending != 0) begin
      $display("FAIL weight activation after the restart");
      errors++;
    end
  end

  // ==========================================================================
  // Cell control clocks
  // ==========================================================================

  // A step holds a cell's control registers for at most six cycles after its
  // issue (PARAM_A, whose cl write-back follows its lanes by two cycles). In
  // any later cycle without an issue, restart or reset the cell's control
  // clock must be stopped, even though the array clock runs for a block or
  // an initialization.
  localparam int STEP_CYCLES = 6;

  int quiet_cycles [ROT_CELLS] = '{default: 0};

  for (genvar k = 0; k < ROT_CELLS; k++) begin : g_quiet
    int unsigned since_step = 0;

    always @(posedge clk) begin
      if (rst || dut.cancel || dut.issue_valid[k])
        since_step = 0;
      else
        since_step++;
      if (dut.array_enable && since_step > STEP_CYCLES) begin
        quiet_cycles[k]++;
        assert (!dut.g_cell[k].u_cell.control_enable)
          else begin
            $error("FAIL cell %0d control clock running at cycle %0d, quiet for %0d cycles",
                   k, cycle, since_step);
            errors++;
          end
      end
    end
  end

  // ==========================================================================
  // Rotation parameters
  // ==========================================================================

  // A parameter register changes only at the edge that ends a cycle with
  // its own write. PARAM_A writes u and s, PARAM_B writes c and sl and puts
  // the sums of sl into the registers of u and s.im, and cl follows step A
  // by two cycles. Reset cycles are left out.
  int parameter_writes [ROT_CELLS][2];

  for (genvar k = 0; k < ROT_CELLS; k++) begin : g_parameters
    for (genvar p = 0; p < 2; p++) begin : g_set
      logic        write_a;
      logic        write_b;
      logic        write_cl;
      logic        judged = 1'b0;
      logic [19:0] c;
      logic [19:0] sl_i;
      logic [19:0] cl;
      logic [20:0] u;
      logic [19:0] s_i;
      logic [20:0] s_q;
      logic [20:0] s_sum;
      logic [20:0] s_difference;

      task automatic judge(input string name, input logic changed, input logic written,
                           input string step);
        if (changed && !written) begin
          $display("FAIL cell %0d set %0d %s changed at cycle %0d without a %s write", k, p, name,
                   cycle, step);
          errors++;
        end
      endtask

      always @(negedge clk) begin
        if (judged && !rst) begin
          judge("c", dut.g_cell[k].u_cell.g_param[p].c_value != c, write_b, "PARAM_B");
          judge("sl.re", dut.g_cell[k].u_cell.g_param[p].sl_i_value != sl_i, write_b, "PARAM_B");
          judge("cl", dut.g_cell[k].u_cell.g_param[p].cl_value != cl, write_cl, "cl");
          judge("u", dut.g_cell[k].u_cell.g_param[p].u_value != u, write_a | write_b,
                "PARAM_A or PARAM_B");
          judge("s.re", dut.g_cell[k].u_cell.g_param[p].s_i_value != s_i, write_a, "PARAM_A");
          judge("s.im", dut.g_cell[k].u_cell.g_param[p].s_q_value != s_q, write_a | write_b,
                "PARAM_A or PARAM_B");
          judge("s.re + s.im", dut.g_cell[k].u_cell.g_param[p].s_sum_value != s_sum, write_a,
                "PARAM_A");
          judge("s.re - s.im", dut.g_cell[k].u_cell.g_param[p].s_difference_value != s_difference,
                write_a, "PARAM_A");
          if (write_b)
            parameter_writes[k][p]++;
        end
        judged       = !rst;
        write_a      = dut.g_cell[k].u_cell.g_param[p].write_a;
        write_b      = dut.g_cell[k].u_cell.g_param[p].write_b;
        write_cl     = dut.g_cell[k].u_cell.g_param[p].write_cl;
        c            = dut.g_cell[k].u_cell.g_param[p].c_value;
        sl_i         = dut.g_cell[k].u_cell.g_param[p].sl_i_value;
        cl           = dut.g_cell[k].u_cell.g_param[p].cl_value;
        u            = dut.g_cell[k].u_cell.g_param[p].u_value;
        s_i          = dut.g_cell[k].u_cell.g_param[p].s_i_value;
        s_q          = dut.g_cell[k].u_cell.g_param[p].s_q_value;
        s_sum        = dut.g_cell[k].u_cell.g_param[p].s_sum_value;
        s_difference = dut.g_cell[k].u_cell.g_param[p].s_difference_value;
      end
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  // Every ending path stops here, a failing run with $fatal so that the
  // simulator exits non-zero. The quiet check is not left in a final block,
  // because a final block runs after $finish and cannot change the status.
  task automatic finish_run();
    for (int k = 0; k < ROT_CELLS; k++) begin
      $display("cell %0d: control clock stopped in %0d quiet cycles of the array clock", k,
               quiet_cycles[k]);
      if (quiet_cycles[k] == 0) begin
        $display("FAIL cell %0d was never quiet while the array clock ran", k);
        errors++;
      end
      for (int p = 0; p < 2; p++) begin
        $display("cell %0d: parameter set %0d judged over %0d PARAM_B writes", k, p,
                 parameter_writes[k][p]);
        if (parameter_writes[k][p] == 0) begin
          $display("FAIL cell %0d parameter set %0d: no PARAM_B write judged", k, p);
          errors++;
        end
      end
    end
    if (errors != 0)
      $fatal(1, "FAIL rotation array, %0d errors", errors);
    $display("PASS rotation array, %0d activations, ROT_CELLS %0d", activations, ROT_CELLS);
    $finish;
  endtask

  initial begin
    #(WATCHDOG * 1.25 * 1.0);
    $display("FAIL watchdog");
    errors++;
    finish_run();
  end

endmodule
