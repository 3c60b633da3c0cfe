# ==============================================================================
# place.tcl  Scan insertion, placement and electrical repair
# ==============================================================================

source flow/config.tcl
source flow/scan.tcl

read_db $build_dir/pdn.odb
read_timing $libs_ss
set_parasitics

set block [ord::get_db_block]
set start [clock seconds]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The swap rebuilds every flop, so it runs before the SDC names any pin.
set swapped [scan_swap]
puts "scan flops: $swapped"

read_constraints constraints/pimc_func.sdc
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The SDC holds the scan enable at 0, which makes it a constant net that
# buffer_ports and repair_design skip, and its 11,000 loads would stay on one
# driver. It is released only around those two steps, so that its bogus paths
# from the register port budget never steer placement or the timing report.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

global_placement -density $place_density -timing_driven -routability_driven
set global_time [expr {[clock seconds] - $start}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

scan_stitch $scan_chains_core $scan_chain_register

# ------------------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

# ------------------------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------------------------

estimate_parasitics -placement

check_constraints $report_dir/place_check_setup.txt

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set report [open $report_dir/place_summary.txt w]
puts $report [format "%-24s %10.1f ps" "setup WNS" [worst_slack -max]]
puts $report [format "%-24s %10.1f ps" "setup TNS" [total_negative_slack -max]]
puts $report [format "%-24s %10.1f ps" "hold WNS" [worst_slack -min]]
puts $report [format "%-24s %10d" "standard cells" $cells]
puts $report [format "%-24s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $report [format "%-24s %10d s" "global placement" $global_time]
puts $report [format "%-24s %10d s" "stage" [expr {[clock seconds] - $start}]]
close $report

# Worst violating endpoint of each unit, two levels deep where the second
# level is an instance (the rotation cells and the shared unit)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
    set names [split [get_full_name [get_property $path endpoint]] ./]
    set unit [lindex $names 0]
    if {[string match {[ug]_*} [lindex $names 1]]} {
        append unit .[lindex $names 1]
    }
    set slack [get_property $path slack]
    if {![info exists unit_slack($unit)] || $slack < $unit_slack($unit)} {
        set unit_slack($unit) $slack
    }
    incr unit_endpoints($unit)
}
set report [open $report_dir/place_units.txt w]
puts $report [format "%-24s %10s %10s" unit endpoints "WNS ps"]
foreach unit [lsort [array names unit_slack]] {
    puts $report [format "%-24s %10d %10.1f" $unit $unit_endpoints($unit) $unit_slack($unit)]
}
close $report

source scripts/report_regions.tcl

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
