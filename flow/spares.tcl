# ==============================================================================
# spares.tcl  Spare clusters on a lattice, before detailed placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set plan_file [file join [file dirname [info script]] spares.plan]
set handle    [open $plan_file]
set plan      [read $handle]
close $handle

set spare_types {}
foreach line [split $plan \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    switch -- [lindex $words 0] {
        ""            { }
        spare         { lappend spare_types [lindex $words 1] [lindex $words 2] }
        spare_tie     { lassign [lrange $words 1 2] tie_type tie_fanout }
        spare_lattice { lassign [lrange $words 1 2] rows columns }
        default       { error "spares: unread line in $plan_file: $line" }
    }
}
if {![llength $spare_types] || ![info exists tie_type] || ![info exists rows]} {
    error "spares: $plan_file lacks the mix, the tie cell or the lattice"
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell type $name"
    }
    return $master
}

# ------------------------------------------------------------------------------
# Band between the macro rows
# ------------------------------------------------------------------------------

# The band runs between the hard keep-outs in front of the south and the north
# macro row, over the core's width.
set die_middle  [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top    [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set ::covered [lmap box $macros { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend ::covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] < $die_middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}

set step_x [expr {double([$core xMax] - [$core xMin]) / ($columns - 1)}]
set step_y [expr {double($band_top - $band_bottom) / ($rows - 1)}]
puts [format "spares: band %.2f to %.2f um, lattice %.1f x %.1f um" \
          [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] \
          [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

# A site over a macro or a hard keep-out, or within 5 um of a macro's side, is
# left out, since no row remains there.
proc covered {x y} {
    set margin [expr {5 * [[ord::get_db_block] getDefUnits]}]
    foreach box $::covered {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Row and column numbers of the same parity, west to east and south to north.
# The rows below and above the band keep only the sites in the gaps of the
# macro rows: the south-west pin gap and the north gap between the
# phase-to-I/Q and excess-gain tables, whose logic reaches the core's top edge.
set sites {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row -1} {$row <= $rows} {incr row} {
        if {($row + $column) % 2} {
            continue
        }
        set x [expr {round([$core xMin] + $column * $step_x)}]
        set y [expr {min([$core yMax], max([$core yMin], round($band_bottom + $row * $step_y)))}]
        if {![covered $x $y]} {
            lappend sites [list $x $y]
        }
    }
}
set lattice_sites [llength $sites]

# Channels between neighbouring macros of a row are soft keep-outs where the
# clock tree and repair may still place buffers, after the clusters are set and
# beyond the lattice's reach. Each channel gets one more site at its mouth.
foreach west $macros {
    foreach east $macros {
        set gap [expr {[$east xMin] - [$west xMax]}]
        if {[$east yMin] != [$west yMin] || $gap <= 0 || $gap > 50 * $dbu} {
            continue
        }
        set y [expr {[$west yMin] < $die_middle ? $band_bottom : $band_top}]
        lappend sites [list [expr {([$west xMax] + [$east xMin]) / 2}] $y]
    }
}
set sites [lsort -integer -index 0 $sites]
puts "spares: [llength $sites] sites, $lattice_sites on the lattice and [expr {[llength $sites] - $lattice_sites}] at channel mouths"

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Every cell of a cluster starts on its site and the detailed placement moves
# it to the nearest free place. The cells and the tie nets are kept from every
# repair, and the spare flops, with their clock input on a tie net, stay off
# the clock tree and the scan chains.
set logic_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr logic_cells
    }
}

set cluster 0
set spare_count 0
foreach site $sites {
    lassign $site x y
    set prefix [format "spare_c%02d" $cluster]
    set cells  {}
    set inputs {}
    foreach {type count} $spare_types {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [master $type] ${prefix}_[string range $type 7 end]_[string index abcdefgh $k]]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend cells $inst
            incr spare_count
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }

    # Inputs shared out over the fewest tie-low cells
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    set tie_nets {}
    for {set k 0} {$k < $ties} {incr k} {
        set name ${prefix}_tie_[string index abcdefgh $k]
        set inst [odb::dbInst_create $block [master $tie_type] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend cells $inst
        set net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend tie_nets $net
    }
    set k 0
    foreach iterm $inputs {
        $iterm connect [lindex $tie_nets [expr {$k % $ties}]]
        incr k
    }

    # Held only once wired, since a held cell refuses new connections
    foreach object [concat $cells $tie_nets] {
        $object setDoNotTouch 1
    }
    incr cluster
}

puts [format "spares: %d clusters, %d spares (%.2f%% of %d logic cells)" \
          $cluster $spare_count [expr {100.0 * $spare_count / $logic_cells}] $logic_cells]
