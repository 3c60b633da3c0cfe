// ============================================================================
// pimc_regport_tb.sv  Register port and configuration unit testbench
// ============================================================================

`timescale 1ps / 1ps

module pimc_regport_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  // reg_clk runs 6 ps a cycle slower than 8 clk cycles, so its edges sweep
  // every phase of clk once in about 208 register port cycles.
  localparam int CLK_HALF      = 625;
  localparam int REG_CLK_HALF  = 5003;
  localparam int HOST_DELAY    = 2000;
  localparam int RESET_MINIMUM = 100000;
  localparam int HOST_TIMEOUT  = 40;
  localparam int SLOW_HOLD     = 12;
  localparam int CORE_LEAD     = 16;
  localparam int PORT_LEAD     = 40;

  localparam logic [22:0] INIT_RESET = 23'h010000;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         rst;
  logic         reg_rst;
  logic         scan_en;

  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         request;
  logic         request_write;
  logic [7:0]   request_address;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  acknowledge_rdata;

  logic         cancel_en;
  logic         adapt_en;
  logic         restart;
  logic [3:0]   delay;
  logic         delay_write;
  logic [22:0]  init_delta;
  logic         weight_activate;
  logic         overrun;
  logic         align_error;
  logic         busy;
  logic         idle;
  logic [15:0]  block_cycles;
  logic [479:0] active_weights;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  pimc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  pimc_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .rst       (reg_rst)
  );

  pimc_regport u_regport (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  pimc_config u_config (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .cancel_en         (cancel_en),
    .adapt_en          (adapt_en),
    .restart           (restart),
    .delay             (delay),
    .delay_write       (delay_write),
    .init_delta        (init_delta),
    .weight_activate   (weight_activate),
    .overrun           (overrun),
    .align_error       (align_error),
    .busy              (busy),
    .idle              (idle),
    .block_cycles      (block_cycles),
    .active_weights    (active_weights)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int reg_clk_offset;

  int clk_half;

  initial begin
    clk      = 1'b0;
    clk_half = CLK_HALF;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    if (!$value$plusargs("phase=%d", reg_clk_offset)) reg_clk_offset = 317;
    #(reg_clk_offset);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors >= 20) begin
      $display("FAIL pimc_regport_tb: too many errors");
      $fatal(1, "stopped");
    end
  endtask

  int seed;

  function automatic int random_below(input int limit);
    random_below = int'($urandom % limit);
  endfunction

  // ==========================================================================
  // Datapath stimulus
  // ==========================================================================

  // Inputs change 100 ps after a clk edge. Events are one-cycle pulses, and
  // the weights change together with an activation.
  int events_percent;

  function automatic logic [479:0] random_weights();
    logic [479:0] value;
    for (int k = 0; k < 15; k++) value[32 * k +: 32] = $urandom;
    random_weights = value;
  endfunction

  task automatic events_off();
    events_percent = 0;
    @(posedge clk);
    #200;
    weight_activate = 1'b0;
    overrun         = 1'b0;
    align_error     = 1'b0;
  endtask

  initial begin
    weight_activate = 1'b0;
    overrun         = 1'b0;
    align_error     = 1'b0;
    busy            = 1'b0;
    idle            = 1'b0;
    block_cycles    = '0;
    active_weights  = '0;
    events_percent  = 0;
  end

  always @(posedge clk) begin
    #100;
    if (events_percent > 0) begin
      weight_activate = 1'b0;
      if (random_below(100) < events_percent) begin
        weight_activate = 1'b1;
        active_weights  = random_weights();
      end
      overrun     = (random_below(100) < events_percent);
      align_error = (random_below(400) < events_percent);
      if (random_below(50) == 0) busy = ~busy;
      if (random_below(50) == 0) idle = ~idle;
      if (random_below(200) == 0) block_cycles = 16'($urandom);
    end
  end

  // ==========================================================================
  // Core reference model
  // ==========================================================================

  // Runs on the falling edge of clk. The state of cycle c - 1 and the
  // acknowledge edge that ended it give the expected values of cycle c.
  logic         model_valid;
  logic         model_cancel;
  logic         model_adapt;
  logic [3:0]   model_delay;
  logic [22:0]  model_init;
  logic [15:0]  model_activations;
  logic [7:0]   model_overruns;
  logic         model_align;

  logic         last_rst;
  logic         last_acknowledge;
  logic         last_request;
  logic         last_weight_activate;
  logic         last_overrun;
  logic         last_align_error;
  logic         last_busy;
  logic         last_idle;
  logic [15:0]  last_block_cycles;
  logic [479:0] last_weights;
  logic         last_write;
  logic [7:0]   last_address;
  logic [31:0]  last_wdata;

  logic         monitors_on;
  logic [31:0]  served_rdata;
  logic         request_unserved;
  int           serve_count;
  int           request_count;
  int           unserved_count;
  int           restart_count;
  int           delay_write_count;
  int           waited_serves;
  int           held_serves;
  int           clear_collisions;
  logic         request_rose_in_reset;

  function automatic logic [31:0] model_read(input logic [7:0] address);
    logic [19:0] weight;
    model_read = '0;
    if (address >= 8'h20 && address < 8'h38) begin
      weight     = address[0] ? last_weights[40 * address[4:1] +: 20] : last_weights[40 * address[4:1] + 20 +: 20];
      model_read = {{12{weight[19]}}, weight};
    end else begin
      case (address)
        8'h00:   model_read = {30'd0, model_adapt, model_cancel};
        8'h01:   model_read = {28'd0, model_delay};
        8'h02:   model_read = {9'd0, model_init};
        8'h03:   model_read = {5'd0, last_idle, last_busy, model_align, model_overruns, model_activations};
        8'h04:   model_read = {16'd0, last_block_cycles};
        default: model_read = '0;
      endcase
    end
  endfunction

  always @(negedge clk) begin
    logic served;
    logic expect_restart;
    logic expect_delay_write;
    logic [31:0] expect_rdata;

    served             = acknowledge & ~last_acknowledge;
    expect_restart     = 1'b0;
    expect_delay_write = 1'b0;

    // Request and acknowledge pairing
    if (monitors_on) begin
      if (request && !last_request) begin
        if (request_unserved) unserved_count++;
        request_count++;
        request_unserved      = 1'b1;
        request_rose_in_reset = rst;
      end
      if (served) begin
        if (!request_unserved) fail("second acknowledge for one request");
        if (last_rst) fail("acknowledge raised during core reset");
        if (request_rose_in_reset) waited_serves++;
        request_unserved = 1'b0;
        serve_count++;
      end
      if (acknowledge && last_acknowledge && rst && !last_rst) held_serves++;
    end

    // Register state
    if (last_rst) begin
      model_valid       = 1'b1;
      model_cancel      = 1'b0;
      model_adapt       = 1'b0;
      model_delay       = '0;
      model_init        = INIT_RESET;
      model_activations = '0;
      model_overruns    = '0;
      model_align       = 1'b0;
    end else if (model_valid) begin
      if (served) begin
        expect_rdata = last_write ? 32'd0 : model_read(last_address);
        served_rdata = acknowledge_rdata;
        if (acknowledge_rdata !== expect_rdata) begin
          fail($sformatf("core read data %h, expected %h (address %h, write %b)", acknowledge_rdata, expect_rdata, last_address, last_write));
        end
      end

      model_activations = model_activations + 16'(last_weight_activate);

      if (served && last_write && last_address == 8'h03 && last_wdata[16]) begin
        if (last_overrun) clear_collisions++;
        model_overruns = {7'd0, last_overrun};
      end else if (last_overrun && model_overruns != 8'hff) begin
        model_overruns = model_overruns + 8'd1;
      end

      if (last_align_error) begin
        model_align = 1'b1;
      end else if (served && last_write && last_address == 8'h03 && last_wdata[24]) begin
        model_align = 1'b0;
      end

      if (served && last_write) begin
        case (last_address)
          8'h00: begin
            model_cancel   = last_wdata[0];
            model_adapt    = last_wdata[1];
            expect_restart = last_wdata[2];
          end
          8'h01: begin
            model_delay        = last_wdata[3:0];
            expect_delay_write = 1'b1;
          end
          8'h02: model_init = last_wdata[22:0];
          default: ;
        endcase
      end
    end

    // Configuration outputs
    if (model_valid) begin
      if (cancel_en !== model_cancel)         fail($sformatf("cancel_en %b, expected %b", cancel_en, model_cancel));
      if (adapt_en !== model_adapt)           fail($sformatf("adapt_en %b, expected %b", adapt_en, model_adapt));
      if (delay !== model_delay)              fail($sformatf("delay %h, expected %h", delay, model_delay));
      if (init_delta !== model_init)          fail($sformatf("init_delta %h, expected %h", init_delta, model_init));
      if (restart !== expect_restart)         fail($sformatf("restart %b, expected %b", restart, expect_restart));
      if (delay_write !== expect_delay_write) fail($sformatf("delay_write %b, expected %b", delay_write, expect_delay_write));
    end
    if (monitors_on && restart === 1'b1) restart_count++;
    if (monitors_on && delay_write === 1'b1) delay_write_count++;

    last_rst             = rst;
    last_acknowledge     = acknowledge;
    last_request         = request;
    last_weight_activate = weight_activate;
    last_overrun         = overrun;
    last_align_error     = align_error;
    last_busy            = busy;
    last_idle            = idle;
    last_block_cycles    = block_cycles;
    last_weights         = active_weights;
    last_write           = request_write;
    last_address         = request_address;
    last_wdata           = request_wdata;
  end

  // ==========================================================================
  // Front end monitors
  // ==========================================================================

  logic        last_reg_rst;
  logic        last_reg_ack;
  logic        last_reg_req;
  logic [31:0] last_reg_rdata;

  always @(negedge reg_clk) begin
    if (monitors_on) begin
      if (reg_rst && last_reg_rst && reg_ack !== 1'b0) fail("reg_ack high during register port reset");
      if (reg_ack && !last_reg_ack && !last_reg_req) fail("reg_ack raised without a request");
      if (reg_ack && last_reg_ack && reg_rdata !== last_reg_rdata) fail("reg_rdata changed while reg_ack high");
    end
    last_reg_rst   = reg_rst;
    last_reg_ack   = reg_ack;
    last_reg_req   = reg_req;
    last_reg_rdata = reg_rdata;
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  // The host drives 2 ns after its clock edge and looks at reg_ack in the
  // middle of the cycle. A register port reset aborts it, as it would a host
  // that shares the reset.
  logic host_abort;
  logic host_started;
  logic measure_latency;
  int   ack_edges_min;
  int   ack_edges_max;

  task automatic host_idle_inputs();
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic host_transfer(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                               input int hold, output logic [31:0] rdata, output logic completed);
    int waited;
    completed = 1'b0;
    rdata     = '0;

    while (reg_ack !== 1'b0) @(negedge reg_clk);
    @(posedge reg_clk);
    #(HOST_DELAY);
    reg_req      = 1'b1;
    reg_write    = write;
    reg_addr     = address;
    reg_wdata    = wdata;
    host_started = 1'b1;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (host_abort) begin
        @(posedge reg_clk);
        #(HOST_DELAY);
        reg_req      = 1'b0;
        host_started = 1'b0;
        host_idle_inputs();
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > HOST_TIMEOUT + RESET_MINIMUM / (2 * REG_CLK_HALF)) begin
        fail($sformatf("no reg_ack for address %h", address));
        reg_req      = 1'b0;
        host_started = 1'b0;
        return;
      end
    end

    // reg_ack rose on register port edge waited - 1 after the one that
    // sampled reg_req high
    if (measure_latency) begin
      if (waited - 1 < ack_edges_min) ack_edges_min = waited - 1;
      if (waited - 1 > ack_edges_max) ack_edges_max = waited - 1;
    end

    rdata = reg_rdata;
    if (rdata !== served_rdata) fail($sformatf("reg_rdata %h, core returned %h", rdata, served_rdata));
    if (write && rdata !== 32'd0) fail($sformatf("reg_rdata %h on a write", rdata));
    completed = 1'b1;

    for (int cycle = 0; cycle < hold; cycle++) begin
      @(negedge reg_clk);
      if (host_abort) break;
      if (reg_ack !== 1'b1) fail("reg_ack fell while reg_req high");
    end

    @(posedge reg_clk);
    #(HOST_DELAY);
    reg_req      = 1'b0;
    host_started = 1'b0;
    host_idle_inputs();

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 2) begin
        fail("reg_ack stayed high after reg_req fell");
        break;
      end
    end
  endtask

  task automatic host_read(input logic [7:0] address, input logic [31:0] expect_rdata, input logic [31:0] mask);
    logic [31:0] rdata;
    logic        completed;
    host_transfer(1'b0, address, 32'd0, 0, rdata, completed);
    if (completed && ((rdata ^ expect_rdata) & mask) != 0) begin
      fail($sformatf("read %h gave %h, expected %h under mask %h", address, rdata, expect_rdata, mask));
    end
  endtask

  task automatic host_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        completed;
    host_transfer(1'b1, address, wdata, 0, rdata, completed);
    if (!completed) fail($sformatf("write %h did not complete", address));
  endtask

  function automatic logic [31:0] weight_word(input logic [479:0] weights, input logic [7:0] address);
    logic [19:0] weight;
    weight      = address[0] ? weights[40 * address[4:1] +: 20] : weights[40 * address[4:1] + 20 +: 20];
    weight_word = {{12{weight[19]}}, weight};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic port_reset(input int length);
    host_abort = 1'b1;
    reg_rst_n  = 1'b0;
    #(length);
    reg_rst_n  = 1'b1;
  endtask

  task automatic both_resets(input int length);
    host_abort = 1'b1;
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    #(length);
    rst_n      = 1'b1;
    reg_rst_n  = 1'b1;
  endtask

  task automatic settle();
    repeat (4) @(posedge reg_clk);
    host_abort = 1'b0;
    if (acknowledge !== 1'b0 || request !== 1'b0) fail("handshake not idle after settling");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Reset values, read after reset with a quiet datapath
  task automatic test_reset_values();
    for (int address = 0; address < 256; address++) begin
      host_read(8'(address), (address == 2) ? 32'h00010000 : 32'd0, 32'hffffffff);
    end
  endtask

  // Access types: all ones, then all zeros, then random values everywhere
  task automatic test_access_types();
    logic [31:0] expect_rdata;
    int          restarts;
    int          delay_writes;

    active_weights = random_weights();
    block_cycles   = 16'h8a53;
    restarts       = restart_count;
    delay_writes   = delay_write_count;

    for (int address = 0; address < 256; address++) host_write(8'(address), 32'hffffffff);
    for (int address = 0; address < 256; address++) begin
      case (address)
        0:       expect_rdata = 32'h00000003;
        1:       expect_rdata = 32'h0000000f;
        2:       expect_rdata = 32'h007fffff;
        3:       expect_rdata = 32'h00000000;
        4:       expect_rdata = 32'h00008a53;
        default: expect_rdata = (address >= 8'h20 && address < 8'h38) ? weight_word(active_weights, 8'(address)) : 32'd0;
      endcase
      host_read(8'(address), expect_rdata, 32'hffffffff);
    end
    if (restart_count != restarts + 1) fail("RESTART write did not give exactly one pulse");
    if (delay_write_count != delay_writes + 1) fail("DELAY write did not give exactly one pulse");

    for (int address = 0; address < 256; address++) host_write(8'(address), 32'd0);
    host_read(8'h00, 32'd0, 32'hffffffff);
    host_read(8'h01, 32'd0, 32'hffffffff);
    host_read(8'h02, 32'd0, 32'hffffffff);
    if (restart_count != restarts + 1) fail("CONTROL write of zero gave a restart pulse");
    if (delay_write_count != delay_writes + 2) fail("DELAY write of zero gave no pulse");

    host_write(8'h01, 32'h5);
    host_write(8'h01, 32'h5);
    if (delay_write_count != delay_writes + 4) fail("repeated DELAY write did not pulse twice");

    for (int pass = 0; pass < 200; pass++) begin
      logic [7:0] address;
      address = 8'($urandom);
      if (random_below(2) == 0) address = 8'(random_below(8));
      if (random_below(2) == 0) host_write(address, $urandom);
      else host_read(address, 32'd0, 32'd0);
    end
  endtask

  // STATUS counters and write-one-to-clear bits with a quiet datapath
  task automatic test_status();
    logic [15:0] activations;

    host_write(8'h03, 32'hffffffff);
    repeat (300) begin
      @(posedge clk);
      #100;
      overrun = 1'b1;
      @(posedge clk);
      #100;
      overrun = 1'b0;
    end
    host_read(8'h03, 32'h00ff0000, 32'h00ff0000);
    host_write(8'h03, 32'h01000000);
    host_read(8'h03, 32'h00ff0000, 32'h00ff0000);
    host_write(8'h03, 32'hfefeffff);
    host_read(8'h03, 32'h00ff0000, 32'h00ff0000);
    host_write(8'h03, 32'h00010000);
    host_read(8'h03, 32'h00000000, 32'h00ff0000);

    @(posedge clk);
    #100;
    align_error = 1'b1;
    @(posedge clk);
    #100;
    align_error = 1'b0;
    host_read(8'h03, 32'h01000000, 32'h01000000);
    host_write(8'h03, 32'h00010000);
    host_read(8'h03, 32'h01000000, 32'h01000000);
    host_write(8'h03, 32'h01000000);
    host_read(8'h03, 32'h00000000, 32'h01000000);

    host_read(8'h03, 32'd0, 32'd0);
    activations = served_rdata[15:0];
    repeat (65539) begin
      @(posedge clk);
      #100;
      weight_activate = 1'b1;
    end
    @(posedge clk);
    #100;
    weight_activate = 1'b0;
    host_read(8'h03, {16'd0, activations + 16'd3}, 32'h0000ffff);
    host_write(8'h03, 32'hffffffff);
    host_read(8'h03, {16'd0, activations + 16'd3}, 32'h0000ffff);

    busy = 1'b1;
    idle = 1'b0;
    host_read(8'h03, 32'h02000000, 32'h06000000);
    busy = 1'b0;
    idle = 1'b1;
    host_read(8'h03, 32'h04000000, 32'h06000000);
    idle = 1'b0;
  endtask

  // Random accesses against a busy datapath, with clearing writes colliding
  // with overruns
  task automatic test_traffic(input int count);
    logic [31:0] rdata;
    logic        completed;
    logic [7:0]  address;
    logic [31:0] wdata;

    events_percent  = 30;
    measure_latency = (clk_half == CLK_HALF);
    for (int pass = 0; pass < count; pass++) begin
      address = 8'(random_below(6));
      if (random_below(4) == 0) address = 8'h20 + 8'(random_below(24));
      if (random_below(16) == 0) address = 8'($urandom);
      wdata = $urandom;
      if (address == 8'h03) wdata = wdata | 32'h00010000;
      host_transfer(1'(random_below(2)), address, wdata, random_below(3) == 0 ? random_below(SLOW_HOLD) : 0, rdata, completed);
      if (!completed) fail("transfer did not complete");
    end
    measure_latency = 1'b0;
    events_off();
  endtask

  // Weight read against an activation in each cycle around it
  task automatic test_weight_refresh(input int offsets);
    logic [479:0] old_weights;
    logic [479:0] new_weights;
    logic [7:0]   address;
    logic [31:0]  rdata;
    logic         completed;
    int           old_seen;
    int           new_seen;

    old_seen = 0;
    new_seen = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      address        = 8'h20 + 8'(random_below(24));
      old_weights    = random_weights();
      new_weights    = random_weights();
      active_weights = old_weights;
      fork
        host_transfer(1'b0, address, 32'd0, 0, rdata, completed);
        begin
          wait (host_started === 1'b1);
          repeat (offset + 1) @(posedge clk);
          #100;
          weight_activate = 1'b1;
          active_weights  = new_weights;
          @(posedge clk);
          #100;
          weight_activate = 1'b0;
        end
      join
      if (rdata === weight_word(old_weights, address)) old_seen++;
      else if (rdata === weight_word(new_weights, address)) new_seen++;
      else fail($sformatf("weight read %h gave %h, neither set", address, rdata));
    end
    if (old_seen == 0 || new_seen == 0) fail("weight refresh sweep did not see both sets");
    $display("INFO weight refresh: %0d reads of the old set, %0d of the new", old_seen, new_seen);
  endtask

  // Random accesses with clk slower than reg_clk. The handshake must not
  // depend on the ratio of the two clocks.
  task automatic test_slow_core(input int count);
    clk_half = 3 * REG_CLK_HALF + 1;
    repeat (4) @(posedge clk);
    test_traffic(count);
    clk_half = CLK_HALF;
    repeat (4) @(posedge clk);
  endtask

  // A host that lowers its request after one edge, outside the protocol.
  // The access is performed once, reg_ack never rises, and the next
  // transfer completes normally.
  task automatic test_early_release();
    int writes;
    int serves;

    for (int pass = 0; pass < 8; pass++) begin
      writes = delay_write_count;
      serves = serve_count;
      repeat (8) @(posedge reg_clk);
      #(HOST_DELAY);
      reg_req   = 1'b1;
      reg_write = 1'b1;
      reg_addr  = 8'h01;
      reg_wdata = 32'(pass);
      @(posedge reg_clk);
      #(HOST_DELAY);
      reg_req = 1'b0;
      host_idle_inputs();
      repeat (pass) @(posedge reg_clk);
      host_read(8'h01, 32'(pass), 32'hffffffff);
      if (delay_write_count != writes + 1) fail("early released write not performed exactly once");
      if (serve_count != serves + 2) fail("early released request not served exactly once");
    end
  endtask

  // Transfer length in clk cycles, from the host's request to reg_ack low
  task automatic measure_transfer(input int hold, output int cycles);
    logic [31:0] rdata;
    logic        completed;
    cycles = 0;
    fork
      host_transfer(1'b0, 8'h02, 32'd0, hold, rdata, completed);
      begin
        wait (host_started === 1'b1);
        while (host_started === 1'b1 || reg_ack !== 1'b0) begin
          @(posedge clk);
          cycles++;
        end
      end
    join
  endtask

  // Core reset in each clk cycle of a read and of a write, starting before
  // the request so that some requests wait for the reset to end
  task automatic test_core_reset_sweep(input int hold, input int stride);
    int          span;
    logic [31:0] rdata;
    logic        completed;
    logic [22:0] pattern;
    int          before_reset;
    int          after_reset;
    int          delay_written;
    int          delay_lost;

    measure_transfer(hold, span);
    $display("INFO core reset sweep, hold %0d: transfer takes %0d clk cycles", hold, span);
    before_reset  = 0;
    after_reset   = 0;
    delay_written = 0;
    delay_lost    = 0;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < CORE_LEAD + span + 100; offset += stride) begin
        pattern = 23'h2a5a5a ^ 23'(offset);
        host_write(8'h02, {9'd0, pattern});
        host_write(8'h01, 32'h3);
        fork
          begin
            repeat (CORE_LEAD) @(posedge clk);
            case (kind)
              0: host_transfer(1'b0, 8'h02, 32'd0, hold, rdata, completed);
              1: host_transfer(1'b1, 8'h01, 32'hc, hold, rdata, completed);
              default: host_transfer(1'b1, 8'h00, 32'h7, hold, rdata, completed);
            endcase
          end
          begin
            repeat (offset) @(posedge clk);
            #300;
            core_reset(RESET_MINIMUM);
          end
        join
        if (!completed) fail("transfer lost in a core reset");

        // the first access after the reset ends
        case (kind)
          0: begin
            if (rdata === {9'd0, pattern}) before_reset++;
            else if (rdata === 32'h00010000) after_reset++;
            else fail($sformatf("read across a core reset gave %h", rdata));
            host_read(8'h02, 32'h00010000, 32'hffffffff);
          end
          1: begin
            host_transfer(1'b0, 8'h01, 32'd0, 0, rdata, completed);
            if (rdata === 32'hc) delay_written++;
            else if (rdata === 32'h0) delay_lost++;
            else fail($sformatf("DELAY across a core reset read %h", rdata));
          end
          default: host_read(8'h00, 32'd0, 32'd0);
        endcase
      end
    end
    if (before_reset == 0 || after_reset == 0) fail("core reset sweep missed a read outcome");
    if (delay_written == 0 || delay_lost == 0) fail("core reset sweep missed a write outcome");
    $display("INFO core reset sweep, hold %0d: reads %0d before and %0d after, writes %0d kept and %0d reset",
             hold, before_reset, after_reset, delay_written, delay_lost);
  endtask

  // Register port reset in each clk cycle of a transfer, with the
  // datapath busy
  task automatic test_port_reset_sweep(input int stride);
    int          span;
    logic [31:0] rdata;
    logic        completed;
    logic [3:0]  value;
    logic [3:0]  previous;
    int          performed;
    int          dropped;
    int          writes;

    measure_transfer(0, span);
    performed = 0;
    dropped   = 0;
    events_percent = 20;
    for (int offset = 0; offset < PORT_LEAD + span + 40; offset += stride) begin
      value    = 4'(offset);
      previous = ~value;
      host_write(8'h01, {28'd0, previous});
      writes = delay_write_count;
      fork
        begin
          repeat (PORT_LEAD) @(posedge clk);
          host_transfer(1'b1, 8'h01, {28'd0, value}, 0, rdata, completed);
        end
        begin
          repeat (offset) @(posedge clk);
          #200;
          port_reset(RESET_MINIMUM);
        end
      join

      // the first access after the reset ends
      host_abort = 1'b0;
      host_transfer(1'b0, 8'h01, 32'd0, 0, rdata, completed);
      if (!completed) fail("first access after a register port reset did not complete");
      if (delay_write_count - writes > 1) fail("write performed twice across a register port reset");
      if (rdata === {28'd0, value}) performed++;
      else if (rdata === {28'd0, previous}) dropped++;
      else fail($sformatf("DELAY across a register port reset read %h", rdata));
      settle();
    end
    events_off();
    if (unserved_count != 0) fail("a request was never served across a register port reset");
    $display("INFO register port reset sweep: %0d writes performed, %0d dropped", performed, dropped);
  endtask

  // Both resets together in each clk cycle of a transfer
  task automatic test_both_resets_sweep(input int stride);
    int          span;
    logic [31:0] rdata;
    logic        completed;

    measure_transfer(0, span);
    for (int offset = 0; offset < PORT_LEAD + span + 40; offset += stride) begin
      host_write(8'h02, 32'h1234);
      fork
        begin
          repeat (PORT_LEAD) @(posedge clk);
          host_transfer(1'(offset % 2), 8'h02, 32'h4321, 0, rdata, completed);
        end
        begin
          repeat (offset) @(posedge clk);
          #200;
          both_resets(RESET_MINIMUM);
        end
      join
      host_abort = 1'b0;
      host_read(8'h02, 32'h00010000, 32'hffffffff);
      settle();
    end
  endtask

  // Each reset alone and both together with no transfer, then an access in
  // one of the first register port cycles after the pin is released
  task automatic test_first_access(input int which, input int late);
    case (which)
      0: core_reset(RESET_MINIMUM);
      1: port_reset(RESET_MINIMUM);
      default: both_resets(RESET_MINIMUM);
    endcase
    host_abort = 1'b0;
    repeat (late) @(posedge reg_clk);
    host_write(8'h01, 32'h9);
    host_read(8'h01, 32'h9, 32'hffffffff);
    if (which != 1) host_read(8'h02, 32'h00010000, 32'hffffffff);
    settle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int stride;
    int traffic;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    stride  = $test$plusargs("short") ? 7 : 1;
    traffic = $test$plusargs("short") ? 100 : 2000;

    errors           = 0;
    monitors_on      = 1'b0;
    model_valid      = 1'b0;
    last_rst         = 1'b0;
    last_acknowledge = 1'b0;
    host_abort       = 1'b0;
    host_started     = 1'b0;
    request_unserved = 1'b0;
    served_rdata     = '0;
    serve_count      = 0;
    request_count    = 0;
    unserved_count   = 0;
    restart_count    = 0;
    delay_write_count = 0;
    waited_serves    = 0;
    held_serves      = 0;
    clear_collisions = 0;
    ack_edges_min    = 1000;
    measure_latency  = 1'b0;
    ack_edges_max    = 0;
    scan_en          = 1'b0;
    reg_req          = 1'b0;
    host_idle_inputs();

    // Power-up from the start state, both resets at the minimum length
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_MINIMUM);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    monitors_on = 1'b1;
    host_read(8'h00, 32'd0, 32'hffffffff);
    if (!model_valid) fail("core reset never seen");
    $display("INFO power-up done at %0t ps", $time);

    test_reset_values();
    test_access_types();
    test_status();
    test_traffic(traffic);
    test_weight_refresh(64);
    test_slow_core(traffic / 20);
    test_early_release();
    $display("INFO register tests done at %0t ps", $time);

    for (int which = 0; which < 3; which++) begin
      for (int late = 0; late < 5; late++) test_first_access(which, late);
    end
    $display("INFO first access tests done at %0t ps", $time);

    test_core_reset_sweep(0, stride);
    test_core_reset_sweep(SLOW_HOLD, stride);
    test_port_reset_sweep(stride);
    test_both_resets_sweep(stride);
    test_traffic(traffic / 4);

    $display("INFO %0d requests, %0d served, %0d never served, %0d waited out a core reset, %0d held across one",
             request_count, serve_count, unserved_count, waited_serves, held_serves);
    $display("INFO %0d clearing writes met an overrun in their cycle", clear_collisions);
    $display("INFO reg_ack rose %0d to %0d register port edges after reg_req was sampled", ack_edges_min, ack_edges_max);
    if (waited_serves == 0) fail("no request waited out a core reset");
    if (held_serves == 0) fail("no acknowledge was held across a core reset");
    if (clear_collisions == 0) fail("no clearing write met an overrun");

    if (errors == 0) begin
      $display("PASS pimc_regport_tb");
      $finish;
    end else begin
      $display("FAIL pimc_regport_tb: %0d errors", errors);
      $fatal(1, "failed");
    end
  end

endmodule
