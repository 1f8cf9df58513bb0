# ==============================================================================
# eco2_apply.tcl  Revision straps and spare cells on the routed release 1.1
# ==============================================================================

set project $::env(PROJECT_ROOT)

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db  $::env(START_ODB)
read_sdc $::env(START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $project/flow/layers.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc fail {message} {
    puts "ECO ERROR: $message"
    exit 1
}

proc filler {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "no cell type $name"
    }
    return $master
}

# ------------------------------------------------------------------------------
# Start positions
# ------------------------------------------------------------------------------

# Every start cell but the fillers is held, so that only new cells are placed.
set start_count 0
foreach inst [$block getInsts] {
    if {[filler $inst]} {
        continue
    }
    set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
    incr start_count
}
puts "start cells held: $start_count"

# ------------------------------------------------------------------------------
# Edits of the ECO file
# ------------------------------------------------------------------------------

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    fail "no cell $name in the start layout"
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    fail "no net $name in the start layout"
}

proc eco_cell {name net_name master_name} {
    set block [ord::get_db_block]
    odb::dbInst_create $block [master $master_name] $name
    odb::dbNet_create $block $net_name
    lappend ::new_cells $name
    lappend ::new_nets $net_name
}

proc eco_connect {inst_name pin net_name} {
    set inst  [find_inst $inst_name]
    set net   [find_net $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
}

# Spare plan of the ECO file
proc spare {type count} {
    lappend ::spare_types $type $count
}
proc spare_tie {type fanout} {
    set ::spare_tie [list $type $fanout]
}
proc spare_lattice {rows columns} {
    set ::spare_lattice [list $rows $columns]
}
proc spare_reach {um} {
    set ::spare_reach $um
}
proc spare_spread {um} {
    set ::spare_spread $um
}

set new_cells    {}
set new_nets     {}
set touched_nets {}
set spare_types  {}

# Incremental session of the place-and-route program, from the tool hooks
source $::env(ECO_ROUTE_TCL)

eco_session_begin
source $::env(EDITS)

# A strap that drives no bit keeps its output open.
set open_straps 0
foreach name $new_nets {
    set net [find_net $name]
    if {[llength [$net getITerms]] == 1} {
        odb::dbNet_destroy $net
        incr open_straps
    }
}
puts "straps with an open output: $open_straps"

# ------------------------------------------------------------------------------
# Revision straps
# ------------------------------------------------------------------------------

# The straps stand together beside the read-data registers that they feed, each
# bit's pair side by side.
set sum_x 0
set sum_y 0
for {set bit 8} {$bit < 16} {incr bit} {
    lassign [[find_inst "u_regport.u_access.read_data_q\[$bit\]\$_DFFE_PP_"] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set strap_x [expr {$sum_x / 8}]
set strap_y [expr {$sum_y / 8}]
for {set bit 0} {$bit < 8} {incr bit} {
    foreach level {high low} {
        set inst [find_inst "u_regport.u_control.u_revision.u_${level}_$bit"]
        $inst setLocation $strap_x $strap_y
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

# The band runs between the keep-outs in front of the south and the north
# macro row, over the core's width.
set core [$block getCoreArea]
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top    [$core yMax]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] < $die_middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}

lassign $spare_lattice rows columns
set step_x [expr {double([$core xMax] - [$core xMin]) / ($columns - 1)}]
set step_y [expr {double($band_top - $band_bottom) / ($rows - 1)}]
puts [format "band %.2f to %.2f um, lattice %.1f x %.1f um" \
          [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] \
          [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

# A site is left out over a macro or a keep-out, and within 5 um of a macro's
# side, where no row remains.
proc over_macro {x y} {
    set margin [expr {5 * $::dbu}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Sites from west to east, each column from south to north
set sites {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row -1} {$row < $rows} {incr row} {
        if {($row + $column) % 2} {
            continue
        }
        set x [expr {round([$core xMin] + $column * $step_x)}]
        set y [expr {max([$core yMin], round($band_bottom + $row * $step_y))}]
        if {[over_macro $x $y]} {
            continue
        }
        lappend sites [list $x $y]
    }
}

# A channel between two macros of a row that holds logic (the clock's entry
# between the NCO macros) gets one more site at its mouth on the band's edge.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach west $macros {
    foreach east $macros {
        set gap [expr {[$east xMin] - [$west xMax]}]
        if {[$east yMin] != [$west yMin] || $gap <= 0 || $gap > 50 * $dbu} {
            continue
        }
        set held 0
        foreach inst [$block getInsts] {
            if {[filler $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= [$west xMax] && $x < [$east xMin] && $y >= [$west yMin] && $y < [$west yMax]} {
                incr held
            }
        }
        if {$held} {
            set y [expr {[$west yMin] < $die_middle ? $band_bottom : $band_top}]
            lappend sites [list [expr {([$west xMax] + [$east xMin]) / 2}] $y]
            puts [format "channel at %.1f um holds %d cells: one more site at its mouth" \
                      [expr {double([$west xMax]) / $dbu}] $held]
        }
    }
}
set sites [lsort -integer -index 0 $sites]

lassign $spare_tie tie_type tie_fanout
set spare_cells {}
set cluster 0
foreach site $sites {
    lassign $site x y
    set prefix [format "spare_c%02d" $cluster]
    set inputs {}
    foreach {type count} $spare_types {
        for {set k 0} {$k < $count} {incr k} {
            set name ${prefix}_[string range $type 7 end]_[string index abcdefgh $k]
            set inst [odb::dbInst_create $block [master $type] $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spare_cells $name
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }

    # Inputs shared out over the fewest tie cells
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    set tie_nets {}
    for {set k 0} {$k < $ties} {incr k} {
        set name ${prefix}_tie_[string index abcdefgh $k]
        set inst [odb::dbInst_create $block [master $tie_type] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend spare_cells $name
        lappend tie_nets $net
    }
    set k 0
    foreach iterm $inputs {
        $iterm connect [lindex $tie_nets [expr {$k % $ties}]]
        incr k
    }
    set site_of($prefix) $site
    incr cluster
}
puts "spare clusters: $cluster, spare cells with their ties: [llength $spare_cells]"
global_connect

# ------------------------------------------------------------------------------
# Place and route the change
# ------------------------------------------------------------------------------

puts "new cells: [expr {[llength $new_cells] + [llength $spare_cells]}]"
puts "nets with changed pins: [llength [lsort -unique $touched_nets]]"

set result [eco_place_and_route]
puts "placed and routed: $result"

# Each spare within its spread of the site
set spread [expr {$spare_spread * $dbu}]
set worst 0
set far {}
foreach name $spare_cells {
    set inst [find_inst $name]
    set cluster [string range $name 0 8]
    if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
        fail "cluster $cluster cannot be placed: $name has no place"
    }
    lassign $site_of($cluster) x y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $spread} {
        lappend far [format "%s %.1f um" $name [expr {double($distance) / $dbu}]]
    }
}
puts [format "largest distance of a spare from its site: %.1f um" [expr {double($worst) / $dbu}]]
if {[llength $far]} {
    puts "spares beyond $spare_spread um of their site: [join $far {, }]"
    fail "[llength $far] spare cells could not be placed within $spare_spread um of their cluster's site"
}

foreach name $new_cells {
    set inst [find_inst $name]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fail "new cell $name could not be placed"
    }
}

# ------------------------------------------------------------------------------
# Timing of the changed cones
# ------------------------------------------------------------------------------

# Worst setup and hold slack of the paths through a new logic cell, at both corners
proc cone_slack {kind} {
    set worst 1e9
    foreach corner {slow fast} {
        set paths [find_timing_paths -through [get_pins eco_revision_*/*] -path_delay $kind \
                       -corner $corner -group_path_count 1 -sort_by_slack]
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]

eco_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup [cone_slack max]
set hold  [cone_slack min]
puts [format "changed cones: setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < $setup_margin || $hold < $hold_margin} {
    fail [format "the changed cones miss timing: setup %.3f ns, hold %.3f ns" $setup $hold]
}

# ------------------------------------------------------------------------------
# Start cells kept
# ------------------------------------------------------------------------------

set moved 0
foreach name [array names start_place] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "removed start cell: $name"
        incr moved
        continue
    }
    lassign $start_place($name) x y orient status
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        puts "moved start cell: $name"
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved} {
    fail "$moved start cells moved or removed"
}

filler_placement $::env(FILL_CELLS)
check_placement

write_db $::env(OUT_ODB)
