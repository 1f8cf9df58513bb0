# ==============================================================================
# eco_apply.tcl  Cell and pin edits on the routed release 1.0
# ==============================================================================

set project $::env(PROJECT_ROOT)
set reports $::env(ECO_REPORTS)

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

proc fail {message} {
    puts "ECO ERROR: $message"
    exit 1
}

proc filler {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Start positions
# ------------------------------------------------------------------------------

# Every start cell but the fillers is fixed, so that only new cells are placed.
# Fillers may give way to a new cell and are laid again at the end.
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
# Edits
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
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell type $master_name"
    }
    odb::dbInst_create $block $master $name
    odb::dbNet_create $block $net_name
    lappend ::new_cells $name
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

set new_cells    {}
set touched_nets {}

# Incremental session of the place-and-route program, from the tool hooks
source $::env(ECO_ROUTE_TCL)

eco_session_begin
source $::env(EDITS)
global_connect

puts "new cells: [llength $new_cells]"
puts "nets with changed pins: [llength [lsort -unique $touched_nets]]"

# ------------------------------------------------------------------------------
# Place and route the change
# ------------------------------------------------------------------------------

set result [eco_place_and_route]
puts "placed and routed: $result"

foreach name $new_cells {
    set inst [find_inst $name]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fail "new cell $name could not be placed"
    }
}

# ------------------------------------------------------------------------------
# Timing of the changed cones
# ------------------------------------------------------------------------------

# Worst setup and hold slack of the paths through a new cell, at both corners
proc cone_slack {kind} {
    set worst 1e9
    foreach corner {slow fast} {
        set paths [find_timing_paths -through [get_pins eco_*/*] -path_delay $kind \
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

# Repair touches the new cells alone: every release 1.0 cell is held as it is.
if {$setup < $setup_margin || $hold < $hold_margin} {
    puts "changed cones miss timing: repair of the new cells"
    set held {}
    foreach inst [$block getInsts] {
        if {![string match eco_* [$inst getName]] && ![filler $inst]} {
            lappend held [$inst getName]
        }
    }
    set_dont_touch [get_cells $held]
    eco_session_begin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    puts "placed and routed after repair: [eco_place_and_route]"
    unset_dont_touch [get_cells $held]
    eco_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
    set setup [cone_slack max]
    set hold  [cone_slack min]
    puts [format "changed cones after repair: setup %.3f ns, hold %.3f ns" $setup $hold]
    if {$setup < $setup_margin || $hold < $hold_margin} {
        fail [format "the changed cones miss timing after repair: setup %.3f ns, hold %.3f ns" $setup $hold]
    }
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
