# ==============================================================================
# eco.tcl  Hold and slew repair on extracted parasitics
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

# A round after the first reads the result of the round before and its own
# extraction of it (see the eco rule of flow/backend.mk).
set eco_round    [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_db       [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$build_dir/route.odb"}]
set eco_spef     [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/route.spef"}]
set retry_marker $build_dir/eco_retry.txt
set round_stem   $report_dir/eco_round$eco_round
file delete -force $retry_marker

read_db $eco_db
read_corners
read_repair_corners
set_backend_parasitics
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The routing stage repairs on global route estimates, which read some port
# paths a few ps off at SS. The last misses are repaired here on an
# extraction of the routed database, made in a session of its own because
# extraction drops the router's patches. It is read once for each corner.
foreach corner {ss ff} {
    read_spef -corner $corner $eco_spef
}

# The SDC picks its port reference register from the clock arrivals that it
# sees, so it is read after the extraction. Read on wireless arrivals, it
# took a register 24 ps later than sign-off's at FF, and the input port
# paths passed here by up to 24 ps more than sign-off (run 16).
read_constraints constraints/pimc_func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set start [clock seconds]

proc electrical_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)} $text]
}

proc worst_hold {} {
    return [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
}

report_checks -path_delay min -corner ss -group_path_count 5 > ${round_stem}_hold_ss_before.txt
report_checks -path_delay min -corner ff -group_path_count 5 > ${round_stem}_hold_ff_before.txt
report_check_types -max_slew -max_capacitance -violators > ${round_stem}_electrical_before.txt
set before [list \
    "setup WNS before (SS)" [format %.1f [worst_slack -max -corner ss]] \
    "hold WNS before"       [format %.1f [worst_hold]] \
    "slew and cap before"   [electrical_violations]]
puts "eco: round $eco_round on [file tail $eco_db]"
puts "eco: $before"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only new, resized or moved cells change the routing, so every instance's
# master and place are kept to find the nets that lose their wires.
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Loads are split at the median of their longer side until a group has at
# most the given count and half-perimeter, as for the scan enable.
set eco_cluster_loads 24
set eco_cluster_span  16.0

# Sign-off read the worst hold path about 5 ps tighter than this session's
# extraction did on run 10, so the margin is 10 ps.
set eco_hold_margin 10
set retry_pins {}
if {[worst_hold] < $eco_hold_margin || [electrical_violations] > 0} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # A net of many loads spread over some 20 um is mostly wire resistance,
    # and its slew is worst at FF, where the pins are heaviest. The resizer
    # judges one corner and leaves such a net (run 15: 85 loads over 25 x
    # 16 um at 376 ps, limit 320 ps at FF). The loads of every net over a
    # slew limit at FF are split into clusters as the scan enable's are, each
    # behind a BUFx4 fed from the net. The names carry the round, because a
    # later round finds the clusters of the earlier ones in the database.
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes ff
    set slew_text [sta::redirect_string_end]
    set slow_nets {}
    foreach {match pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_text] {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "slew report names $pin_name, which is not found"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
    }
    set cluster_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set cluster_count 0
    dict for {name net} $slow_nets {
        if {[$net getSigType] eq "CLOCK"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }
        if {[llength $loads] < $eco_cluster_loads} continue
        foreach group [split_groups $loads $eco_cluster_loads [expr {$eco_cluster_span * [$block getDbUnitsPerMicron]}]] {
            set label eco${eco_round}_cluster_$cluster_count
            set buffer [odb::dbInst_create $block $cluster_master ${label}_buffer]
            set output [odb::dbNet_create $block $label]
            [$buffer findITerm A] connect $net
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
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr cluster_count
        }
    }
    puts "eco: [dict size $slow_nets] nets over a slew limit at FF, $cluster_count cluster buffers"
    global_connect

    # The functional SDC holds scan_en by case analysis, and the resizer leaves
    # a constant net alone, so the case is lifted for the electrical repair.
    # Nets within 5% of a slew limit are repaired too, because the hold
    # buffers and the new routes after this step can add the last ps (run 33:
    # 320.01 ps against 320 ps at a placement buffer's input at SS).
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 5
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use {*_ASAP7_75t_SL}
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_delay_cells
    detailed_placement
    check_placement -verbose

    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[info exists placed($name)] && $placed($name) eq $now} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                set nets([$net getName]) $net
            }
        }
    }
    foreach {name net} [array get nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $changed instances new, resized or moved, [array size nets] nets to route again"
    global_route -end_incremental -congestion_report_file ${round_stem}_congestion.rpt

    # The router can stop on a pin of an untouched net that has lost its
    # access point to a moved neighbour (DRT-1231, run 15). The nets of that
    # pin's instance then lose their wires, get new guides, and the route
    # runs again. The pin is read from the router's messages.
    set drc_report ${round_stem}_drc.rpt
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
        if {$inst eq "NULL"} {
            error "$message: no instance for $pin"
        }
        puts "eco: $pin has no access point, attempt $attempt, its instance's nets are routed again"
        lappend retry_pins $pin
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
        write_db $build_dir/eco_violations.odb
        error "detailed route after the repair left $violations violations, see $drc_report"
    }
    lappend before "repaired instances" $changed "rerouted nets" [array size nets]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The repaired nets carry no parasitics until the next round or finishing
# extracts them again, so only the figures before the repair are reported
# here. Each round keeps a row in eco_rounds.txt, and the summary gives the
# rows of every round so far. Its stage time adds up the rounds' sessions.
set round_header [format "%5s  %12s  %8s  %12s  %18s  %13s  %14s  %8s" \
    round "setup WNS SS" "hold WNS" "slew and cap" "repaired instances" "rerouted nets" "access retries" "time (s)"]
set round_row [format "%5d  %12s  %8s  %12s  %18s  %13s  %14d  %8d" $eco_round \
    [dict get $before "setup WNS before (SS)"] \
    [dict get $before "hold WNS before"] \
    [dict get $before "slew and cap before"] \
    [expr {[dict exists $before "repaired instances"] ? [dict get $before "repaired instances"] : 0}] \
    [expr {[dict exists $before "rerouted nets"] ? [dict get $before "rerouted nets"] : 0}] \
    [llength $retry_pins] \
    [expr {[clock seconds] - $start}]]

set round_record $report_dir/eco_rounds.txt
set rows {}
if {$eco_round > 1 && [file exists $round_record]} {
    set channel [open $round_record]
    foreach row [split [read -nonewline $channel] \n] {
        if {[llength $row] && [lindex $row 0] < $eco_round} {
            lappend rows $row
        }
    }
    close $channel
}
lappend rows $round_row
set channel [open $round_record w]
puts $channel [join $rows \n]
close $channel

set earlier 0
foreach row [lrange $rows 0 end-1] {
    incr earlier [lindex $row end]
}
write_summary eco [expr {$start - $earlier}] [list "ECO rounds" [llength $rows]]
set report [open $report_dir/eco_summary.txt a]
puts $report "\nRounds, with the figures read before each repair\n"
puts $report $round_header
puts $report [join $rows \n]
close $report

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The routing changed after the repair where a pin lost its access point, so
# the marker makes the eco rule extract this result and run another round.
if {[llength $retry_pins]} {
    set channel [open $retry_marker w]
    puts $channel [join $retry_pins \n]
    close $channel
}
write_db $build_dir/eco.odb
