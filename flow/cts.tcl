# ==============================================================================
# cts.tcl  Clock tree and timing repair at SS and FF
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

# ------------------------------------------------------------------------------
# Clock tree settings
# ------------------------------------------------------------------------------

# Gate cells. The RTL instantiates ICGx1, which cannot drive more than one
# buffer beside it. ICGx5 has the same clock pin and the same power while it
# is stopped, with five times the drive, and ICGx8DC drives about as much as
# a BUFx12.
set unit_gate_master    ICGx8DC_ASAP7_75t_L
set leaf_gate_masters   {ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# Slew in ps at SS that each driver of a gate trunk gives its sinks on
# placement estimates: a constant, a part for each fF of load and a part for
# each um2 of the farthest sink's distance from the driver. The parts were
# fitted on the nets of release 2.0's first tree builds, with 25 ps at the
# driver's input, to a standard deviation of 1.5 ps (ICGx8DC 3 ps). A trunk
# is built to 35 ps, under the 38 ps build target.
set trunk_drivers {
    BUFx12_ASAP7_75t_L   {10.3  1.18  0.0031}
    BUFx24_ASAP7_75t_L   { 9.0  0.87  0.0031}
    ICGx5_ASAP7_75t_L    { 8.5  2.84  0.0031}
    ICGx8DC_ASAP7_75t_L  { 8.8  1.13  0.0078}
}
set trunk_slew          35.0

# Clock wire capacitance of the M5 estimate in fF/um
set clock_wire_cap      0.172

# Clearance of a macro clock buffer from the SRAM's edge in um
set sram_clearance 1.5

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

# The functional SDC holds scan_en by case analysis, so the resizer would
# leave it alone. The case is lifted for this repair only.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

proc gate_output {inst} {
    return [[$inst findITerm GCLK] getNet]
}

proc gate_sinks {inst} {
    set net [gate_output $inst]
    if {$net eq "NULL"} {
        return {}
    }
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc drives_gates {inst} {
    foreach iterm [gate_sinks $inst] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc drives_macro {inst} {
    foreach iterm [gate_sinks $inst] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# A unit gate drives other gates, and a macro gate drives one SRAM clock pin
set macro_gates {}
set leaf_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[drives_macro $inst]} {
        lappend macro_gates $inst
    } elseif {[drives_gates $inst]} {
        lappend unit_gates $inst
    } else {
        lappend leaf_gates $inst
    }
}

foreach inst $unit_gates {
    $inst swapMaster [[ord::get_db] findMaster $unit_gate_master]
}
foreach inst $leaf_gates {
    $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_gate_masters 0]]
}

# Each macro gate drives its SRAM clock pin through one BUFx24 just outside
# the SRAM's edge at the pin, and stands beside that buffer. The ICGx8DC
# gives a 25 fF pin 40.9 ps at SS by the Liberty tables, over the build
# target, and read up to 44 ps on release 2.0's third tree build once
# padding had slowed its input.
set clearance [expr {round($sram_clearance * $dbu)}]
set sram_master [[ord::get_db] findMaster $strong_clock_buffer]
set sram_buffers 0
foreach inst $macro_gates {
    set pin [lindex [gate_sinks $inst] 0]
    set box [[$pin getInst] getBBox]
    set master [$inst getMaster]
    lassign [pin_xy $pin] pin_x pin_y
    set west [expr {$pin_x - [$box xMin] <= [$box xMax] - $pin_x}]
    if {$west} {
        set buffer_x [expr {[$box xMin] - $clearance - [$sram_master getWidth]}]
        set gate_x [expr {$buffer_x - [$master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $clearance}]
        set gate_x [expr {$buffer_x + [$sram_master getWidth]}]
    }
    set name sram_clock_buffer_$sram_buffers
    set buffer [odb::dbInst_create $block $sram_master $name]
    set net [odb::dbNet_create $block sram_clock_$sram_buffers]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect [gate_output $inst]
    $buffer setLocation $buffer_x [expr {$pin_y - [$sram_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $inst setLocation $gate_x [expr {$pin_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [gate_output $inst] setSigType CLOCK
    incr sram_buffers
}

# ------------------------------------------------------------------------------
# Gate trunks
# ------------------------------------------------------------------------------

# Every gate's output net gets a shallow trunk of its own, in place of the
# tree builder's H-tree of BUFx12, which put a root buffer behind each gate
# and a slew repeater on most long branches (release 1.1: 13 buffered stages
# from the port to a register behind two gates). The sinks are clustered
# from the registers up, each group as large as a BUFx24 serves and driven by
# a BUFx12 where that serves it, until the gate itself serves what is left.
# BUFx24 above the register leaves alone took two more levels in a trial on
# release 2.0's placement, because its pin is twice as heavy. An item joins
# a level only once the level is higher than its own depth in cells, so that
# the deep branches (a leaf gate with hundreds of registers) hang near the
# gate and the shallow ones further down. A leaf gate becomes an ICGx8DC
# where ICGx5 would need one more level.
proc pin_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_caps($key)]} {
        set ::pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $::pin_caps($key)
}

proc items_span {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc items_centre {items} {
    set count [llength $items]
    return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}] \
                 [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]]
}

# The wire is the half-perimeter with the driver at the centre, times a factor
# for the sink count. On the nets of up to 14 sinks that release 1.1's tree
# scripts built on this placement, it came within 5% of the placement
# estimate in the median.
proc items_load {items} {
    set count [llength $items]
    set pins [tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 4}]]
    set span [items_span [concat $items [list [items_centre $items]]]]
    set length [expr {double($span) / $::dbu * max(1.0, 0.5 + 0.3 * sqrt($count))}]
    return [expr {$pins + $length * $::clock_wire_cap}]
}

