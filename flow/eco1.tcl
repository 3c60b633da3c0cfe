# ==============================================================================
# eco1.tcl  ECO 1: clock gates at the SRAM clock pins
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

set step [expr {[info exists ::env(ECO1_STEP)] ? $::env(ECO1_STEP) : "gates"}]

# Gate of each macro clock pin, by the instance name that synthesis of the
# patched RTL gives it, and the enable pin whose net enables it
set gate_cell ICGx8DC_ASAP7_75t_L
set gate_pins {
    clk  {u_gate       ce_in  macro_clk}
    rclk {u_read_gate  ren_in read_clk}
    wclk {u_write_gate wen_in write_clk}
}

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------

# The start cells were locked through the repair so that legalization moved
# only new cells. Those that were placed get that status back here, and the
# taps stay locked as they were.
set locked_list $build_dir/eco1_locked.txt
if {$step eq "release"} {
    read_db $build_dir/repair.odb
    set block [ord::get_db_block]
    set channel [open $locked_list]
    set names [split [read -nonewline $channel] \n]
    close $channel
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED"} {
            error "start cell $name is missing or no longer locked"
        }
        $inst setPlacementStatus PLACED
    }
    puts "eco1: [llength $names] start cells released"
    write_db $build_dir/eco.odb
    exit
}

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------

read_db $::env(ECO1_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill is removed and put back by finishing. Every other cell is locked, so
# that legalization moves only the gates and the repair cells.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
puts "eco1: [llength $locked] start cells locked"

# The incremental router sees only the nets that change after it starts, so
# it starts before the first gate is made. Started after them, it left the
# gate outputs without a wire (run 23).
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

# The macros' clock buffers feed macro clock pins and nothing else. A buffer
# of one pin is removed, and the gate takes its input net. A buffer of two
# pins (a 64x64) stays and drives both gates. Its input net comes some 60 to
# 75 um from a repeater, and two gate clock pins (11.5 fF) at its far end in
# place of the buffer (2.3 fF) read 69.9 ps of slew at SS (run 23).
set sites {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {clock_pin setting} $gate_pins {
        set clock_iterm [$inst findITerm $clock_pin]
        if {$clock_iterm eq "NULL"} continue
        set clock_net [$clock_iterm getNet]
        set buffer [driver_of $clock_net]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                error "[$clock_net getName] also clocks [[$iterm getInst] getName]"
            }
        }
        set pins [expr {[llength [$clock_net getITerms]] - 1}]
        set source_net [expr {$pins > 1 ? $clock_net : [[$buffer findITerm A] getNet]}]
        lappend sites [list [$inst getName] $clock_pin [$buffer getName] $pins $source_net {*}[$buffer getLocation]]
    }
}

set gate_master [[ord::get_db] findMaster $gate_cell]
set touched {}
set gates {}
set removed {}
foreach site [lsort -index 0 $sites] {
    lassign $site inst_name clock_pin buffer_name pins source_net buffer_x buffer_y
    lassign [dict get $gate_pins $clock_pin] gate_name enable_pin clock_name
    set inst [$block findInst $inst_name]
    if {$pins == 1} {
        set buffer [$block findInst $buffer_name]
        dict set removed $buffer_name [[$buffer getMaster] getName]
        odb::dbInst_destroy $buffer
    }
    lappend touched $source_net

    set prefix [string range $inst_name 0 [expr {[string last . $inst_name] - 1}]]
    set gate [odb::dbInst_create $block $gate_master $prefix.$gate_name.u_icg]
    set output [odb::dbNet_create $block $prefix.$clock_name]
    $output setSigType CLOCK
    set clock_iterm [$inst findITerm $clock_pin]
    $clock_iterm disconnect
    $clock_iterm connect $output
    [$gate findITerm CLK] connect $source_net
    [$gate findITerm GCLK] connect $output
    set enable_net [[$inst findITerm $enable_pin] getNet]
    [$gate findITerm ENA] connect $enable_net
    $gate setLocation $buffer_x $buffer_y
    $gate setPlacementStatus PLACED
    lappend touched $output $enable_net
    lappend gates $gate
    puts [format "eco1: %-60s %-4s %-6s from %s" [$gate getName] $clock_pin $enable_pin [$source_net getName]]
}
if {[llength $gates] != 8} {
    error "[llength $gates] macro clock pins found, 8 expected"
}

# Nets of the removed buffers' outputs that no pin uses any more
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [string match sram_clock_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Test enable
# ------------------------------------------------------------------------------

# Each gate's test enable joins the nearest net of the scan enable tree that
# stays within its level's limits of loads and half-perimeter, a leaf if one
# can take it, else a net of the lowest level above that can. The leaves
# along the macros' north ends are full or too far.
set levels {}
set level 0
foreach {master loads span} $scan_enable_levels {
    set nets {}
    foreach net [$block getNets] {
        if {[string match scan_enable_${level}_* [$net getName]]} {
            lappend nets $net
        }
    }
    lappend levels [list $level $loads [expr {$span * $dbu}] $nets]
    incr level
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend boxes [$iterm getBBox]
        }
    }
    return $boxes
}

foreach gate $gates {
    set pin_box [[$gate findITerm SE] getBBox]
    set best ""
    foreach item $levels {
        lassign $item level most_loads most_span nets
        foreach net $nets {
            set boxes [concat [pin_boxes $net] [list $pin_box]]
            if {[llength $boxes] > $most_loads} continue
            set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
            set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
            set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
            set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
            set span [expr {$x1 - $x0 + $y1 - $y0}]
            if {$span <= $most_span && ($best eq "" || $span < $best_span)} {
                set best $net
                set best_span $span
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "no scan enable net can take [$gate getName]"
    }
    [$gate findITerm SE] connect $best
    lappend touched $best
    puts [format "eco1: %-60s test enable %s, %d loads over %.1f um" [$gate getName] [$best getName] \
        [llength [pin_boxes $best]] [expr {double($best_span) / $dbu}]]
}
global_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco1_gates_congestion.rpt

# A pin of an untouched net can lose its access point to a new neighbour
# (DRT-1231). That instance's nets then lose their wires and the route runs
# again.
set drc_report $report_dir/eco1_gates_drc.rpt
set_thread_count $route_threads
for {set attempt 1} {1} {incr attempt} {
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
    if {$attempt >= 4 || ![llength $pins]} {
        error $message
    }
    set pin [lindex $pins end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    puts "eco1: $pin has no access point, attempt $attempt"
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}
set_thread_count 4
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
}
if {$violations > 0} {
    error "detailed route of the gates left $violations violations, see $drc_report"
}

# Every net of a gate must have come out of the router with a wire
foreach gate $gates {
    foreach pin {CLK GCLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {[$net getWire] eq "NULL"} {
            error "[$net getName] at [$gate getName]/$pin has no wire after routing"
        }
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set report [open $report_dir/eco1_gates.txt w]
foreach gate $gates {
    set location [$gate getLocation]
    puts $report [format "%-60s %8.3f %8.3f" [$gate getName] \
        [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
dict for {name master} $removed {
    puts $report "removed $name $master"
}
puts $report "rerouted nets: [llength [lsort -unique $touched]]"
close $report

# Locked start cells that are still there, for the release step
set kept {}
foreach name $locked {
    if {![dict exists $removed $name]} {
        lappend kept $name
    }
}
set channel [open $locked_list w]
puts $channel [join $kept \n]
close $channel
write_db $build_dir/gates.odb
