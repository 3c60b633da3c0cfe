# ==============================================================================
# clock_report.tcl  Clock skew, insertion delay and clock pin slew
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/cts.odb"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set corners  {ss tt ff}

read_db $database
define_corners {*}$corners
source $platform/liberty_suppressions.tcl
set libs_tt_repair [stdcell_libs TT $vt_repair]
foreach corner $corners {
    foreach lib [concat [set libs_$corner] [set libs_${corner}_repair]] {
        read_liberty -corner $corner $lib
    }
}
set_backend_parasitics
if {$spef ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# ------------------------------------------------------------------------------
# Clock path slew limit of the SDC
# ------------------------------------------------------------------------------

# The limit is caught as the SDC sets it. The tightest clock path value of
# either mode binds.
set clock_path_limit ""
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex $args end-1]
        if {$::clock_path_limit eq "" || $value < $::clock_path_limit} {
            set ::clock_path_limit $value
        }
    }
    ::sdc_set_max_transition {*}$args
}

# ------------------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tree_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $pin ne ""} {
            lappend tree_pins $pin
        }
    }
}
puts "clock tree pins: [llength $tree_pins]"
if {![llength $tree_pins]} {
    error "no clock tree pin in $database"
}

proc number_after {text label} {
    foreach line [split $text \n] {
        if {[lindex $line end] eq $label} {
            return [lindex $line end-1]
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Latency, skew and slew by mode and corner
# ------------------------------------------------------------------------------

set summary [open $report_dir/clock_summary.txt w]
puts $summary "Database $database, parasitics [expr {$spef eq {} ? {estimated from placement} : $spef}]"
puts $summary ""
puts $summary [format "%-6s %-6s %-8s %10s %10s %10s" mode corner clock "min ps" "max ps" "skew ps"]
set slew_rows {}

set slew_file [open $report_dir/clock_slew.txt w]
puts $slew_file [format "%-6s %-6s %10s %-s" mode corner "slew ps" pin]

set failures {}
set port_rows {}
set sram_rows {}
foreach mode {func shift} {
    set ::clock_tree_built 1

    # The shift SDC overrides every setting of the functional one except its
    # constant on the scan enable port, which it leaves free.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    read_constraints constraints/pimc_$mode.sdc
    if {$spef eq ""} {
        estimate_parasitics -placement
    }
    # The port register window is judged in the functional mode, whose port
    # budgets are the tight ones.
    set port_names {}
    if {$mode eq "func"} {
        set port_names [port_registers clk]
        if {![llength $port_names]} {
            error "no port register of clk found in $mode"
        }
    }

    foreach corner $corners {
        set worst_slew 0.0
        set worst_pin ""
        foreach pin $tree_pins {
            sta::redirect_string_begin
            report_slews -scenes $corner -digits 2 $pin
            set text [sta::redirect_string_end]
            set slew 0.0
            foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
                if {$value > $slew} {
                    set slew $value
                }
            }
            puts $slew_file [format "%-6s %-6s %10.2f %s" $mode $corner $slew [get_full_name $pin]]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            if {$clock_path_limit ne "" && $slew > $clock_path_limit} {
                lappend failures "$mode $corner [get_full_name $pin] slew $slew ps above $clock_path_limit ps"
            }
            if {[dict exists $clock_targets $corner] && $slew > [dict get $clock_targets $corner slew]} {
                lappend failures "$mode $corner [get_full_name $pin] slew $slew ps above the target of [dict get $clock_targets $corner slew] ps"
            }
        }

        foreach clock [get_clocks *] {
            set name [get_name $clock]
            sta::redirect_string_begin
            report_clock_latency -clocks $clock -scenes $corner -digits 2
            set text [sta::redirect_string_end]
            set rise [lindex [split [lindex [regexp -inline {rise -> rise.*?skew} $text] 0] \n] end-1]
            set skew [number_after $text skew]
            if {[llength $rise] < 2 || ![string is double -strict $skew]} {
                lappend failures "$mode $corner $name: latency report not read"
                continue
            }
            puts $summary [format "%-6s %-6s %-8s %10s %10s %10s" $mode $corner $name \
                [lindex $rise 0] [lindex $rise 1] $skew]
            if {[dict exists $clock_targets $corner]} {
                set target [dict get $clock_targets $corner]
                if {$skew > [dict get $target skew]} {
                    lappend failures "$mode $corner $name: skew $skew ps above the target of [dict get $target skew] ps"
                }
                if {[lindex $rise 1] > [dict get $target latency]} {
                    lappend failures "$mode $corner $name: latency [lindex $rise 1] ps above the target of [dict get $target latency] ps"
                }
            }
        }

        # Port registers of clk around their mean rising arrival
        set arrivals {}
        foreach name $port_names {
            sta::redirect_string_begin
            sta::report_arrival [sta::find_pin "$name/CLK"] -scene $corner
            set text [sta::redirect_string_end]
            if {![regexp {\(clk \^\) r [0-9.-]+:([0-9.]+)} $text match arrival]} {
                lappend failures "$mode $corner $name/CLK: arrival not read"
                continue
            }
            lappend arrivals $arrival
        }
        if {[llength $port_names] && [llength $arrivals] == [llength $port_names]} {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set worst 0.0
            set worst_name ""
            foreach name $port_names arrival $arrivals {
                if {abs($arrival - $mean) > abs($worst)} {
                    set worst [expr {$arrival - $mean}]
                    set worst_name $name
                }
            }
            lappend port_rows [format "%-6s %-6s %10.2f %10.2f %-s" $mode $corner $mean $worst $worst_name]
            if {abs($worst) > $port_register_window} {
                lappend failures "$mode $corner $worst_name: [format %.1f $worst] ps from the mean of the port registers, window $port_register_window ps"
            }
        }
        # Rising arrival at each SRAM clock pin, early and late
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin_name $sram_clock_pins {
                if {[$inst findITerm $pin_name] eq "NULL"} continue
                set full_name "[$inst getName]/$pin_name"
                sta::redirect_string_begin
                sta::report_arrival [sta::find_pin $full_name] -scene $corner
                set text [sta::redirect_string_end]
                if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text match early late]} {
                    lappend failures "$mode $corner $full_name: arrival not read"
                    continue
                }
                lappend sram_rows [format "%-6s %-6s %10.2f %10.2f %-s" $mode $corner $early $late $full_name]
            }
        }
        lappend slew_rows [format "%-6s %-6s %10.2f %-s" $mode $corner $worst_slew $worst_pin]
        report_clock_latency -scenes $corner > $report_dir/clock_latency_${mode}_$corner.txt
        report_clock_skew -scenes $corner > $report_dir/clock_skew_${mode}_$corner.txt
    }
}
close $slew_file

puts $summary ""
puts $summary [format "%-6s %-6s %10s %-s" mode corner "slew ps" "worst clock tree pin"]
foreach row $slew_rows {
    puts $summary $row
}

puts $summary ""
puts $summary [format "%-6s %-6s %10s %10s %-s" mode corner "mean ps" "worst ps" "port register of clk furthest from the mean"]
foreach row $port_rows {
    puts $summary $row
}

puts $summary ""
puts $summary [format "%-6s %-6s %10s %10s %-s" mode corner "early ps" "late ps" "SRAM clock pin"]
foreach row $sram_rows {
    puts $summary $row
}

puts $summary ""
puts $summary "Targets: [join [lmap {corner target} $clock_targets {string cat $corner { } $target}] {, }] (ps), port register window $port_register_window ps."
puts $summary "[llength $failures] targets missed."
foreach failure $failures {
    puts $summary "  $failure"
}

puts $summary ""
if {$clock_path_limit eq ""} {
    puts $summary "The SDC sets no clock path slew limit."
} else {
    puts $summary "Clock path slew limit $clock_path_limit ps."
}
close $summary

if {[llength $failures]} {
    error "clock report failed:\n[join [lrange $failures 0 19] \n]"
}
