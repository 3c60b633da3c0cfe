# ==============================================================================
# backend.tcl  Shared settings of the clock tree and routing stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF. Both corners share one session,
# which is safe here because the design has no generated clock.
proc read_corners {} {
    define_corners ss ff
    source $::platform/liberty_suppressions.tcl
    foreach lib $::libs_ss {
        read_liberty -corner ss $lib
    }
    foreach lib $::libs_ff {
        read_liberty -corner ff $lib
    }
}

# SLVT is read only ahead of timing repair, so the tree and every earlier
# buffer stay LVT. Later stages read it from the start, because repair may
# have placed SLVT cells.
proc read_repair_corners {} {
    foreach lib $::libs_ss_repair {
        read_liberty -corner ss $lib
    }
    foreach lib $::libs_ff_repair {
        read_liberty -corner ff $lib
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform estimates clock wires at the M2 value (51 ohm/um). The tree is
# routed on M4 to M7, so M5 (19 ohm/um) is the closer estimate.
proc set_backend_parasitics {} {
    set_parasitics
    set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffer        BUFx12_ASAP7_75t_L
set clock_buffer_delay_ff 14.0
set clock_buffer_delay_ss 24.0
set strong_clock_buffer BUFx24_ASAP7_75t_L

# The tree is built to 38 ps at SS on placement parasitics. Run 11, built to
# 45 ps so, read up to 59.6 ps at TT after extraction on clock gate inputs,
# so the estimate is about a third optimistic, and 38 ps leaves margin under
# the 60 ps limit at TT after routing.
set clock_slew_limit_ss 38.0

# A leaf buffer further than this from the centre of its sinks is moved there,
# and a sink further than this from the median of its leaf gets a buffer
set clock_leaf_reach    20.0

# Largest distance of a port register's clock arrival from the mean of all
# port registers at SS on placement parasitics (sign-off limit 62.5 ps)
set port_register_target 30.0

# Targets of the routed tree, judged by scripts/clock_report.tcl in both
# modes: slew at every tree pin, skew and largest latency of each clock, by
# corner, and the window of the port registers around their mean at every
# corner. The specification derives them.
set clock_targets {
    ss {slew 65.0 skew 100.0 latency 450.0}
    tt {slew 60.0 skew  76.0 latency 342.0}
}
set port_register_window 40.0

# Buffer, most sinks and largest half-perimeter in um of each level of the
# gate trunks, from the sinks up. A level whose sinks fit one group is left
# out.
set clock_trunk_levels {
    BUFx12_ASAP7_75t_L  12  40
    BUFx24_ASAP7_75t_L   8 120
}
set sram_clock_pins     {clk wclk rclk}

# Most far sinks and largest half-perimeter in um of a slew repeater's group
set clock_repeater_sinks 4
set clock_repeater_span  60.0

# Lead of the SRAM clock pins before the registers' padding target at SS
set clock_sram_lead     40.0

# Padding buffer and its delay at SS with one padding buffer as load. Most
# chains sit above the gates and toggle in every workload, and a BUFx4 draws
# about a third of a BUFx12 for the same delay.
set clock_pad_buffer    BUFx4_ASAP7_75t_L
set clock_pad_delay_ss  26.0

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Buffer, most loads and largest half-perimeter in um of each level, from the
# scan pins up. A leaf of 24 loads within 16 um is about 40 fF.
set scan_enable_levels {
    BUFx4_ASAP7_75t_L    24  16
    BUFx8_ASAP7_75t_L    12  50
    BUFx12f_ASAP7_75t_L   8 150
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Port registers of a clock: those that a path from a budgeted input port
# reaches, and those that start a path to an output port. The scan enable
# and the resets are left out, as their pins are constant or unbudgeted.
proc clock_registers {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set names [get_full_name $cell] 1
    }
    return $names
}

proc port_registers {clock} {
    set registers [clock_registers $clock]
    set cells {}
    foreach path [find_timing_paths -from [get_ports {tx* rx* scan_in*}] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend cells [get_cells -of_objects [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -to [get_ports {out* scan_out*}] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend cells [get_cells -of_objects [get_property $path startpoint]]
    }
    set found {}
    foreach cell $cells {
        if {[dict exists $registers [get_full_name $cell]]} {
            dict set found [[sta::sta_to_db_inst $cell] getName] 1
        }
    }
    return [lsort [dict keys $found]]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set setup_margin        5
set hold_margin         10
set slvt_limit_pct      28.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_threads       [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set layer_adjustments   {M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set groute_setup_floor  -50
set reroute_iterations  8

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# The filler takes the implant of its neighbours, so every flavour is given.
set filler_masters      {}
foreach flavour {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_masters    {TAPCELL* DECAP* FILLER*}

# ------------------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------------------

proc cell_census {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        if {[string match DECAP* [$master getName]]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]
}

proc write_summary {stage start extra} {
    lassign [cell_census] cells area slvt_pct
    set report [open $::report_dir/${stage}_summary.txt w]
    puts $report [format "%-24s %10.1f ps" "setup WNS (SS)" [worst_slack -max -corner ss]]
    puts $report [format "%-24s %10.1f ps" "setup TNS (SS)" [total_negative_slack -max -corner ss]]
    puts $report [format "%-24s %10.1f ps" "hold WNS (FF)" [worst_slack -min -corner ff]]
    puts $report [format "%-24s %10.1f ps" "hold WNS (SS)" [worst_slack -min -corner ss]]
    puts $report [format "%-24s %10d" "standard cells" $cells]
    puts $report [format "%-24s %10.1f um2" "standard cell area" $area]
    puts $report [format "%-24s %10.1f %%" "SLVT share" $slvt_pct]
    foreach {name value} $extra {
        puts $report [format "%-24s %10s" $name $value]
    }
    puts $report [format "%-24s %10d s" "stage" [expr {[clock seconds] - $start}]]
    close $report
    if {$slvt_pct > $::slvt_limit_pct} {
        puts "WARNING: SLVT share [format %.1f $slvt_pct] % is above $::slvt_limit_pct %"
    }
}

# ------------------------------------------------------------------------------
# Clustering
# ------------------------------------------------------------------------------

# Items are split at the median of their longer side until a group has at
# most the given count and half-perimeter.
proc split_groups {items count span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && $width + $height <= $span} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                   [split_groups [lrange $sorted $half end] $count $span]]
}
