# ==============================================================================
# cts_shift.tcl  Hold repair of the scan shift mode
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

read_db $build_dir/cts.odb
read_corners
read_repair_corners
set_backend_parasitics
set_dont_use $dont_use

set start [clock seconds]

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/pimc_shift.sdc
estimate_parasitics -placement

report_checks -path_delay min -corner ss -group_path_count 5 > $report_dir/cts_shift_hold_before_repair.txt
set before_repair [list \
    "shift hold WNS (SS) before repair" [format %.1f [worst_slack -min -corner ss]] \
    "shift hold WNS (FF) before repair" [format %.1f [worst_slack -min -corner ff]]]
puts "before repair: $before_repair"

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The shift mode's own hold misses run from scan_en to the test enables of
# the gates of clk. The port's reg_clk budget counts from that clock's short
# tree, up to 340 ps ahead of those gates at SS. Their setup has most of the
# 10 ns period, and the functional mode holds them constant. The ECO step
# repairs only the functional mode, so these paths get 15 ps more margin for
# the routed wires, as hold uncertainty from reg_clk to clk in this session
# alone. A wider margin for every endpoint took 8,920 buffers.
set_clock_uncertainty -hold [expr {8 + 15}] -from [get_clocks reg_clk] -to [get_clocks clk]
set_dont_use {*_ASAP7_75t_SL}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
unset_clock_uncertainty -hold -from [get_clocks reg_clk] -to [get_clocks clk]
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay min -corner ss -group_path_count 5 > $report_dir/cts_shift_hold_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/cts_shift_hold_ff.txt
report_checks -path_delay max -corner ss -group_path_count 5 > $report_dir/cts_shift_setup.txt

write_summary cts_shift $start $before_repair

write_db $build_dir/cts.odb
