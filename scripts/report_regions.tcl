# ==============================================================================
# report_regions.tcl  Cell density of each floorplan region
# ==============================================================================

# Regions in um on the plan's 184 x 115 um core, scaled to the real core. The
# keep-out and the macros are taken out of each region's free area.
set regions {
    input         {{0 15 50 115}}
    register_port {{0 0 50 15}}
    buffers       {{50 31 104 115}}
    filter        {{50 0 140 31}}
    rotation      {{104 31 184 115} {140 0 169 31}}
    output        {{169 0 184 31}}
}

set region_block [ord::get_db_block]
set region_dbu   [$region_block getDbUnitsPerMicron]
set region_core  [$region_block getCoreArea]
set core_left    [expr {double([$region_core xMin]) / $region_dbu}]
set core_bottom  [expr {double([$region_core yMin]) / $region_dbu}]
set scale_x      [expr {double([$region_core dx]) / $region_dbu / 184.0}]
set scale_y      [expr {double([$region_core dy]) / $region_dbu / 115.0}]

proc overlap {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    set width [expr {min($a_right, $b_right) - max($a_left, $b_left)}]
    set height [expr {min($a_top, $b_top) - max($a_bottom, $b_bottom)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc box_um {box} {
    set scale $::region_dbu
    return [list [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
                 [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
}

# ------------------------------------------------------------------------------
# Occupied areas
# ------------------------------------------------------------------------------

set cell_boxes {}
set blocked_boxes {}
foreach inst [$region_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocked_boxes [box_um [$inst getBBox]]
    } elseif {![string match *WELLTAP* [$master getType]] && ![string match *ENDCAP* [$master getType]]} {
        lappend cell_boxes [box_um [$inst getBBox]]
    }
}
foreach blockage [$region_block getBlockages] {
    lappend blocked_boxes [box_um [$blockage getBBox]]
}

# ------------------------------------------------------------------------------
# Densities
# ------------------------------------------------------------------------------

set region_report [open $report_dir/regions.txt w]
puts $region_report [format "%-14s %10s %10s %8s" region "free um2" "cells um2" density]
foreach {name rectangles} $regions {
    set free 0.0
    set used 0.0
    foreach rectangle $rectangles {
        lassign $rectangle left bottom right top
        set box [list \
            [expr {$core_left + $left * $scale_x}] [expr {$core_bottom + $bottom * $scale_y}] \
            [expr {$core_left + $right * $scale_x}] [expr {$core_bottom + $top * $scale_y}]]
        set free [expr {$free + [overlap $box $box]}]
        foreach blocked $blocked_boxes {
            set free [expr {$free - [overlap $box $blocked]}]
        }
        foreach cell $cell_boxes {
            set used [expr {$used + [overlap $box $cell]}]
        }
    }
    puts $region_report [format "%-14s %10.1f %10.1f %7.1f%%" $name $free $used [expr {100.0 * $used / max($free, 1.0)}]]
}
close $region_report
