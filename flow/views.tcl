# ==============================================================================
# views.tcl  Hand-off views of the finished block
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

# One view group a session. A timing model written with several corners
# loaded takes the slow clock-to-output at the fast corner too, which would
# hide hold misses at the integrating level.
set view      $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb

# ------------------------------------------------------------------------------
# Layout, netlist and parasitics
# ------------------------------------------------------------------------------

if {$view eq "layout"} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]

    # Keep-out from the floorplan's hard blockage and its routing obstructions
    set keepout {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
            set box [$blockage getBBox]
            lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $keepout] != 1} {
        error "expected the keep-out as the only hard blockage, found [llength $keepout]"
    }
    set keepout [lindex $keepout 0]

    set limit [[$tech findLayer $keepout_bottom_supply_layer] getNumber]
    set open_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getNumber] < $limit} {
            lappend open_layers [$layer getName]
        }
    }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
            lappend obstructed [[$box getTechLayer] getName]
        }
    }
    foreach name $open_layers {
        if {[[$tech findLayer $name] getType] eq "ROUTING" && $name ni $obstructed} {
            error "the keep-out has no obstruction on $name"
        }
    }

    # The writer covers the whole outline on every occupied layer, which
    # would keep the SoC's monitor out of the keep-out. The layers below M5
    # are opened there, and the supply pins are written from the M9 mesh.
    set supply {}
    foreach bterm [$block getBTerms] {
        set use [$bterm getSigType]
        if {$use ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply --supply [$bterm getName] $use [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set python /usr/bin/python3
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
    puts [exec $python scripts/shape_lef.py $build_dir/abstract.lef $views_dir/$design.lef \
        --dbu [$block getDbUnitsPerMicron] --keepout {*}$keepout --layers {*}$open_layers {*}$supply 2>@1]

    # Scan netlist and its chains for ATPG
    write_verilog -remove_cells $physical_masters $views_dir/$design.v
    puts [exec $python scripts/scan_chains.py $views_dir/$design.v $views_dir/${design}_scan_chains.txt 2>@1]

    file copy -force $build_dir/final.gds $views_dir/$design.gds
    file copy -force $build_dir/final.spef $views_dir/$design.spef
    exit
}

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

if {![regexp {^(liberty|sdc)_(\w+)$} $view match kind name]} {
    error "unknown view $view"
}

set corner [expr {$kind eq "liberty" ? $name : "ss"}]
set mode   [expr {$kind eq "sdc" ? $name : "func"}]
if {$corner ni {ss ff} || $mode ni {func shift}} {
    error "unknown view $view"
}

source $platform/liberty_suppressions.tcl
foreach lib [concat [set libs_$corner] [set libs_${corner}_repair]] {
    read_liberty $lib
}
set_backend_parasitics
read_spef $build_dir/final.spef
set ::clock_tree_built 1

# The ports' driving cells belong to the integrating level. Kept in the
# model, the clock port's driver adds its delay to every arc, and set_drive 0
# does not take it away, so the timing sessions read the SDC without it.
if {$kind eq "liberty"} {
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
}
read_constraints constraints/pimc_$mode.sdc

# The SDC is written with the values that it resolved for this layout, so
# that it reads without the sign-off command's helper procedures.
if {$kind eq "sdc"} {
    check_constraints $report_dir/views_check_setup_$mode.txt
    write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
    exit
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
