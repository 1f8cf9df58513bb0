# ==============================================================================
# straps.tcl  Revision strap pairs fixed beside their read logic
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set insts {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend insts [$iterm getInst]
        }
    }
    return $insts
}

# ------------------------------------------------------------------------------
# Obstacles
# ------------------------------------------------------------------------------

# Macros, every placement blockage (the soft channels too) and fixed cells
set ::obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        set box [$inst getBBox]
        lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Rows of orientation N only, so that both cells of a pair stand in R0 and the
# pin offsets of the limit's derivation hold.
set rows {}
foreach row [$block getRows] {
    if {[$row getOrient] eq "R0"} {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
    }
}

# ------------------------------------------------------------------------------
# Pairs
# ------------------------------------------------------------------------------

# Each pair abuts in the N row nearest to the loads of its bit, the strap in
# use on the side of the loads, and is fixed so that no later step moves or
# mirrors it.
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst u_regport.u_control.u_revision.u_high_$bit]
    set low  [$block findInst u_regport.u_control.u_revision.u_low_$bit]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "straps: ID bit [expr {8 + $bit}] lacks a strap of its pair"
    }

    set used {}
    foreach inst [list $high $low] {
        if {[llength [loads [output_net $inst]]]} {
            lappend used $inst
        }
    }
    if {[llength $used] != 1} {
        error "straps: ID bit [expr {8 + $bit}] is driven by [llength $used] straps, one expected"
    }
    set net    [output_net $used]
    set points [lmap load [loads $net] { centre $load }]
    set target_x [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}]
    set target_y [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]

    set width_high [[$high getMaster] getWidth]
    set width      [expr {$width_high + [[$low getMaster] getWidth]}]
    set height     [[$high getMaster] getHeight]

    # Candidate slots by Manhattan distance from the loads' centre
    set candidates {}
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1 site
        set dy [expr {abs($ry0 + $height / 2 - $target_y)}]
        if {$dy > 40 * $height} {
            continue
        }
        set x0 [expr {$rx0 + round(($target_x - $width / 2 - $rx0) / double($site)) * $site}]
        for {set step -40} {$step <= 40} {incr step} {
            set x [expr {$x0 + $step * $width}]
            if {$x < $rx0 || $x + $width > $rx1} {
                continue
            }
            lappend candidates [list [expr {$dy + abs($x + $width / 2 - $target_x)}] $x $ry0]
        }
    }
    set slot {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost x y
        if {[free $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
            set slot [list $x $y]
            break
        }
    }
    if {$slot eq ""} {
        error "straps: no free N row slot for the pair of ID bit [expr {8 + $bit}]"
    }
    lassign $slot x y

    if {($target_x > $x + $width / 2) == ($used eq $high)} {
        set west $low
        set east $high
    } else {
        set west $high
        set east $low
    }
    $west setLocation $x $y
    $east setLocation [expr {$x + [[$west getMaster] getWidth]}] $y
    foreach inst [list $west $east] {
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set strap_net [output_net $inst]
        if {$strap_net ne "NULL"} {
            $strap_net setDoNotTouch 1
        }
    }
    lappend ::obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]

    set nearest [tcl::mathfunc::min {*}[lmap p $points {
        expr {abs([lindex $p 0] - [lindex [centre $used] 0]) + abs([lindex $p 1] - [lindex [centre $used] 1])}
    }]]
    puts [format "straps: ID bit %d at %.2f %.2f um, R0, %s west, in use %s, %.1f um from its nearest load" \
              [expr {8 + $bit}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
              [lindex [split [$west getName] .] end] [lindex [split [$used getName] .] end] \
              [expr {double($nearest) / $dbu}]]
}
