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
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# The scan enable reaches every scan flop and clock gate. Left to the
# resizer, its leaf nets had up to 70 loads over 22 x 15 um, which the
# placement estimate read at 120 ps and the extraction at 323 ps at FF,
# because such a net is mostly wire resistance and the FF pins are the
# heaviest. The resizer judges slew at one corner only, so it never saw
# them. The tree is therefore built here from compact clusters, and the
# resizer only buffers the net from the port to the cluster buffers.
proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}

set scan_port_net [$block findNet scan_en]
if {[llength [$scan_port_net getITerms]] != 1} {
    error "scan_en drives [llength [$scan_port_net getITerms]] pins, expected its port buffer alone"
}
set scan_port_buffer [[lindex [$scan_port_net getITerms] 0] getInst]
set scan_root [[$scan_port_buffer findITerm Y] getNet]

set scan_sinks {}
set old_buffers {}
set pending [list $scan_root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend scan_sinks [concat [pin_xy $iterm] [list $iterm]]
        }
    }
}
foreach inst $old_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
foreach item $scan_sinks {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $scan_root
}

set scan_levels {}
set items $scan_sinks
set level 0
foreach {master count span} $scan_enable_levels {
    set buffer_master [[ord::get_db] findMaster $master]
    set span_dbu [expr {$span * $dbu}]
    set next {}
    set index 0
    foreach group [split_groups $items $count $span_dbu] {
        set name scan_enable_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $scan_root
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    lappend scan_levels "$master [llength $next]"
    set items $next
    incr level
}
puts "scan enable: [llength $scan_sinks] pins, [llength $old_buffers] buffers removed, levels: [join $scan_levels {, }]"
global_connect
detailed_placement

# Both modes hold scan_en by case analysis, so the resizer would leave it
# alone. The case is lifted for this repair only.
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
# Port trunks
# ------------------------------------------------------------------------------

# The tree builder gives the port net an H-tree of its own and pads its
# shallow branches to the deepest one (run 18: about 17 buffers from the port
# to a rotation cell register, 20 delay buffers in a row to the reset
# synchronizers, 650 ps at SS). The port nets are built here instead, as
# shallow clustered trees, and the tree builder gets the gates' nets alone,
# without balancing against their insertion delay. Leaf gates and registers
# are clustered apart, so that the padding after the tree can delay one
# kind alone. The unit gates lead the deepest branches, so they hang on the
# port's own net and the trunk levels pass them by.
proc sink_kind {iterm} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [expr {[drives_gates $inst] ? "unit" : "gate"}]
    }
    return register
}

proc create_clock_buffer {master name input xy} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    lassign $xy x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

set trunk_buffers 0
set trunk_nets [list [$block findNet clk] [$block findNet reg_clk]]
foreach root $trunk_nets {
    set items {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend items [concat [pin_xy $iterm] [list $iterm [sink_kind $iterm]]]
        $iterm disconnect
    }
    set feed $root

    set level 0
    foreach {master count span} $clock_trunk_levels {
        set buffer_master [[ord::get_db] findMaster $master]
        set next {}
        set kinds [expr {$level ? {any} : {gate register}}]
        foreach item $items {
            if {[lindex $item 3] eq "unit"} {
                lappend next $item
            }
        }
        foreach kind $kinds {
            set members [lmap item $items {expr {($kind eq "any" && [lindex $item 3] ne "unit") || [lindex $item 3] eq $kind ? $item : [continue]}}]
            if {![llength $members]} continue
            set groups [split_groups $members $count [expr {$span * $dbu}]]
            if {[llength $groups] == 1} {
                lappend next {*}$members
                continue
            }
            foreach group $groups {
                set sum_x 0
                set sum_y 0
                foreach item $group {
                    incr sum_x [lindex $item 0]
                    incr sum_y [lindex $item 1]
                }
                set xy [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
                lassign [create_clock_buffer $buffer_master clock_trunk_[incr trunk_buffers] $feed $xy] buffer net
                foreach item $group {
                    set iterm [lindex $item 2]
                    if {[$iterm getNet] ne "NULL"} {
                        $iterm disconnect
                    }
                    $iterm connect $net
                }
                lappend next [concat $xy [list [$buffer findITerm A] any]]
            }
        }
        set items $next
        incr level
    }
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $feed
    }
}

# Every gate's output net gets its tree from the tree builder
set leaf_nets {}
foreach inst [concat $unit_gates $leaf_gates] {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        lappend leaf_nets [$net getName]
    }
}

