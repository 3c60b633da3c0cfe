# ==============================================================================
# eco1_timing.tcl  SRAM clock gate and SRAM pin timing
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

set database $::env(TIMING_DB)
set spef     $::env(TIMING_SPEF)
set out      $::env(TIMING_OUT)

read_db $database
read_corners
read_repair_corners
set_backend_parasitics
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints constraints/pimc_func.sdc

set block [ord::get_db_block]
set report [open $out w]

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

puts $report [format "%-64s %10s %10s" "SRAM clock gate" "ENA setup" "ENA hold"]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx8DC_ASAP7_75t_L"} continue
    set pin [get_pins [$inst getName]/ENA]
    puts $report [format "%-64s %10s %10s" [$inst getName] \
        [slack_of -to $pin -path_delay max -corner ss] [slack_of -to $pin -path_delay min -corner ff]]
}

# ------------------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------------------

# Worst slack into each macro's inputs and from its outputs, by corner
puts $report ""
puts $report [format "%-52s %10s %10s %10s %10s %10s" macro "in setup" "in hold" "enable" "out setup" "out hold"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    set enables {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} continue
        set pin_name [$mterm getName]
        if {$pin_name in $sram_clock_pins} continue
        set pin [get_pins "$name/$pin_name"]
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin
        } elseif {$pin_name in {ce_in ren_in wen_in}} {
            lappend enables $pin
        } else {
            lappend inputs $pin
        }
    }
    puts $report [format "%-52s %10s %10s %10s %10s %10s" $name \
        [slack_of -to $inputs -path_delay max -corner ss] \
        [slack_of -to [concat $inputs $enables] -path_delay min -corner ff] \
        [slack_of -to $enables -path_delay max -corner ss] \
        [slack_of -from $outputs -path_delay max -corner ss] \
        [slack_of -from $outputs -path_delay min -corner ff]]
}

puts $report ""
puts $report [format "setup WNS SS %.1f ps, hold WNS FF %.1f ps, hold WNS SS %.1f ps" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
close $report
puts [read [open $out]]
