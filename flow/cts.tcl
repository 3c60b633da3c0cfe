# ==============================================================================
# cts.tcl  Clock tree and timing repair at SS and FF
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

read_db $build_dir/place.odb
read_corners
set_backend_parasitics
read_constraints constraints/pimc_func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set start [clock seconds]

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Both modes hold scan_en by case analysis, so placement left its 10,000
# loads on one buffer. The case is lifted for this repair only.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ------------------------------------------------------------------------------
# Clock gates with their loads
# ------------------------------------------------------------------------------

# Placement leaves many clock gates near their enable logic, up to 73 um
# from the registers that they clock (the filter's output stage), and the
# weak gate then drives the long wire. Each gate further than the leaf reach
# from the centre of its loads is moved there, leaf gates first, so that a
# unit-level gate follows the leaf gates that it drives. The enable path
# grows instead, and setup repair after the tree buffers it.
proc gate_loads_centre {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc drives_gates {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set gate_reach [expr {$clock_leaf_reach * [$block getDbUnitsPerMicron]}]
set leaf_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[drives_gates $inst]} {
        lappend unit_gates $inst
    } else {
        lappend leaf_gates $inst
    }
}
set moved_gates 0
foreach inst [concat $leaf_gates $unit_gates] {
    set centre [gate_loads_centre $inst]
    if {![llength $centre]} continue
    set master [$inst getMaster]
    set x [expr {[lindex $centre 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $centre 1] - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) <= $gate_reach} continue
    $inst setLocation $x $y
    incr moved_gates
}
detailed_placement
puts "clock gates moved to their loads: $moved_gates of [expr {[llength $leaf_gates] + [llength $unit_gates]}]"

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts macro clock pins on a macro tree of their own, which
# clocks the SRAMs well ahead of their registers. The pins are taken off
# before the tree and driven from the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_pins] / 2}]"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# The tree is built without the default rule on its root nets, so that timing
# repair after it cannot stop on their wires (ODB-0445). Dummy loads are left
# out, because the builder finds no physical master for them (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
set tree_time [expr {[clock seconds] - $start}]

# ------------------------------------------------------------------------------
# Root buffers at the clock ports
# ------------------------------------------------------------------------------

# The tree builder puts its root buffer at the centre of the sinks, 65 um from
# the clk pin, and a latency buffer on the same port net, so the port's
# driving cell would see that whole wire. A strong buffer just inside each
# clock pin takes the wire instead.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {clk reg_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    insert_buffer -net $port -buffer_cell $strong_clock_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${port}_root_buffer -net_name ${port}_root
    set loads [[$block findNet $port] getITerms]
    if {[llength $loads] != 1} {
        error "port $port drives [llength $loads] pins after its root buffer"
    }
    set root_output [[[lindex $loads 0] getInst] findITerm Y]
    [$root_output getNet] setSigType CLOCK
}

# ------------------------------------------------------------------------------
# SRAM clock pins onto register leaves
# ------------------------------------------------------------------------------

proc register_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
            set leaves [list $net]
            break
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::clock_buffer} continue
        if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[register_leaves [$output getNet]]
            }
        }
    }
    return $leaves
}

proc buffered_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::clock_buffer} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet] {*}[buffered_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_xy $iterm]
        }
    }
    return {0 0}
}

proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return $net
}

# Each macro gets its own buffer beside its clock pins, fed from the net that
# feeds the nearest register leaf buffer, so that it sits at the depth of the
# registers of its gate. Leaves of the tree that drives clock gates are
# earlier and are left out. A gate that drives only gates and macros gives
# its nearest buffered net instead, because a clock gate output is too weak
# for the macro wires.
foreach {iterm root} $sram_pins {
    set inst [$iterm getInst]
    lassign [pin_xy $iterm] pin_x pin_y
    if {![info exists sram_root([$inst getName])]} {
        set root_net [$block findNet $root]
        set leaves [register_leaves $root_net]
        set parent 1
        if {![llength $leaves]} {
            set leaves [buffered_nets $root_net]
            set parent 0
        }
        set feed $root
        set best_distance inf
        foreach leaf $leaves {
            lassign [net_driver_xy $leaf] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set feed [$leaf getName]
                if {$parent && $leaf ne $root_net} {
                    set feed [[driver_input_net $leaf] getName]
                }
            }
        }
        set sram_root([$inst getName]) $feed
        set sram_xy([$inst getName]) [list $pin_x $pin_y]
    }
    lappend sram_loads([$inst getName]) $iterm
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach name [lsort [array names sram_loads]] {
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $sram_root($name)]
    [$buffer findITerm Y] connect $net
    foreach iterm $sram_loads($name) {
        $iterm connect $net
    }
    lassign $sram_xy($name) pin_x pin_y
    $buffer setLocation [expr {$pin_x - 3 * [$block getDbUnitsPerMicron]}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%-52s %-40s" $name $sram_root($name)]
    incr index
}