# The tree builder stops splitting a net at 15 sinks a region, so the array
# gate's 58 leaf gates and 58 registers took four levels. The registers of a
# unit gate that also clocks leaf gates move to a net of their own behind one
# buffer at their centre, which leaves the leaf gates two levels. Those
# registers are early then, and the padding below delays them.
set register_splits 0
foreach inst $unit_gates {
    set net [[$inst findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [sink_kind $iterm] eq "register"} {
            lappend registers $iterm
        }
    }
    if {[llength $registers] < 2} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
        lassign [pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set xy [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
    lassign [create_clock_buffer [[ord::get_db] findMaster $clock_buffer] \
                 clock_registers_[incr register_splits] $net $xy] buffer register_net
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $register_net
    }
    lappend leaf_nets [$register_net getName]
}
puts "port trunks: $trunk_buffers buffers, $register_splits unit register nets, [llength $leaf_nets] nets for the tree builder"
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# The tree is built without the default rule on its root nets, so that timing
# repair after it cannot stop on their wires (ODB-0445). Dummy loads are left
# out, because the builder finds no physical master for them (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -clk_nets [join $leaf_nets " "] \
    -sink_clustering_enable -apply_ndr none -dont_use_dummy_load -no_insertion_delay

# ------------------------------------------------------------------------------
# Root buffers at the clock ports
# ------------------------------------------------------------------------------

# The tree builder puts its root buffer at the centre of the sinks, 65 um from
# the clk pin, and a latency buffer on the same port net, so the port's
# driving cell would see that whole wire. A strong buffer just inside each
# clock pin takes the wire instead.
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
        if {![string match BUFx* [[$inst getMaster] getName]]} continue
        if {![string match clkbuf* [$inst getName]] && ![string match clock_trunk_* [$inst getName]] &&
            ![string match clock_registers_* [$inst getName]]} continue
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
        if {![string match BUFx* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet] {*}[buffered_nets [$output getNet]]
            }
        }
    }
    return $nets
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
# Outlying sinks
# ------------------------------------------------------------------------------

# A sparse tree, such as the rotation array's few ungated registers, has
# large leaf regions, and a register placed far from its unit joins the
# nearest leaf anyway (run 11: the sequencer's block_time[0] 60 um from the
# other four sinks of its leaf, 69.9 ps of slew at TT). A sink further than
# the leaf reach from the median of its leaf is moved to a buffer of its own
# beside it, fed from the leaf buffer's input so that it sits at the same
# depth.
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set leaf_reach [expr {$clock_leaf_reach * $dbu}]
set clock_master [[ord::get_db] findMaster $clock_buffer]
set outlier_groups 0
set outlier_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUFx* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
            set leaf 0
            break
        }
        lappend sinks [concat [pin_xy $iterm] [list $iterm]]
    }
    if {!$leaf || [llength $sinks] < 2} continue
    set centre_x [median [lmap item $sinks {lindex $item 0}]]
    set centre_y [median [lmap item $sinks {lindex $item 1}]]
    set far {}
    foreach item $sinks {
        lassign $item x y
        if {abs($x - $centre_x) + abs($y - $centre_y) > $leaf_reach} {
            lappend far $item
        }
    }
    if {![llength $far]} continue

    set feed $net
    set driver_inst [$driver getInst]
    if {[string match BUFx* [[$driver_inst getMaster] getName]]} {
        set feed [[$driver_inst findITerm A] getNet]
    }
    while {[llength $far]} {
        lassign [lindex $far 0] seed_x seed_y
        set group {}
        set rest {}
        foreach item $far {
            lassign $item x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_reach} {
                lappend group $item
            } else {
                lappend rest $item
            }
        }
        set far $rest
        set name clock_outlier_$outlier_groups
        set buffer [odb::dbInst_create $block $clock_master ${name}_buffer]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        set sum_x 0
        set sum_y 0
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $output
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        set x [expr {$sum_x / [llength $group] - [$clock_master getWidth] / 2}]
        set y [expr {$sum_y / [llength $group] - [$clock_master getHeight] / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr outlier_groups
        incr outlier_sinks [llength $group]
    }
}
puts "outlying clock sinks: $outlier_sinks on $outlier_groups buffers of their own"


# ------------------------------------------------------------------------------
# Leaf buffers with their loads
# ------------------------------------------------------------------------------

# The tree builder can leave a leaf buffer far from its registers (the
# sequencer's block time count sat 35 um west and 45 um south of its
# buffer), and that leaf wire then sets the clock slew at the registers.
# Such a buffer is moved to the centre of its sinks, so that the long wire
# moves up to the buffer's own input, which a stronger buffer drives.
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
# Checkpoint
# ------------------------------------------------------------------------------

# Timing repair runs in a session of its own on this checkpoint. In one
# session, the estimate after the edits above stopped with EST-0104.
puts "clock tree built in [expr {[clock seconds] - $start}] s"
write_db $build_dir/cts_built.odb
