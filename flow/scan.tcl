# ==============================================================================
# scan.tcl  Scan flop swap and chain stitching by clock gate
# ==============================================================================

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

# Buffers, inverters and clock gates pass a signal on. Each is followed to the
# net on its input, so a clock pin is traced to its port and a synchronizer's
# input to the flop or port that drives it.
proc pass_through_input {inst} {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        return [$inst findITerm CLK]
    }
    if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
        return [$inst findITerm A]
    }
    return NULL
}

proc net_source {net} {
    set visited 0
    while {$net ne "NULL" && $visited < 64} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list port [[lindex $ports 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {none {}}
        }
        set inst [$driver getInst]
        set input [pass_through_input $inst]
        if {$input eq "NULL"} {
            return [list inst [$inst getName]]
        }
        set net [$input getNet]
        incr visited
    }
    return {none {}}
}

proc clock_domain {inst} {
    global clock_source_of_net
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set key [$net getName]
    if {![info exists clock_source_of_net($key)]} {
        lassign [net_source $net] kind name
        set clock_source_of_net($key) [expr {$kind eq "port" ? $name : ""}]
    }
    return $clock_source_of_net($key)
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# A first stage samples a reset pin, or a flop of the other domain through
# nothing but buffers and inverters.
proc is_first_stage {inst domain} {
    lassign [net_source [[$inst findITerm D] getNet]] kind name
    if {$kind eq "port"} {
        return [expr {$name in {rst_n reg_rst_n}}]
    }
    if {$kind eq "inst"} {
        set source [$::block findInst $name]
        if {[is_scan_flop $source]} {
            return [expr {[clock_domain $source] ne $domain}]
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# OpenROAD's scan replacement fails on ASAP7, and swapMaster needs identical
# pins, so each flop is rebuilt under its own name with the scan master.
proc scan_swap {} {
    set db [ord::get_db]
    set scan_enable [[$::block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$::block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $::scan_swap $old_master]} continue
        set master [$db findMaster [dict get $::scan_swap $old_master]]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $::block $master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr count
    }
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
            error "[$inst getName] keeps the non-scan flop $master"
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# A shift path between registers of two clock gates sees the skew between
# their branches, and hold repair pays for it. Ordered by location alone, 4,500
# of the 5,400 endpoints that the tree stage repaired were such scan inputs
# (run 18). A chain therefore takes every register of one gate before the next
# gate, and the gates below one unit gate in a row. A gate's registers follow
# a serpentine over bands of rows, and the gates of a unit gate follow each
# other by nearest centre.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [[$driver getInst] getName]
}

proc order_serpentine {insts band} {
    set rows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend rows [expr {$y / $band}] [list $inst $x]
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}[lmap item $sorted {lindex $item 0}]
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc order_by_gate {insts} {
    set band [expr {int($::scan_band * [$::block getDbUnitsPerMicron])}]
    set groups {}
    foreach inst $insts {
        dict lappend groups [clock_gate_of $inst] $inst
    }

    # Gates below one unit gate, or ungated, form a family
    set families {}
    dict for {gate members} $groups {
        set parent ""
        if {$gate ne ""} {
            set parent [clock_gate_of [$::block findInst $gate]]
        }
        dict lappend families $parent $gate
    }

    # Families from west to east by the centre of their registers
    set family_order {}
    dict for {parent gates} $families {
        set members {}
        foreach gate $gates {
            lappend members {*}[dict get $groups $gate]
        }
        lappend family_order [list $parent [lindex [centre_of $members] 0]]
    }

    set order {}
    set gate_count 0
    foreach entry [lsort -integer -index 1 $family_order] {
        set pending {}
        foreach gate [dict get $families [lindex $entry 0]] {
            lappend pending [list $gate {*}[centre_of [dict get $groups $gate]]]
        }
        set pending [lsort -integer -index 1 $pending]
        lassign [lrange [lindex $pending 0] 1 2] last_x last_y
        while {[llength $pending]} {
            set best 0
            set best_distance inf
            for {set index 0} {$index < [llength $pending]} {incr index} {
                lassign [lindex $pending $index] gate x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $pending $best] gate last_x last_y
            set pending [lreplace $pending $best $best]
            lappend order {*}[order_serpentine [dict get $groups $gate] $band]
            incr gate_count
        }
    }
    return $order
}

# Consecutive equal shares of the ordered flops, one share a chain
proc split_order {order count} {
    set total [llength $order]
    set shares {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend shares [lrange $order $first $last]
    }
    return $shares
}

proc gate_changes {flops} {
    set changes 0
    set previous [clock_gate_of [lindex $flops 0]]
    foreach inst [lrange $flops 1 end] {
        set gate [clock_gate_of $inst]
        if {$gate ne $previous} {
            incr changes
        }
        set previous $gate
    }
    return $changes
}

proc connect_chain {index flops domain} {
    # A first stage of a synchronizer may not drive the scan output.
    set last [lindex $flops end]
    if {[is_first_stage $last $domain]} {
        for {set position [expr {[llength $flops] - 2}]} {$position >= 0} {incr position -1} {
            set candidate [lindex $flops $position]
            if {![is_first_stage $candidate $domain]} break
        }
        set flops [lreplace $flops $position $position]
        lappend flops $candidate
    }

    # Both scan ports get a buffer next to their pin, as the functional ports
    # did from buffer_ports.
    set port [$::block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $::block "scan_in\[$index\]"]
        $port connect $port_net
    }
    set net [odb::dbNet_create $::block "scan_in_buffered_$index"]
    port_buffer scan_in_buffer_$index $port $port_net $net
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "scan_net_[$inst getName]"]
            $output connect $net
        }
    }

    # The output port was tied low in the RTL. The tie goes, and the chain's
    # last flop drives the port.
    set port [$::block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    port_buffer scan_out_buffer_$index $port $net $port_net
}

proc port_buffer {name port input output} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin [$port getBBox]
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc scan_stitch {core_chains register_chain} {
    set core_flops {}
    set register_flops {}
    foreach inst [$::block getInsts] {
        if {![is_scan_flop $inst]} continue
        set domain [clock_domain $inst]
        switch $domain {
            clk     { lappend core_flops $inst }
            reg_clk { lappend register_flops $inst }
            default { error "[$inst getName] is clocked from '$domain', not from clk or reg_clk" }
        }
    }

    set report [open $::report_dir/scan_chains.txt w]
    set index 0
    foreach share [split_order [order_by_gate $core_flops] $core_chains] {
        connect_chain $index $share clk
        puts $report [format "chain %d  clk      %6d flops %4d gate changes" $index [llength $share] [gate_changes $share]]
        incr index
    }
    set share [order_by_gate $register_flops]
    connect_chain $register_chain $share reg_clk
    puts $report [format "chain %d  reg_clk  %6d flops %4d gate changes" $register_chain [llength $share] [gate_changes $share]]
    close $report
}
