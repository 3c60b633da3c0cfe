# ==============================================================================
# route.tcl  Global and detailed routing
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

read_db $build_dir/cts.odb
read_corners
read_repair_corners
set_backend_parasitics
set ::clock_tree_built 1
read_constraints constraints/pimc_func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set start [clock seconds]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion any overflow left after the congestion passes
# stops the stage, and the congestion report is kept for the diagnosis.
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt -verbose
set global_time [expr {[clock seconds] - $start}]

# The SDC is read again on the routed estimates, so that its port reference
# register is the one nearest the mean arrival with wires. Read on the
# database alone, it took a register 24 ps away at FF (run 16).
estimate_parasitics -global_routing
read_constraints constraints/pimc_func.sdc
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 5 > $report_dir/groute_setup_before_repair.txt
set before_repair [list \
    "setup WNS before repair" [format %.1f [worst_slack -max -corner ss]] \
    "hold WNS before repair"  [format %.1f [worst_slack -min -corner ff]]]
puts "global route: $before_repair"

# ------------------------------------------------------------------------------
# Repair on global route parasitics
# ------------------------------------------------------------------------------

if {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    set_dont_use {*_ASAP7_75t_SL}
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_delay_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion_incremental.rpt
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rule, so the repair finds
# nothing to do, and finishing checks the routed wires again.
repair_antennas -iterations 3
check_placement -verbose

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $report_dir/groute_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/groute_hold.txt
write_summary groute $start [concat $before_repair [list "global route" "$global_time s"]]
write_db $build_dir/groute.odb

# A design this far off timing needs a new placement or tree, not routing.
if {[worst_slack -max -corner ss] < $groute_setup_floor} {
    error "setup WNS [worst_slack -max -corner ss] ps at global route is below $groute_setup_floor ps"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Each marker of the router's report starts with its violation type and
# names its nets on the next line.
proc router_markers {report} {
    set count 0
    set nets {}
    if {![file exists $report]} {
        return [list 0 {}]
    }
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $stream
    return [list $count $nets]
}

set drc_report $report_dir/route_drc.rpt
file delete -force $drc_report
set_thread_count $route_threads
detailed_route -output_drc $drc_report -verbose 1
lassign [router_markers $drc_report] violations marked_nets

# The router can leave a marker at a macro pin after its last iteration. The
# marked nets lose their wires and are routed again once, around the rest,
# with few iterations, because a marker between fixed shapes never clears.
if {$violations > 0 && [llength $marked_nets]} {
    puts "rerouting [llength $marked_nets] nets: $marked_nets"
    foreach name $marked_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    file rename -force $drc_report $report_dir/route_drc_first.rpt
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $reroute_iterations
    lassign [router_markers $drc_report] violations marked_nets
}
set_thread_count 4

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_summary route $start [list "router violations" $violations "global route" "$global_time s"]

# A database with markers is kept under its own name, so that make does not
# take it for a finished stage.
if {$violations > 0} {
    write_db $build_dir/route_violations.odb
    error "detailed route left $violations violations, see $report_dir/route_drc.rpt"
}
write_db $build_dir/route.odb
