# ==============================================================================
# floorplan.tcl  Core size, macros, keep-out, pins and taps
# ==============================================================================

source flow/config.tcl

set start [clock seconds]

read_physical
read_timing $libs_ss
read_verilog $build_dir/synth.v
link_design $design
set_parasitics
read_constraints constraints/pimc_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Every flop is counted at the size of its scan twin, which replaces it at
# placement.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_swap $name]} {
        set master [$db findMaster [dict get $scan_swap $name]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die, which is the outline that integration sees, has the 1.6:1 ratio.
# Its height solves (aspect * h - 2 m) (h - 2 m) = core area for the core
# margin m, and the core is then snapped down to whole rows and sites.
set site_width 0.054
set row_height 0.27
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set margin_sum  [expr {2 * $core_margin * ($die_aspect + 1)}]
set constant    [expr {4 * $core_margin * $core_margin - $core_area}]
set die_estimate [expr {($margin_sum + sqrt($margin_sum * $margin_sum - 4 * $die_aspect * $constant)) / (2 * $die_aspect)}]
set core_height [snap [expr {$die_estimate - 2 * $core_margin}] $row_height]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_width  [snap [expr {$die_aspect * $die_height - 2 * $core_margin}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um (%.4f:1)" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

set core  [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top   [um [$core yMax]]
set scale_x [expr {$core_width / $plan_width}]
set scale_y [expr {$core_height / $plan_height}]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The square reaches the die edge, so that nothing of the block lies between
# it and the monitor that the SoC puts there. From the die corner it is a
# fifth of the die's short side, rounded up to whole rows of the core.
set die_short_side [expr {min($die_width, $die_height)}]
set keepout_side [expr {ceil(($die_short_side * $keepout_fraction - $core_margin) / $row_height - 1e-6) * $row_height}]
set keepout_x [expr {$core_right - $keepout_side}]
set keepout_y [expr {$core_top - $keepout_side}]

odb::dbBlockage_create $block [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
foreach name {M1 M2 M3 M4} {
    set layer [[$db getTech] findLayer $name]
    odb::dbObstruction_create $block $layer [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
}

# Rows end at the keep-out's west edge. The row just below it is cut too, so
# that its top rail, which is shared with the next row, stays outside.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $keepout_y - $row_height + 1e-6} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set sites [expr {int(([dbu $keepout_x] - [lindex $origin 0]) / $step)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $step
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {name} {
    set master [[$::block findInst $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Macro pins are on the west edge on M4. Their tracks repeat every 0.048 um,
# so the macros sit on that grid in y and on the site grid in x.
proc put_macro {name x y} {
    set x [expr {$::core_x + [snap [expr {$x - $::core_x}] $::site_width]}]
    set y [snap $y 0.048]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# Basis and received buffers: pins west, north edge, each behind its channel.
set basis_buffers    [macros_of fakeram_256x128]
set received_buffers [macros_of fakeram7_256x32]
set factor_banks     [macros_of fakeregfile_64x64]

set x [expr {$core_x + $buffers_west * $scale_x}]
foreach name $basis_buffers {
    lassign [macro_size $name] width height
    set x [expr {$x + $macro_channel}]
    put_macro $name $x [expr {$core_top - $height}]
    set x [expr {$x + $width}]
}

# The received buffers are stacked with a gap of about a row. Abutted, the
# upper macro's lowest pin lies 0.048 um from the lower macro's M4
# obstruction, which no route can clear.
set x [expr {$x + $macro_channel}]
set top $core_top
foreach name $received_buffers {
    lassign [macro_size $name] width height
    set top [expr {$top - $height}]
    put_macro $name $x $top
    set top [expr {$top - $row_height}]
}
set x [expr {$x + $width}]

# Factor banks: one for each rotation cell, spread along the north edge of
# the rotation region west of the keep-out.
set rotation_x [expr {max($core_x + $rotation_west * $scale_x, $x + $macro_channel)}]
set span [expr {($keepout_x - $rotation_x) / [llength $factor_banks]}]
set index 0
foreach name $factor_banks {
    lassign [macro_size $name] width height
    set x [expr {$rotation_x + $index * $span + ($span - $width) / 2}]
    put_macro $name $x [expr {$core_top - $height}]
    incr index
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lassign $corners left bottom right upper
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        error "macro $name is not placed"
    }
    if {$left < $core_x - 1e-6 || $bottom < $core_y - 1e-6 || $right > $core_right + 1e-6 || $upper > $core_top + 1e-6} {
        error "macro $name at $corners lies outside the core"
    }
    if {$right > $keepout_x && $upper > $keepout_y} {
        error "macro $name at $corners enters the keep-out"
    }
    foreach {other box} $placed {
        lassign $box other_left other_bottom other_right other_upper
        if {$left < $other_right && $other_left < $right && $bottom < $other_upper && $other_bottom < $upper} {
            error "macro $name overlaps $other"
        }
    }
    $inst setPlacementStatus FIRM
    lappend placed $name $corners
}
if {[llength $placed] != 2 * (4 + [llength $factor_banks])} {
    error "expected [expr {4 + [llength $factor_banks]}] macros, found [expr {[llength $placed] / 2}]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each edge's pins are spread over the edge of the region that uses them, in
# bus order, alternating between the edge's two layers. A pin is one wire
# wide and runs 0.2 um into the die along its layer, or the router finds no
# access point on the side edges, where M4 and M6 run horizontally.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_edge {edge pins layers from to} {
    set count [llength $pins]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set layer [lindex $layers [expr {$index % 2}]]
        set width [um [[[$::db getTech] findLayer $layer] getWidth]]
        switch $edge {
            west  { set location [list 0 $along]; set size [list 0.2 $width] }
            east  { set location [list $::die_width $along]; set size [list 0.2 $width] }
            south { set location [list $along 0]; set size [list $width 0.2] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# West: transmit streams in the north, the received stream below, clock and
# reset between them.
set west_pins [concat \
    tx1_valid [bus tx1_i 16] [bus tx1_q 16] \
    tx2_valid [bus tx2_i 16] [bus tx2_q 16] \
    clk rst_n \
    rx_valid [bus rx_i 16] [bus rx_q 16]]
place_edge west [lreverse $west_pins] $pin_layers_vertical_edge \
    [expr {$core_y + 15 * $scale_y}] $core_top

set east_pins [concat out_valid [bus out_i 16] [bus out_q 16]]
place_edge east [lreverse $east_pins] $pin_layers_vertical_edge \
    $core_y [expr {$core_y + 31 * $scale_y}]

set south_pins [concat \
    reg_clk reg_rst_n reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] \
    reg_ack [bus reg_rdata 32] \
    scan_en [bus scan_in 8] [bus scan_out 8]]
place_edge south $south_pins $pin_layers_horizontal_edge \
    $core_x [expr {$core_x + 50 * $scale_x}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on an edge"
    }
}

# ------------------------------------------------------------------------------
# Taps and ties
# ------------------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -distance $tap_distance \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

repair_tie_fanout -separation 5 [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation 5 [get_lib_pins */[join $tie_high /]]

# ------------------------------------------------------------------------------
# Report and write
# ------------------------------------------------------------------------------

set report [open $report_dir/floorplan.txt w]
puts $report [format "%-28s %12.1f um2" "cell area with scan flops" $cell_area]
puts $report [format "%-28s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %12.3f" "die aspect" [expr {$die_width / $die_height}]]
puts $report [format "%-28s %12.3f" "core aspect" [expr {$core_width / $core_height}]]
puts $report [format "%-28s %12.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %12.2f um at %.2f, %.2f" "keep-out" $keepout_side $keepout_x $keepout_y]
foreach {name corners} $placed {
    puts $report [format "%-28s %s" $name $corners]
}
puts $report [format "%-28s %12d s" "stage" [expr {[clock seconds] - $start}]]
close $report

write_db $build_dir/floorplan.odb