global_connect

# ------------------------------------------------------------------------------
# Leaf buffers with their loads
# ------------------------------------------------------------------------------

# The tree builder can leave a leaf buffer far from its registers (the
# sequencer's block time count sat 35 um west and 45 um south of its
# buffer), and that leaf wire then sets the clock slew at the registers.
# Such a buffer is moved to the centre of its sinks, so that the long wire
# moves up to the buffer's own input, which a stronger buffer drives.
set leaf_reach [expr {$clock_leaf_reach * $dbu}]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
        lappend sinks [pin_xy $iterm]
    }
    if {!$leaf || ![llength $sinks]} continue
    set sum_x 0
    set sum_y 0
    foreach xy $sinks {
        incr sum_x [lindex $xy 0]
        incr sum_y [lindex $xy 1]
    }
    set master [$inst getMaster]
    set x [expr {$sum_x / [llength $sinks] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $sinks] - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) <= $leaf_reach} continue
    $inst setLocation $x $y
    incr moved
}
puts "leaf buffers moved to their sinks: $moved"

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

# The port budgets count from the mean register arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_constraints constraints/pimc_func.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Unit clock roots
# ------------------------------------------------------------------------------

# The tree builder takes the cascaded gates of the rotation array, the product
# array and the filter for deeper than they are and pads every other branch
# to match, which leaves those units up to 60 ps early at FF. Each unit's gated
# root gets buffers until its median register arrival meets the rest.
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

foreach pin [all_registers -clock clk -clock_pins] {
    set unit [lindex [split [get_full_name $pin] .] 0]
    lappend unit_arrivals($unit) [get_property $pin arrival_min_rise]
}
set others {}
foreach unit [array names unit_arrivals] {
    if {$unit ni [dict values $clock_trim_roots]} {
        lappend others {*}$unit_arrivals($unit)
    }
}
set target [median $others]

set trim_report [open $report_dir/cts_trim.txt w]
puts $trim_report [format "%-28s %10s %10s %8s" root "median ps" "target ps" buffers]
dict for {root unit} $clock_trim_roots {
    set arrival [median $unit_arrivals($unit)]
    set count [expr {max(0, round(($target - $arrival) / $clock_buffer_delay_ff))}]
    set driver [[$block findNet $root] getFirstOutput]
    set box [[$driver getInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
        set name [string map {. _} $root]_trim_$index
        insert_buffer -net $root -buffer_cell $clock_buffer -location $location \
            -buffer_name ${name}_buffer -net_name $name
    }
    puts $trim_report [format "%-28s %10.1f %10.1f %8d" $root $arrival $target $count]
}
close $trim_report

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# Clock gates drive long wires to their leaf buffers and to further gates,
# and a few leaves have wide spreads. Where a clock net's sinks exceed the
# slew limit at SS, a tree buffer is upsized and a gate output gets a strong
# buffer of its own.
estimate_parasitics -placement
set strong_master [[ord::get_db] findMaster $strong_clock_buffer]
set upsized 0
set buffered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst <= $clock_slew_limit_ss} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_buffer} {
        $inst swapMaster $strong_master
        incr upsized
    } elseif {[string match ICG* $master]} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set buffer [odb::dbInst_create $block $strong_master clock_slew_buffer_$buffered]
        set output [odb::dbNet_create $block clock_slew_$buffered]
        $output setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
        $buffer setPlacementStatus PLACED
        incr buffered
    }
}
puts "clock slew: $upsized buffers upsized, $buffered gate outputs buffered"

global_connect
detailed_placement
write_db $build_dir/cts_tree.odb
estimate_parasitics -placement

foreach corner {ss ff} {
    report_clock_skew -corner $corner > $report_dir/cts_skew_$corner.txt
}
report_checks -path_delay max -corner ss -group_path_count 5 > $report_dir/cts_setup_before_repair.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/cts_hold_before_repair.txt
set before_repair [list \
    "setup WNS before repair" [format %.1f [worst_slack -max -corner ss]] \
    "hold WNS before repair"  [format %.1f [worst_slack -min -corner ff]]]
puts "before repair: $before_repair"

# ------------------------------------------------------------------------------
# Setup repair at SS
# ------------------------------------------------------------------------------

read_repair_corners
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Hold repair at FF
# ------------------------------------------------------------------------------

# Delay is wanted here, so hold buffers stay LVT. The scan inputs keep their
# hold check in the functional mode, and the shift mode cannot be used for
# it, because OpenSTA passes no clock edge through a gate whose SE is held
# at 1. The shift paths are therefore repaired here with the same tree.
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
foreach corner {ss ff} {
    report_clock_skew -corner $corner >> $report_dir/cts_skew_$corner.txt
}

write_summary cts $start [concat $before_repair [list "clock tree" "$tree_time s"]]

write_db $build_dir/cts.odb
