# ==============================================================================
# pdn.tcl  Supply grid from M1 rails to the M9 pins
# ==============================================================================

source flow/config.tcl

set start [clock seconds]

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M7 straps at the M9 pitch left the factor banks between two of them, and
# their current ran 10 um along M6 to reach one, which gave 3.3% of static
# drop. At 5.4 um every macro has M7 straps across it.
set strap_m7_pitch 5.4

# Rails follow the rows, so none is drawn in the keep-out, which has no rows.
# M5 to M7 carry the current from the mesh down to the rails, and the M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_m8_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_m9_pitch -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their whole width. Dense M5
# straps pick them up, since the core straps can miss a narrow macro.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# Standard cells are not placed yet, so only the macros and taps are checked
# here. Placement checks every instance.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

# Nothing of the grid may lie below M5 inside the keep-out, which is the
# floorplan's only placement blockage.
set box [[lindex [$block getBlockages] 0] getBBox]
set limit [[[[ord::get_db] getTech] findLayer $keepout_bottom_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] >= $limit} continue
            if {[$shape xMax] > [$box xMin] && [$shape yMax] > [$box yMin]} {
                error "[$net getName] has a [$layer getName] shape in the keep-out"
            }
        }
    }
}

set report [open $report_dir/pdn.txt w]
puts $report [format "%-12s %6d s" "stage" [expr {[clock seconds] - $start}]]
close $report

write_db $build_dir/pdn.odb
