// ============================================================================
// pimc_macro_top.sv  Macro clock monitors around the bench
// ============================================================================

module pimc_macro_top;

  import pimc_macro_monitor_pkg::*;

  pimc_tb bench ();

  // ==========================================================================
  // Log and window
  // ==========================================================================

  // The window is given in received samples, as for the power traces, and
  // opens and closes at a falling edge of clk.
  string  log_name;
  int     window_first;
  int     window_last;
  longint start_cycle;

  // $realtime is rounded to the time unit inside a Verilator expression, so
  // it is copied to a variable before it is scaled.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    if ($value$plusargs("macro_log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
      if (log_file == 0)
        $fatal(1, "MACRO cannot open %s", log_name);
    end
    pulse_check = $test$plusargs("pulse_check");
    if (!$value$plusargs("window_first=%d", window_first))
      window_first = 0;
    if (!$value$plusargs("window_last=%d", window_last))
      window_last = 1 << 30;
    $display("MACRO SETUP pulse_check %0d window %0d %0d", pulse_check, window_first, window_last);

    wait (bench.received_count > window_first);
    @(negedge bench.clk);
    in_window   = 1'b1;
    start_cycle = bench.cycle;
    $display("MACRO WINDOW START %0d ps cycle %0d sample %0d", now_ps(), start_cycle, bench.received_count);

    wait (bench.received_count > window_last);
    @(negedge bench.clk);
    in_window = 1'b0;
    $display("MACRO WINDOW END %0d ps cycle %0d sample %0d cycles %0d",
             now_ps(), bench.cycle, bench.received_count, bench.cycle - start_cycle);
  end

  final begin
    if (log_file != 0)
      $fflush(log_file);
  end

endmodule

// ============================================================================
// Monitors
// ============================================================================

bind fakeram_256x128 pimc_macro_port_monitor #(
  .PORT         ("clk"),
  .ADDRESS_BITS (8),
  .DATA_BITS    (128)
) u_clk_monitor (
  .clock      (clk),
  .enable     (ce_in),
  .read       (ce_in && !we_in),
  .write      (ce_in && we_in),
  .address    (addr_in),
  .read_data  (rd_out),
  .write_data (wd_in)
);

bind fakeram7_256x32 pimc_macro_port_monitor #(
  .PORT         ("clk"),
  .ADDRESS_BITS (8),
  .DATA_BITS    (32)
) u_clk_monitor (
  .clock      (clk),
  .enable     (ce_in),
  .read       (ce_in && !we_in),
  .write      (ce_in && we_in),
  .address    (addr_in),
  .read_data  (rd_out),
  .write_data (wd_in)
);

bind fakeregfile_64x64 pimc_macro_port_monitor #(
  .PORT         ("rclk"),
  .ADDRESS_BITS (6),
  .DATA_BITS    (64)
) u_rclk_monitor (
  .clock      (rclk),
  .enable     (ren_in),
  .read       (ren_in),
  .write      (1'b0),
  .address    (raddr_in),
  .read_data  (rdata_out),
  .write_data (64'd0)
);

// Write data are logged under the mask
bind fakeregfile_64x64 pimc_macro_port_monitor #(
  .PORT         ("wclk"),
  .ADDRESS_BITS (6),
  .DATA_BITS    (64)
) u_wclk_monitor (
  .clock      (wclk),
  .enable     (wen_in),
  .read       (1'b0),
  .write      (wen_in),
  .address    (waddr_in),
  .read_data  (64'd0),
  .write_data (wdata_in & wmask_in)
);
