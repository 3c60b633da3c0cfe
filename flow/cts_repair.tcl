# ==============================================================================
# cts_repair.tcl  Clock tree corrections and timing repair at SS and FF
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

# Longest wire in um between the repeaters that the slew repair puts in a
# chain. A BUFx24 drives one sink 60 um away at about 33 ps at SS on
# placement estimates.
set clock_repeater_hop  60.0

# Delay in ps at SS that the last padding buffer of a chain adds for each fF
# of its load pin above a BUFx4's own (Liberty, 20 ps input slew). A BUFx4
# into an ICGx8DC clock pin took 35 to 38 ps in release 2.0's third tree
# build against the 26 ps of a chain's inner buffers.
set clock_pad_load_delay 1.6

read_db $build_dir/cts_built.odb
read_corners
set_backend_parasitics
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

# The port budgets count from the mean register arrival, so the SDC is read
# again once the tree exists. The wires are estimated before the SDC is read
# and again after every group of edits, because reading it on stale
# estimates stopped the next estimate with EST-0104.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/pimc_func.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# Clock gates drive long wires to their leaf buffers and to further gates,
# and a few leaves have wide spreads. A gate's output net is a signal net in
# the database, so gate outputs are found by their driver. Where a clock
# net's sinks exceed the slew limit at SS, a tree buffer is upsized, a gate
# output gets a strong buffer of its own, and a strong buffer's sinks beyond
# the leaf reach get repeaters (the unit gates on the port nets and the far
# sinks of a gate trunk's side buffer). The far sinks are grouped, a chain of
# repeaters for each group, because one repeater for all of the port trunk's
# far sinks drove seven of them up to 93 um away and read 75 ps at SS after
# extraction (run 20), where the estimate had read it under 38 ps. A chain
# has as few repeaters as keep its wires within the hop. A second pass
# catches the nets that the first one made heavier.
# Splitting a strong buffer's sinks over a second one fed from its input was
# tried and overloaded the gates above it.
set strong_master [[ord::get_db] findMaster $strong_clock_buffer]
set leaf_reach [expr {$clock_leaf_reach * $dbu}]
set upsized 0
set buffered 0
set repeated 0
foreach pass {1 2} {
    estimate_parasitics -placement
    set heavy {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [string match ICG* [[[$driver getInst] getMaster] getName]]
        if {[$net getSigType] ne "CLOCK" && !$gate} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "NULL" && $pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst > $clock_slew_limit_ss} {
            lappend heavy $net
        }
    }

    # The edits follow once every slew has been read
    foreach net $heavy {
        set driver [$net getFirstOutput]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [concat [pin_xy $iterm] [list $iterm]]
            }
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $clock_buffer} {
            $inst swapMaster $strong_master
            incr upsized
            continue
        }
        set location [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
        set edits {}
        if {[string match ICG* $master]} {
            lappend edits clock_slew_$buffered [list $location] $loads
            incr buffered
        } elseif {$master eq $strong_clock_buffer} {
            lassign [pin_xy $driver] driver_x driver_y
            set far {}
            foreach item $loads {
                lassign $item x y
                if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
                    lappend far $item
                }
            }
            if {![llength $far]} continue
            foreach group [split_groups $far $clock_repeater_sinks [expr {$clock_repeater_span * $dbu}]] {
                set far_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
                set far_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
                set distance [expr {double(abs($far_x - $driver_x) + abs($far_y - $driver_y)) / $dbu}]
                set count [expr {max(1, int(ceil($distance / $clock_repeater_hop)) - 1)}]
                set places {}
                for {set step 1} {$step <= $count} {incr step} {
                    set part [expr {double($step) / ($count + 1)}]
                    lappend places [list [expr {round($driver_x + ($far_x - $driver_x) * $part)}] \
                                         [expr {round($driver_y + ($far_y - $driver_y) * $part)}]]
                }
                lappend edits clock_repeater_$repeated $places $group
                incr repeated
            }
        } else {
            continue
        }
        foreach {name places moved} $edits {
            set feed $net
            set step 0
            foreach location $places {
                set label [expr {$step ? "${name}_$step" : $name}]
                incr step
                set buffer [odb::dbInst_create $block $strong_master ${label}_buffer]
                set output [odb::dbNet_create $block $label]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $feed
                [$buffer findITerm Y] connect $output
                $buffer setLocation {*}$location
                $buffer setPlacementStatus PLACED
                set feed $output
            }
            foreach item $moved {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $feed
            }
        }
    }
}
puts "clock slew: $upsized buffers upsized, $buffered gate outputs buffered, $repeated repeater chains"

# ------------------------------------------------------------------------------
# Branch padding
# ------------------------------------------------------------------------------

