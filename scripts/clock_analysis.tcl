# ==============================================================================
# clock_analysis.tcl  Clock tree make-up and hold endpoints by tree position
# ==============================================================================

# CLOCK_DB names the database, CLOCK_SPEF its extraction (placement estimates
# without it), CLOCK_OUT the report folder.
source flow/config.tcl
source flow/backend.tcl

set database $::env(CLOCK_DB)
set out_dir  $::env(CLOCK_OUT)
file mkdir $out_dir

read_db $database
read_corners
read_repair_corners
set_backend_parasitics
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
    read_constraints constraints/pimc_func.sdc
    set parasitics $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
    read_constraints constraints/pimc_func.sdc
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tree paths
# ------------------------------------------------------------------------------

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    foreach prefix {u_rotation_array.g_cell\[0\] u_rotation_array.g_cell\[1\]
                    u_rotation_array.u_rsqrt u_rotation_array.u_sequencer} {
        if {[string first [string map {\\ {}} $prefix] $name] == 0} {
            return [string map {\\ {} u_rotation_array. {}} $prefix]
        }
    }
    set first [lindex [split $name .] 0]
    if {[string match u_* $first] && [string first . $name] > 0} {
        return $first
    }
    return top
}

proc buffer_class {name} {
    foreach {pattern class} {
        *_root_buffer*           root
        clock_pad_*              pad
        clock_trunk_*            trunk
        clock_registers_*        trunk
        *_trim_*                 trim
        port_delay_*             port
        sram_clock_buffer_*      sram
        clock_outlier_*          outlier
        clock_slew_*             slew
        clock_repeater_*         slew
        delaybuf_*               balance
    } {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return tree
}

# Returns the cells from the register's clock pin up to the port, nearest
# first, each as {name master class}.
proc tree_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend path [list [$inst getName] $master gate]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend path [list [$inst getName] $master [buffer_class [$inst getName]]]
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock path of [[$iterm getInst] getName] passes [$inst getName] ($master)"
        }
    }
    return $path
}

proc arrival {pin_name kind} {
    set pin [sta::find_pin $pin_name]
    return [get_property $pin $kind]
}

# ------------------------------------------------------------------------------
# Registers and SRAM clock pins of clk
# ------------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set path [tree_path $iterm]
    set gates [lmap item $path {expr {[lindex $item 2] eq "gate" ? [lindex $item 0] : [continue]}}]
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
    dict set sink_of_inst [$inst getName] $name
    dict set sinks $name [dict create inst [$inst getName] unit [unit_of [$inst getName]] kind $kind \
        path $path gates $gates leaf [lindex [lindex $path 0] 0] \
        ss [arrival $name arrival_max_rise] ff [arrival $name arrival_min_rise]]
}

# ------------------------------------------------------------------------------
# Latency make-up
# ------------------------------------------------------------------------------

# Each stage's part of the latency is the rise arrival at its input pin less
# that at the input of the stage below it, so it holds the stage's wire too.
proc stage_input {item} {
    lassign $item name master class
    set pin [expr {$class eq "gate" ? "CLK" : "A"}]
    return "$name/$pin"
}

set makeup [open $out_dir/latency_makeup.txt w]
puts $makeup "Database $database, parasitics $parasitics, clk at SS (max rise arrival)"
puts $makeup ""
puts $makeup [format "%-26s %6s %7s %7s %7s %6s %6s %6s | %s" \
    group sinks "min ps" "med ps" "max ps" gates bufs "bal" "mean ps by class"]
set classes {root trunk tree pad balance trim port sram outlier slew gate}
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set groups {}
dict for {name sink} $sinks {
    set gated [expr {[llength [dict get $sink gates]] ? "gated" : "ungated"}]
    dict lappend groups "[dict get $sink unit] $gated" $name
    dict lappend groups "all $gated" $name
    if {[dict get $sink kind] eq "sram"} {
        dict lappend groups "sram pins" $name
    }
}
foreach group [lsort [dict keys $groups]] {
    set names [dict get $groups $group]
    set latencies {}
    set gate_counts {}
    set buffer_counts {}
    set balance_counts {}
    foreach class $classes {
        set part($class) 0.0
    }
    foreach name $names {
        set sink [dict get $sinks $name]
        lappend latencies [dict get $sink ss]
        set path [dict get $sink path]
        set below [dict get $sink ss]
        set balance 0
        set buffers 0
        foreach item $path {
            set input [arrival [stage_input $item] arrival_max_rise]
            set class [lindex $item 2]
            set part($class) [expr {$part($class) + $below - $input}]
            set below $input
            if {$class ne "gate"} { incr buffers }
            if {$class eq "balance"} { incr balance }
        }
        set part(root) [expr {$part(root) + $below}]
        lappend gate_counts [llength [dict get $sink gates]]
        lappend buffer_counts $buffers
        lappend balance_counts $balance
    }
    set count [llength $names]
    set parts {}
    foreach class $classes {
        if {$part($class) != 0.0} {
            lappend parts [format "%s %.0f" $class [expr {$part($class) / $count}]]
        }
    }
    puts $makeup [format "%-26s %6d %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f | %s" $group $count \
        [tcl::mathfunc::min {*}$latencies] [median $latencies] [tcl::mathfunc::max {*}$latencies] \
        [expr {[tcl::mathop::+ {*}$gate_counts] / double($count)}] \
        [expr {[tcl::mathop::+ {*}$buffer_counts] / double($count)}] \
        [expr {[tcl::mathop::+ {*}$balance_counts] / double($count)}] [join $parts {, }]]
}
puts $makeup ""
puts $makeup "Stage parts: root is the arrival at the input of the first cell below the"
puts $makeup "port (port wire), and each other part is the cell's delay and"
puts $makeup "the wire below it, averaged over the group."
close $makeup

