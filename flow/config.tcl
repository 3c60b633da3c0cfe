# ==============================================================================
# config.tcl  Paths, libraries and settings of the pimc flow
# ==============================================================================

set design      pimc
set build_dir   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/pimc_v2"}]
set report_dir  $build_dir/reports
file mkdir $report_dir

set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is the main flavour and gives the flops and clock buffers. SLVT is read
# only by the timing repair stages.
set vt_main     L
set vt_repair   SL

proc stdcell_libs {corner vt} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    set stamp [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123]
    set files {}
    dict for {group date} $stamp {
        set name $::lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib
        if {$group ne "SEQ"} { append name .gz }
        lappend files $name
    }
    return $files
}

set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef    $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs   [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set libs_ss     [concat [stdcell_libs SS $vt_main] $macro_libs]
set libs_ff     [concat [stdcell_libs FF $vt_main] $macro_libs]
set libs_tt     [concat [stdcell_libs TT $vt_main] $macro_libs]
set libs_ss_repair [stdcell_libs SS $vt_repair]
set libs_ff_repair [stdcell_libs FF $vt_repair]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set clock_period_ps 1250

# DFFHQx4 has no scan twin, and SDF* and ICG* come only from the RTL and from
# the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

# The HB cells are delay cells, barred with the other weak cells by *xp*.
# Hold repair alone may use them: a miss of 30 to 60 ps (an SRAM input, or a
# path between two branches at FF) takes three to five BUFx2 in a row, each
# with a net and a wire of its own, where one delay cell serves.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set abc_driver  BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site                asap7sc7p5t
set target_utilization  0.54
set die_aspect          1.6
set core_margin         2.16
set keepout_fraction    0.2

# Plan coordinates are given on a 184 x 115 um core and scaled to the real one.
set plan_width          184.0
set plan_height         115.0
set buffers_west        50.0
set rotation_west       104.0

set macro_channel       4.0
set macro_halo          1.0
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

set pin_layers_vertical_edge   {M4 M6}
set pin_layers_horizontal_edge {M5 M7}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.018
set strap_m5_width      0.12
set strap_m5_pitch      10.8
set mesh_width          1.6
set mesh_spacing        0.4
set mesh_m8_pitch       21.6
set mesh_m9_pitch       21.6
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114
set keepout_bottom_supply_layer M5

# ------------------------------------------------------------------------------
# Placement and routing layers
# ------------------------------------------------------------------------------

set min_signal_layer    M2
set max_signal_layer    M7
set min_clock_layer     M4
set max_clock_layer     M7
set place_density       0.62
set layer_adjustment    0.25

set scan_chains_core    7
set scan_chain_register 7
set scan_band           4.0

set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc read_timing {libs} {
    source $::platform/liberty_suppressions.tcl
    foreach lib $libs {
        read_liberty $lib
    }
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# They carry only the supply mesh, so their capacitance is left negligible.
proc set_parasitics {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Every object query of the SDC must match. OpenSTA only warns on an empty
# match, and the exception that it belonged to then silently covers nothing.
proc read_constraints {sdc} {
    set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

# check_setup only warns, so its text is read back. Any unconstrained
# endpoint, unclocked register or missing port delay stops the flow.
proc check_constraints {report} {
    check_setup -verbose > $report
    set stream [open $report]
    set findings [split [string trim [read $stream]] \n]
    close $stream
    if {[llength $findings]} {
        error "check_setup, [llength $findings] lines in $report:\n[join [lrange $findings 0 20] \n]"
    }
}