# The port trunks and the gates' trees are not balanced against each other, so
# a gate near the port with a small tree clocks its registers far earlier
# than a rotation cell gate behind the array gate. A group is the registers
# of one gate, or of one leaf buffer where no gate is above them, and each
# SRAM clock pin forms a group of its own. Every group is brought
# to the latest group's median arrival at SS by buffers at the highest cell
# input whose whole branch is early, top-down, so that one chain serves every
# group below it. A branch is as late as the latest median of the part of
# each group below it, because the registers of a unit gate share their
# tree's buffers with its leaf gates. The SRAMs are brought to a lead before
# the target instead, because their inputs need about 50 ps of hold at every
# corner, and aligned with the registers they took 365 hold endpoints (trial
# on run 18's netlist). The register chains are rounded down, and a second
# pass on the padded tree adds what the first one lacked, towards the first
# pass's target.
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc clock_path_inputs {iterm} {
    set inputs [list $iterm]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        lappend inputs $input
        set net [$input getNet]
    }
    return $inputs
}

proc pin_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_caps($key)]} {
        set ::pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $::pin_caps($key)
}

proc takes_chain {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return 1
    }
    if {![string match BUF* $master]} {
        return 0
    }
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

proc iterm_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set pad_master [[ord::get_db] findMaster $clock_pad_buffer]
set pad_input_cap [get_property [lindex [get_lib_pins */$clock_pad_buffer/A] 0] capacitance]
set pad_report [open $report_dir/cts_padding.txt w]
set pad_buffers 0
foreach pass {1 2} {
    estimate_parasitics -placement
    array unset node_groups
    array unset node_iterm
    array unset node_parent
    array unset group_arrivals
    array unset group_register
    set order {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inputs [clock_path_inputs $iterm]
        set group [iterm_key [lindex $inputs 1]]
        foreach input [lrange $inputs 1 end] {
            if {[[[$iterm getInst] getMaster] isBlock]} break
            if {[string match ICG* [[[$input getInst] getMaster] getName]]} {
                set group [iterm_key $input]
                break
            }
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set arrival [expr {$arrival + $clock_sram_lead}]
        }
        lappend group_arrivals($group) $arrival
        set group_register($group) [expr {![[[$iterm getInst] getMaster] isBlock]}]
        set parent ""
        foreach input [lreverse $inputs] {
            set key [iterm_key $input]
            if {![info exists node_iterm($key)]} {
                set node_iterm($key) $input
                set node_parent($key) $parent
                lappend order $key
            }
            dict lappend node_groups($key) $group $arrival
            set parent $key
        }
    }
    foreach group [array names group_arrivals] {
        set group_median($group) [median $group_arrivals($group)]
    }
    if {$pass == 1} {
        set target [tcl::mathfunc::max {*}[lmap group [array names group_median] {
            expr {$group_register($group) ? $group_median($group) : [continue]}
        }]]
    }
    set ranked [lsort -real -decreasing -index 1 [lmap group [array names group_median] {list $group $group_median($group)}]]
    foreach entry [lrange $ranked 0 4] {
        puts $pad_report [format "pass %d latest group %-56s %7.1f ps" $pass {*}$entry]
    }

    # Nodes are visited parents first, in the order that the walks met them. A
    # chain goes only at the input of a gate or a buffer, so never at a register
    # or an SRAM pin, nor between a macro gate and its pin. Chains at a
    # register of their own ended up to 25 ps past the target in release 2.0's
    # second tree build. A node above SRAM pins alone is brought to the
    # nearest whole number of pads, which centres the pins on their lead.
    array unset assigned
    set edits {}
    foreach key $order {
        set late [tcl::mathfunc::max {*}[lmap arrivals [dict values $node_groups($key)] {median $arrivals}]]
        set above [expr {$node_parent($key) eq "" ? 0.0 : $assigned($node_parent($key))}]
        set count 0
        set last 0.0
        if {[takes_chain $node_iterm($key)]} {
            set last [expr {$clock_pad_load_delay * max(0.0, [pin_cap $node_iterm($key)] - $pad_input_cap)}]
            set pads [expr {($target - $late - $above - $last) / $clock_pad_delay_ss}]
            set registers [lmap group [dict keys $node_groups($key)] {set group_register($group)}]
            set count [expr {max(0, 1 in $registers ? int($pads) : round($pads))}]
        }
        set assigned($key) [expr {$above + ($count ? $count * $clock_pad_delay_ss + $last : 0.0)}]
        if {$count} {
            lappend edits $key $count
        }
    }

    # The edits follow once every arrival has been read
    foreach {key count} $edits {
        set iterm $node_iterm($key)
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set net [$iterm getNet]
        for {set index 0} {$index < $count} {incr index} {
            set label clock_pad_${pad_buffers}
            set buffer [odb::dbInst_create $block $pad_master ${label}_buffer]
            set output [odb::dbNet_create $block $label]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $output
            incr pad_buffers
        }
        $iterm disconnect
        $iterm connect $net
        puts $pad_report [format "pass %d %-64s %3d buffers" $pass $key $count]
    }
    puts $pad_report [format "pass %d: %d groups, target %.1f ps at SS, %d chains" $pass \
        [array size group_median] $target [expr {[llength $edits] / 2}]]
}
close $pad_report
puts "branch padding: $pad_buffers buffers"

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers, and
# sign-off allows each of them 5% of the period from it. The tree builder
# balances a gate that clocks one port register against whole subtrees
# (run 11: the out_valid gate behind five delay buffers, 67 ps after the mean
# at SS). A late port register is moved up its branch, by its own clock pin
# or, where its gate clocks port registers alone, by the gate's clock pin,
# one buffer level for each buffer delay of its excess. No move crosses a
# clock gate. An early one gets delay buffers on its clock pin. Arrivals are
# read only before the edits, and the edits are made in the database, since
# reading arrivals or inserting buffers through the resizer after the trims
# stopped with EST-0104.
estimate_parasitics -placement