# ------------------------------------------------------------------------------
# Tree census
# ------------------------------------------------------------------------------

set census [open $out_dir/tree_census.txt w]
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[string match ICG* $master]} {
        dict incr counts "gate $master"
        continue
    }
    if {[$net getSigType] ne "CLOCK"} continue
    dict incr counts "[buffer_class [$inst getName]] $master"
}
puts $census "Database $database: cells driving clk and reg_clk tree nets"
foreach key [lsort [dict keys $counts]] {
    puts $census [format "%-40s %6d" $key [dict get $counts $key]]
}
close $census

# ------------------------------------------------------------------------------
# Hold endpoints at FF
# ------------------------------------------------------------------------------

# Endpoints are those under the repair margin. A pair of registers is placed
# by where launch and capture part in the tree.
proc relation {launch capture} {
    if {$launch eq "" || $capture eq ""} {
        return port
    }
    set launch_gates [dict get $launch gates]
    set capture_gates [dict get $capture gates]
    if {[dict get $launch leaf] eq [dict get $capture leaf]} {
        return "same leaf net"
    }
    if {![llength $launch_gates] || ![llength $capture_gates]} {
        return "ungated tree"
    }
    if {[lindex $launch_gates 0] eq [lindex $capture_gates 0]} {
        return "same leaf gate"
    }
    if {[dict get $launch unit] eq [dict get $capture unit]} {
        return "gates of one unit"
    }
    return "different units"
}

proc endpoint_kind {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {[get_property $pin is_port]} {
        return port
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return "SRAM pin"
    }
    if {[string match ICG* $master]} {
        return "gate enable"
    }
    if {$mterm eq "SI"} {
        return "scan input"
    }
    return "functional data"
}

# The sink of a pin's instance, empty for a port
proc pin_sink {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $::sink_of_inst $name]} {
        return ""
    }
    return [dict get $::sinks [dict get $::sink_of_inst $name]]
}

set margin $hold_margin
set paths [find_timing_paths -path_delay min -corner ff -slack_max $margin \
               -group_path_count 100000 -endpoint_path_count 1]
set detail [open $out_dir/hold_endpoints.tsv w]
puts $detail "endpoint\tkind\trelation\tslack_ps\tlaunch_ff_ps\tcapture_ff_ps\tlaunch_unit\tcapture_unit"
set table {}
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set start_pin [get_property $path startpoint]
    set slack [get_property $path slack]
    set kind [endpoint_kind $endpoint]
    set launch [pin_sink $start_pin]
    set capture ""
    if {$kind ne "port"} {
        set capture [pin_sink [sta::find_pin $endpoint]]
    }
    set where [relation $launch $capture]
    set launch_ff [expr {$launch eq "" ? "" : [format %.1f [dict get $launch ff]]}]
    set capture_ff [expr {$capture eq "" ? "" : [format %.1f [dict get $capture ff]]}]
    puts $detail [join [list $endpoint $kind $where [format %.1f $slack] $launch_ff $capture_ff \
        [expr {$launch eq "" ? "port" : [dict get $launch unit]}] \
        [expr {$capture eq "" ? "port" : [dict get $capture unit]}]] "\t"]
    dict lappend table [list $kind $where] $slack
}
close $detail

set summary [open $out_dir/hold_classes.txt w]
puts $summary "Database $database, parasitics $parasitics"
puts $summary "Endpoints with FF hold slack under the $margin ps repair margin, before repair: [llength $paths]"
puts $summary ""
puts $summary [format "%-16s %-18s %9s %10s %10s %12s" kind "launch, capture" endpoints "worst ps" "median ps" "needed ps"]
foreach key [lsort [dict keys $table]] {
    set slacks [dict get $table $key]
    set needed 0.0
    foreach slack $slacks {
        set needed [expr {$needed + $margin - $slack}]
    }
    puts $summary [format "%-16s %-18s %9d %10.1f %10.1f %12.0f" {*}$key [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] [median $slacks] $needed]
}
puts $summary ""
puts $summary "needed: the sum over the class of the margin less the slack, the delay that"
puts $summary "repair must add on those endpoints' paths."
close $summary
puts "clock analysis written to $out_dir"