proc serves {master items} {
    lassign [dict get $::trunk_drivers $master] base per_load per_distance
    lassign [items_centre $items] x y
    set far [tcl::mathfunc::max {*}[lmap item $items {
        expr {double(abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)) / $::dbu}
    }]]
    set slew [expr {$base + $per_load * [items_load $items] + $per_distance * $far * $far}]
    return [expr {$slew <= $::trunk_slew}]
}

proc split_load {master items} {
    if {[llength $items] == 1 || [serves $master $items]} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_load $master [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_load $master [lrange $sorted $half end]]]
}

# A point inside an SRAM or a blockage, or within the clearance of its edge,
# is moved out across the nearest side, because the legalizer may find no
# free site within its reach of the SRAM's middle
set keep_clear {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keep_clear [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend keep_clear [$blockage getBBox]
}

proc clear_point {x y} {
    set margin [expr {round($::sram_clearance * $::dbu)}]
    foreach box $::keep_clear {
        set left   [expr {[$box xMin] - $margin}]
        set bottom [expr {[$box yMin] - $margin}]
        set right  [expr {[$box xMax] + $margin}]
        set top    [expr {[$box yMax] + $margin}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set exits [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
    }
    return [list $x $y]
}

proc connect_items {net items} {
    foreach item $items {
        set iterm [lindex $item 2]
        if {[$iterm getNet] eq $net} continue
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc trunk_buffer {master items {centre {}}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set name gate_trunk_[incr ::gate_trunk_buffers]
    set buffer [odb::dbInst_create $block $cell ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    connect_items $net $items
    if {![llength $centre]} {
        set centre [items_centre $items]
    }
    lassign [clear_point {*}$centre] x y
    $buffer setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    set depth [expr {1 + [tcl::mathfunc::max {*}[lmap item $items {lindex $item 3}]]}]
    return [list $x $y $input $depth [pin_cap $input]]
}

proc max_depth {items} {
    return [tcl::mathfunc::max {*}[lmap item $items {lindex $item 3}]]
}

# The gate takes its deepest items, as many as it serves, and a strong buffer
# beside it the rest, whose long wires the slew repair splits. A buffer on the
# gate's output would delay the deep items too (release 2.0's first tree: the
# array gate drove its sequencer and its rotation cells, 152 um apart, at
# 69 ps).
proc split_deepest {master items} {
    set near {}
    set rest {}
    foreach item [lsort -integer -decreasing -index 3 $items] {
        if {[serves $master [concat $near [list $item]]]} {
            lappend near $item
        } else {
            lappend rest $item
        }
    }
    return [list $near $rest]
}

proc finish_trunk {net near rest master} {
    if {[llength $rest]} {
        lappend near [trunk_buffer $::strong_clock_buffer $rest [items_centre $near]]
    }
    connect_items $net $near
    return [list [max_depth $near] $master]
}

# Returns the depth below the net and the first of the drivers that serves it.
# The trunk ends early where the items that the gate cannot take are two cells
# shallower than those it takes, and where what is left lies too far apart to
# merge.
proc build_trunk {net items drivers} {
    set strongest [lindex $drivers end]
    set height 1
    while {$height <= 16} {
        foreach master $drivers {
            if {[serves $master $items]} {
                return [finish_trunk $net $items {} $master]
            }
        }
        lassign [split_deepest $strongest $items] near rest
        if {[max_depth $rest] + 2 <= [max_depth $near]} {
            return [finish_trunk $net $near $rest $strongest]
        }
        set eligible {}
        set next {}
        foreach item $items {
            if {[lindex $item 3] < $height} {
                lappend eligible $item
            } else {
                lappend next $item
            }
        }
        set built 0
        if {[llength $eligible]} {
            foreach group [split_load $::strong_clock_buffer $eligible] {
                if {[llength $group] == 1 && $height > 1} {
                    lappend next [lindex $group 0]
                    continue
                }
                set master [expr {[serves $::clock_buffer $group] ? $::clock_buffer : $::strong_clock_buffer}]
                lappend next [trunk_buffer $master $group]
                incr built
            }
        }
        set items $next
        if {!$built && [llength $eligible] == [llength $items]} break
        incr height
    }
    lassign [split_deepest $strongest $items] near rest
    return [finish_trunk $net $near $rest $strongest]
}

# A gate counts its own trunk's depth and one more. A macro gate counts as
# deep as the deepest sink beside it, so that the trunk never leaves it to a
# later branch than its registers, because padding can only add delay.
# Counted by its own depth, release 2.0's first tree clocked a factor bank
# 40 ps after its registers' target.
proc sink_items {net} {
    set items {}
    set macro_items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set depth 0
        if {[info exists ::gate_depth([$inst getName])]} {
            set depth $::gate_depth([$inst getName])
        }
        set item [concat [pin_xy $iterm] [list $iterm $depth [pin_cap $iterm]]]
        if {$inst in $::macro_gates} {
            lappend macro_items $item
        } else {
            lappend items $item
        }
    }
    set deepest [tcl::mathfunc::max 1 {*}[lmap item $items {lindex $item 3}]]
    foreach item $macro_items {
        lappend items [lreplace $item 3 3 $deepest]
    }
    return $items
}

# Each gate is moved to the centre of what it drives, from where its reach was
# counted. Placement leaves many gates near their enable logic, up to 73 um
# from their registers, and setup repair after the tree buffers the longer
# enable path instead.
proc move_gate {inst} {
    set sinks [gate_sinks $inst]
    set xs [lmap iterm $sinks {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [pin_xy $iterm] 1}]
    set master [$inst getMaster]
    lassign [clear_point [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                         [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] x y
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    $inst setLocation $x $y
}

# Only a leaf gate behind a unit gate may become an ICGx8DC, because the
# branches of two gates set the tree's latency. A shallower branch is padded
# anyway, and the larger gate's clock pin would draw power in every cycle.
proc driven_by_unit {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [$driver getInst] in $::unit_gates}]
}

foreach inst $macro_gates {
    set gate_depth([$inst getName]) 2
}

# Leaf gates first, then each unit gate once the gates that it drives have
# their trunks
set gate_trunk_buffers 0
set strong_gates 0
set pending [concat $leaf_gates $unit_gates]
while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
        set ready 1
        foreach iterm [gate_sinks $inst] {
            set sink [$iterm getInst]
            if {[string match ICG* [[$sink getMaster] getName]] && ![info exists gate_depth([$sink getName])]} {
                set ready 0
            }
        }
        if {!$ready} {
            lappend waiting $inst
            continue
        }
        set net [gate_output $inst]
        set items [expr {$net eq "NULL" ? {} : [sink_items $net]}]
        set drivers [lrange $leaf_gate_masters 0 0]
        if {$inst in $unit_gates} {
            set drivers [list $unit_gate_master]
        } elseif {[driven_by_unit $inst]} {
            set drivers $leaf_gate_masters
        }
        set depth 0
        if {[llength $items]} {
            $net setSigType CLOCK
            lassign [build_trunk $net $items $drivers] depth master
            if {$master ne [[$inst getMaster] getName]} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr strong_gates
            }
            move_gate $inst
        }
        set gate_depth([$inst getName]) [expr {$depth + 1}]
    }
    if {[llength $waiting] == [llength $pending]} {
        error "clock gates drive each other in a loop: [lmap inst $waiting {$inst getName}]"
    }
    set pending $waiting
}
set deepest [lindex [lsort -integer -decreasing [lmap inst $unit_gates {set gate_depth([$inst getName])}]] 0]
puts "gate trunks: $gate_trunk_buffers buffers, [llength $unit_gates] unit, [llength $leaf_gates] leaf and\
      [llength $macro_gates] macro gates, $strong_gates leaf gates strengthened,\
      deepest unit gate $deepest cells"

# ------------------------------------------------------------------------------
# Port trunks
# ------------------------------------------------------------------------------

# The port nets get shallow clustered trunks of their own. Leaf gates and
# registers are clustered apart, so that the padding after the tree can
# delay one kind alone. The unit gates lead the deepest branches, so they
# hang on the port's own net and the trunk levels pass them by.
set unit_names [lmap inst $unit_gates {$inst getName}]
proc sink_kind {iterm} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [expr {[$inst getName] in $::unit_names ? "unit" : "gate"}]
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

puts "port trunks: $trunk_buffers buffers"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Root buffers at the clock ports
# ------------------------------------------------------------------------------

# The port net runs from the pin to the trunk's top buffers and the unit gates
# across the die, so the port's driving cell would see that whole wire. A
# strong buffer just inside each clock pin takes the wire instead.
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
# Checkpoint
# ------------------------------------------------------------------------------

# Timing repair runs in a session of its own on this checkpoint. In one
# session, the estimate after the edits above stopped with EST-0104.
puts "clock tree built in [expr {[clock seconds] - $start}] s"
write_db $build_dir/cts_built.odb