proc pin_arrival {inst pin} {
    return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

set port_names [port_registers clk]
set arrivals {}
foreach name $port_names {
    lappend arrivals [pin_arrival [$block findInst $name] CLK]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set port_report [open $report_dir/cts_port_registers.txt w]
puts $port_report [format "%d port registers of clk, mean arrival %.1f ps at SS, target %.1f ps" \
    [llength $port_names] $mean $port_register_target]
puts $port_report [format "%-48s %10s %-s" register "ps" action]
set port_edits {}
foreach name $port_names arrival $arrivals {
    set excess [expr {$arrival - $mean}]
    if {abs($excess) <= $port_register_target} continue
    set inst [$block findInst $name]
    set anchor [$inst findITerm CLK]
    set driver [[[$anchor getNet] getFirstOutput] getInst]

    if {$excess < 0} {
        set count [expr {max(1, round(-$excess / $clock_buffer_delay_ss))}]
        lappend port_edits delay $name $anchor $count
        puts $port_report [format "%-48s %10.1f %d delay buffers" $name $excess $count]
        continue
    }

    if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate_sinks [lmap iterm [[[$driver findITerm GCLK] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
        }]
        set alone 1
        foreach sink $gate_sinks {
            if {$sink ni $port_names} {
                set alone 0
            }
        }
        if {!$alone} {
            puts $port_report [format "%-48s %10.1f left, its gate also clocks other registers" $name $excess]
            continue
        }
        set anchor [$driver findITerm CLK]
        set driver [[[$anchor getNet] getFirstOutput] getInst]
    }

    set levels [expr {round($excess / $clock_buffer_delay_ss)}]
    set best_net ""
    set current $driver
    while {$levels > 0 && [string match BUFx* [[$current getMaster] getName]]} {
        set input_net [[$current findITerm A] getNet]
        set upper [$input_net getFirstOutput]
        if {$upper eq "NULL"} break
        set best_net $input_net
        set current [$upper getInst]
        incr levels -1
    }
    if {$best_net eq ""} {
        puts $port_report [format "%-48s %10.1f left, no earlier net on its branch" $name $excess]
        continue
    }
    lappend port_edits move $name $anchor $best_net
    puts $port_report [format "%-48s %10.1f %s moved to %s" $name $excess \
        [[$anchor getInst] getName] [$best_net getName]]
}
close $port_report

# The edits follow once every arrival has been read
set clock_master [[ord::get_db] findMaster $clock_buffer]
set port_moves 0
foreach {kind name anchor target} $port_edits {
    if {$kind eq "move"} {
        $anchor disconnect
        $anchor connect $target
    } else {
        lassign [pin_xy $anchor] x y
        for {set index 0} {$index < $target} {incr index} {
            set label port_delay_${port_moves}_$index
            set buffer [odb::dbInst_create $block $clock_master ${label}_buffer]
            set output [odb::dbNet_create $block $label]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [$anchor getNet]
            $anchor disconnect
            $anchor connect $output
            [$buffer findITerm Y] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
    incr port_moves
}
puts "port registers: $port_moves of [llength $port_names] moved or delayed"

global_connect
detailed_placement
write_db $build_dir/cts_tree.odb

# Repair sees the finished tree with its own wires, and the SDC's reference
# pins follow the final mean arrival.
estimate_parasitics -placement
read_constraints constraints/pimc_func.sdc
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
# hold check in the functional mode, with the tree that shift uses, so the
# chain hops are repaired here too.
set_dont_use {*_ASAP7_75t_SL}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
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

write_summary cts $start $before_repair

write_db $build_dir/cts.odb
