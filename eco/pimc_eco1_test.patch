diff --git b/tb/eco1/pimc_eco1_monitor.sv b/tb/eco1/pimc_eco1_monitor.sv
new file mode 100644
index 0000000..080c01f
--- /dev/null
+++ b/tb/eco1/pimc_eco1_monitor.sv
@@ -0,0 +1,130 @@
+// ============================================================================
+// pimc_eco1_monitor.sv  Clock pulse and access monitor of one macro port
+// ============================================================================
+
+package pimc_eco1_monitor_pkg;
+
+  int log_file    = 0;
+  bit pulse_check = 1'b0;
+  bit in_window   = 1'b0;
+
+  // Hierarchy names differ between the RTL and a flat netlist only in the
+  // escapes of the netlist, so backslashes and blanks are dropped and the
+  // path is cut to the part below the device under test.
+  function automatic string macro_name(string path);
+    string name = "";
+    int    start = 0;
+    for (int index = 0; index < path.len(); index++) begin
+      if (path[index] != "\\" && path[index] != " ")
+        name = {name, string'(path[index])};
+    end
+    for (int index = 0; index + 4 <= name.len(); index++) begin
+      if (name.substr(index, index + 3) == "dut.") begin
+        start = index + 4;
+        break;
+      end
+    end
+    for (int index = name.len() - 1; index >= start; index--) begin
+      if (name[index] == ".")
+        return name.substr(start, index - 1);
+    end
+    return name;
+  endfunction
+
+endpackage
+
+module pimc_eco1_port_monitor #(
+  parameter string PORT          = "clk",
+  parameter int    ADDRESS_BITS  = 8,
+  parameter int    DATA_BITS     = 128
+) (
+  input logic                    clock,
+  input logic                    enable,
+  input logic                    read,
+  input logic                    write,
+  input logic [ADDRESS_BITS-1:0] address,
+  input logic [DATA_BITS-1:0]    read_data,
+  input logic [DATA_BITS-1:0]    write_data
+);
+
+  import pimc_eco1_monitor_pkg::*;
+
+  localparam int SHOWN_STRAYS = 3;
+
+  string  name;
+  longint edges;
+  longint reads;
+  longint writes;
+  longint strays;
+  longint window_edges;
+  longint window_reads;
+  longint window_writes;
+
+  bit                      read_pending;
+  longint                  read_time;
+  logic [ADDRESS_BITS-1:0] read_address;
+
+  initial name = macro_name($sformatf("%m"));
+
+  // $realtime is rounded to the time unit inside a Verilator expression, so
+  // it is read into a variable first
+  function automatic longint now_ps();
+    realtime now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // ==========================================================================
+  // Edges and accesses
+  // ==========================================================================
+
+  always @(posedge clock) begin
+    edges++;
+    if (in_window)
+      window_edges++;
+
+    // Edges without their enable are counted in every run, and are logged
+    // only when the pulse check is on
+    if (!enable) begin
+      strays++;
+      if (pulse_check && log_file != 0)
+        $fdisplay(log_file, "STRAY %0d %s %s", now_ps(), name, PORT);
+      if (pulse_check && strays <= SHOWN_STRAYS)
+        $display("ECO1 STRAY %0d ps %s %s rises without its enable", now_ps(), name, PORT);
+    end
+
+    if (write) begin
+      writes++;
+      if (in_window)
+        window_writes++;
+      if (log_file != 0)
+        $fdisplay(log_file, "WRITE %0d %s %s %0h %h", now_ps(), name, PORT, address, write_data);
+    end
+
+    if (read) begin
+      reads++;
+      if (in_window)
+        window_reads++;
+      read_pending = 1'b1;
+      read_time    = now_ps();
+      read_address = address;
+    end
+  end
+
+  // The model drives its read data at the rising edge, so the data are taken
+  // at the falling edge of the same pulse.
+  always @(negedge clock) begin
+    if (read_pending && log_file != 0)
+      $fdisplay(log_file, "READ %0d %s %s %0h %h", read_time, name, PORT, read_address, read_data);
+    read_pending = 1'b0;
+  end
+
+  // ==========================================================================
+  // Counts
+  // ==========================================================================
+
+  final begin
+    $display("ECO1 PORT %s %s edges %0d reads %0d writes %0d strays %0d window_edges %0d window_reads %0d window_writes %0d",
+             name, PORT, edges, reads, writes, strays, window_edges, window_reads, window_writes);
+  end
+
+endmodule
diff --git b/tb/eco1/pimc_eco1_top.sv b/tb/eco1/pimc_eco1_top.sv
new file mode 100644
index 0000000..4533354
--- /dev/null
+++ b/tb/eco1/pimc_eco1_top.sv
@@ -0,0 +1,121 @@
+// ============================================================================
+// pimc_eco1_top.sv  Macro clock and read data monitors around the bench
+// ============================================================================
+
+module pimc_eco1_top;
+
+  import pimc_eco1_monitor_pkg::*;
+
+  pimc_tb bench ();
+
+  // ==========================================================================
+  // Log and window
+  // ==========================================================================
+
+  // The window is counted in received samples, as for the power traces, and
+  // opens and closes at a falling edge of clk.
+  string   log_name;
+  int      window_first;
+  int      window_last;
+  longint  start_cycle;
+
+  // $realtime is rounded to the time unit inside a Verilator expression, so
+  // it is read into a variable first
+  function automatic longint now_ps();
+    realtime now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  initial begin
+    if ($value$plusargs("macro_log=%s", log_name)) begin
+      log_file = $fopen(log_name, "w");
+      if (log_file == 0)
+        $fatal(1, "ECO1 cannot open %s", log_name);
+    end
+    pulse_check = $test$plusargs("pulse_check");
+    if (!$value$plusargs("window_first=%d", window_first))
+      window_first = 0;
+    if (!$value$plusargs("window_last=%d", window_last))
+      window_last = 1 << 30;
+    $display("ECO1 SETUP pulse_check %0d window %0d %0d", pulse_check, window_first, window_last);
+
+    wait (bench.received_count > window_first);
+    @(negedge bench.clk);
+    in_window   = 1'b1;
+    start_cycle = bench.cycle;
+    $display("ECO1 WINDOW START %0d ps cycle %0d sample %0d", now_ps(), start_cycle, bench.received_count);
+
+    wait (bench.received_count > window_last);
+    @(negedge bench.clk);
+    in_window = 1'b0;
+    $display("ECO1 WINDOW END %0d ps cycle %0d sample %0d cycles %0d",
+             now_ps(), bench.cycle, bench.received_count, bench.cycle - start_cycle);
+  end
+
+  final begin
+    if (log_file != 0)
+      $fflush(log_file);
+  end
+
+endmodule
+
+// ============================================================================
+// Monitors
+// ============================================================================
+
+bind fakeram_256x128 pimc_eco1_port_monitor #(
+  .PORT         ("clk"),
+  .ADDRESS_BITS (8),
+  .DATA_BITS    (128)
+) u_eco1_clk_monitor (
+  .clock      (clk),
+  .enable     (ce_in),
+  .read       (ce_in && !we_in),
+  .write      (ce_in && we_in),
+  .address    (addr_in),
+  .read_data  (rd_out),
+  .write_data (wd_in)
+);
+
+bind fakeram7_256x32 pimc_eco1_port_monitor #(
+  .PORT         ("clk"),
+  .ADDRESS_BITS (8),
+  .DATA_BITS    (32)
+) u_eco1_clk_monitor (
+  .clock      (clk),
+  .enable     (ce_in),
+  .read       (ce_in && !we_in),
+  .write      (ce_in && we_in),
+  .address    (addr_in),
+  .read_data  (rd_out),
+  .write_data (wd_in)
+);
+
+bind fakeregfile_64x64 pimc_eco1_port_monitor #(
+  .PORT         ("rclk"),
+  .ADDRESS_BITS (6),
+  .DATA_BITS    (64)
+) u_eco1_rclk_monitor (
+  .clock      (rclk),
+  .enable     (ren_in),
+  .read       (ren_in),
+  .write      (1'b0),
+  .address    (raddr_in),
+  .read_data  (rdata_out),
+  .write_data (64'd0)
+);
+
+// The logged write data are those under the mask
+bind fakeregfile_64x64 pimc_eco1_port_monitor #(
+  .PORT         ("wclk"),
+  .ADDRESS_BITS (6),
+  .DATA_BITS    (64)
+) u_eco1_wclk_monitor (
+  .clock      (wclk),
+  .enable     (wen_in),
+  .read       (1'b0),
+  .write      (wen_in),
+  .address    (waddr_in),
+  .read_data  (64'd0),
+  .write_data (wdata_in & wmask_in)
+);
