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
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells $physical_masters $views_dir/$design.v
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
read_constraints constraints/pimc_$mode.sdc

# The SDC is written with the values that it resolved for this layout, so
# that it reads without the sign-off command's helper procedures.
if {$kind eq "sdc"} {
    write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
    exit
}

# The ports' driving cells belong to the integrating level. Kept in the
# model, the clock port's driver would add its delay to every arc.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
