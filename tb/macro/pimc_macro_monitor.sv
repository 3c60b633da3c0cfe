// ============================================================================
// pimc_macro_monitor.sv  Clock edge and access monitor of a macro port
// ============================================================================

package pimc_macro_monitor_pkg;

  int log_file    = 0;
  bit pulse_check = 1'b0;
  bit in_window   = 1'b0;

  // The RTL and a flat netlist name a macro alike once the netlist escapes
  // are dropped, so backslashes and blanks are removed and the path is cut
  // to the part below the device under test.
  function automatic string macro_name(string path);
    string name  = "";
    int    start = 0;

    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ")
        name = {name, string'(path[index])};
    end

    for (int index = 0; index + 4 <= name.len(); index++) begin
      if (name.substr(index, index + 3) == "dut.") begin
        start = index + 4;
        break;
      end
    end

    for (int index = name.len() - 1; index >= start; index--) begin
      if (name[index] == ".")
        return name.substr(start, index - 1);
    end
    return name;
  endfunction

endpackage

module pimc_macro_port_monitor #(
  parameter string PORT         = "clk",
  parameter int    ADDRESS_BITS = 8,
  parameter int    DATA_BITS    = 128
) (
  input logic                    clock,
  input logic                    enable,
  input logic                    read,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    read_data,
  input logic [DATA_BITS-1:0]    write_data
);

  import pimc_macro_monitor_pkg::*;

  localparam int SHOWN_STRAYS = 3;

  string  name;
  longint edges;
  longint reads;
  longint writes;
  longint strays;
  longint window_edges;
  longint window_reads;
  longint window_writes;

  bit                      read_pending;
  longint                  read_time;
  logic [ADDRESS_BITS-1:0] read_address;

  initial name = macro_name($sformatf("%m"));

  // $realtime is rounded to the time unit inside a Verilator expression, so
  // it is copied to a variable before it is scaled.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // ==========================================================================
  // Edges and accesses
  // ==========================================================================

  always @(posedge clock) begin
    edges++;
    if (in_window)
      window_edges++;

    // Stray edges
    if (!enable) begin
      strays++;
      if (pulse_check && log_file != 0)
        $fdisplay(log_file, "STRAY %0d %s %s", now_ps(), name, PORT);
      if (pulse_check && strays <= SHOWN_STRAYS)
        $display("MACRO STRAY %0d ps %s %s rises without its enable", now_ps(), name, PORT);
    end

    if (write) begin
      writes++;
      if (in_window)
        window_writes++;
      if (log_file != 0)
        $fdisplay(log_file, "WRITE %0d %s %s %0h %h", now_ps(), name, PORT, address, write_data);
    end

    if (read) begin
      reads++;
      if (in_window)
        window_reads++;
      read_pending = 1'b1;
      read_time    = now_ps();
      read_address = address;
    end
  end

  // The models update their read data at the rising edge, so the data are
  // logged at the falling edge of the same pulse.
  always @(negedge clock) begin
    if (read_pending && log_file != 0)
      $fdisplay(log_file, "READ %0d %s %s %0h %h", read_time, name, PORT, read_address, read_data);
    read_pending = 1'b0;
  end

  // ==========================================================================
  // Counts
  // ==========================================================================

  final begin
    $display("MACRO PORT %s %s edges %0d reads %0d writes %0d strays %0d window_edges %0d window_reads %0d window_writes %0d",
             name, PORT, edges, reads, writes, strays, window_edges, window_reads, window_writes);
  end

endmodule
