# ==============================================================================
# pimc_shift.sdc  Scan shift mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The constant goes on the scan flops' own scan enables, not on the port. A
# constant 1 on a clock gate's test enable disables the gate's clock arc in
# OpenSTA, which would leave every flop behind a gate unclocked. With the
# port free, each gate passes the clock as it does in shift.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# ------------------------------------------------------------------------------
# Sample streams (clk)
# ------------------------------------------------------------------------------

# Every port has 40% of the shift period.

set transmit_ports [get_ports {tx1_* tx2_*}]
set_input_delay {*}$core_clock -max 4000 $transmit_ports
set_input_delay {*}$core_clock -min 0 $transmit_ports

set receive_ports [get_ports rx_*]
set_input_delay {*}$core_clock -max 4000 $receive_ports
set_input_delay {*}$core_clock -min 0 $receive_ports

set output_ports [get_ports out_*]
set_output_delay {*}$core_clock -max 4000 $output_ports
set_output_delay {*}$core_clock -min 0 $output_ports

# ------------------------------------------------------------------------------
# Register port (reg_clk)
# ------------------------------------------------------------------------------

set request_ports [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port_clock -max 4000 $request_ports
set_input_delay {*}$port_clock -min 0 $request_ports

set response_ports [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_clock -max 4000 $response_ports
set_output_delay {*}$port_clock -min 0 $response_ports

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 6 are clocked by clk and chain 7 by reg_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$port_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$port_clock -min 0 -add_delay [get_ports scan_en]

set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$port_clock -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_clock -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Asynchronous reset inputs
# ------------------------------------------------------------------------------

# The zero input delays only give the reset pins an arrival, so that their
# bounds below are timed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# The core reset pin is asynchronous to clk and is sampled by a two-flop
# synchronizer. The bound keeps its wire short, and hold has no meaning on an
# asynchronous input. OpenSTA has no -datapath_only.
set core_reset_stage [get_pins u_core_reset.stage1_reg/D]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# The register port reset pin is bounded the same way up to its own
# synchronizer in the reg_clk domain.
set port_reset_stage [get_pins u_port_reset.stage1_reg/D]
set_max_delay 1250 -ignore_clock_latency -from [get_ports reg_rst_n] -to $port_reset_stage
set_false_path -hold -from [get_ports reg_rst_n] -to $port_reset_stage

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The crossings keep the bounds of the functional mode, whose core period is
# 1250 ps.

# The request level enters the core through a two-flop synchronizer. One core
# period bounds the skew between the level and the fields that it qualifies.
set request_stage [get_pins u_config.u_request_sync.stage1_reg/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_stage
set_false_path -hold -from [get_clocks reg_clk] -to $request_stage

# Address, write data and direction are held while the request is high and
# are sampled only after the synchronized request, at least two core cycles
# later, so the bound leaves one cycle of that margin.
set request_fields [get_cells {u_regport.request_write_reg u_regport.request_address*_reg u_regport.request_wdata*_reg}]
set_max_delay 1250 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# The acknowledge level enters the register port through a two-flop
# synchronizer.
set acknowledge_stage [get_pins u_regport.u_acknowledge_sync.stage1_reg/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage

# Read data is held while the acknowledge is high and is sampled two register
# port cycles after it, so one core period is a safe bound on its skew.
set read_data [get_cells u_config.acknowledge_rdata*_reg]
set_max_delay 1250 -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
