# ==============================================================================
# metal_trial.tcl  Metal-only change tried on a routed release copy
# ==============================================================================

set project $::env(PROJECT_ROOT)
set mode    $::env(TRIAL_MODE)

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
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc fail {message} {
    puts "TRIAL ERROR: $message"
    exit 1
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name in the start layout"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in the start layout"
    }
    return $net
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# A release may hold its straps and spares with dont_touch, which also bars
# an edit of their pins. The flag is lifted for the edit and set again before
# the route.
set held_objects {}

proc unhold {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held_objects $object
    }
}

proc hold_again {} {
    foreach object $::held_objects {
        $object setDoNotTouch 1
    }
    puts "dont_touch lifted for the edit and set again: [llength $::held_objects] cells and nets"
}

# Routed wire of a net in um, kept for each changed net before its first edit
proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {double([$wire getLength]) / [[ord::get_db_block] getDefUnits]}]
}

proc note_change {net} {
    set name [$net getName]
    if {![dict exists $::wire_before $name]} {
        dict set ::wire_before $name [wire_um $net]
    }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    unhold [$iterm getInst]
    unhold $old
    unhold $net
    if {$old ne "NULL"} {
        note_change $old
        $iterm disconnect
    }
    note_change $net
    $iterm connect $net
}

# Loads of a net, its driver aside
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Start positions
# ------------------------------------------------------------------------------

# The change adds, removes and moves no cell, fillers included.
foreach inst [$block getInsts] {
    set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "start cells: [array size start_place]"

source $::env(ECO_ROUTE_TCL)
eco_session_begin

set wire_before [dict create]

# ------------------------------------------------------------------------------
# Revision by the straps
# ------------------------------------------------------------------------------

# ID bit 8 + N comes from u_high_N or u_low_N of the strap wrapper, and the
# cell that the bit does not use has its output open. A bit that changes takes
# the other cell of its pair as driver and keeps its net, so only that net is
# routed again.
proc strap_state {} {
    set prefix u_regport.u_control.u_revision
    set state {}
    for {set index 0} {$index < 8} {incr index} {
        set driven {}
        foreach {level cell pin} [list 1 u_high_$index L_HI 0 u_low_$index L_LO] {
            set net [[pin_of [find_inst $prefix.$cell] $pin] getNet]
            if {$net ne "NULL" && [llength [net_loads $net]]} {
                lappend driven [list $index $level $net]
            }
        }
        if {[llength $driven] != 1} {
            fail "ID bit [expr {8 + $index}]: [llength $driven] straps of the pair drive a load"
        }
        lappend state [lindex $driven 0]
    }
    return $state
}

proc revision_of {state} {
    set value 0
    foreach entry $state {
        lassign $entry index level net
        incr value [expr {$level << $index}]
    }
    return $value
}

if {$mode eq "revision"} {
    set target $::env(TRIAL_REVISION)
    set state  [strap_state]
    set start_revision [revision_of $state]
    puts "start revision: $start_revision, target revision: $target"
    if {$target == $start_revision} {
        fail "the start layout already holds revision $target"
    }

    set prefix u_regport.u_control.u_revision
    foreach entry $state {
        lassign $entry index level net
        set wanted [expr {($target >> $index) & 1}]
        if {$wanted == $level} {
            continue
        }
        set old [expr {$level ? "u_high_$index" : "u_low_$index"}]
        set new [expr {$wanted ? "u_high_$index" : "u_low_$index"}]
        set old_pin [pin_of [find_inst $prefix.$old] [expr {$level ? "L_HI" : "L_LO"}]]
        set new_pin [pin_of [find_inst $prefix.$new] [expr {$wanted ? "L_HI" : "L_LO"}]]
        # Synthesis may leave the unused cell on a net of its own with no
        # load, which the change removes.
        foreach object [list [$old_pin getInst] [$new_pin getInst] $net] {
            unhold $object
        }
        set open_net [$new_pin getNet]
        if {$open_net ne "NULL"} {
            if {[llength [$open_net getITerms]] > 1 || [llength [$open_net getBTerms]]} {
                fail "$prefix.$new already drives [$open_net getName]"
            }
            $open_net setDoNotTouch 0
            $new_pin disconnect
            odb::dbNet_destroy $open_net
        }
        note_change $net
        $old_pin disconnect
        $new_pin connect $net
        puts "ID bit [expr {8 + $index}]: [$net getName] moved from $old to $new"
    }
}

# ------------------------------------------------------------------------------
# Spare flop on a clock leaf
# ------------------------------------------------------------------------------

# The cluster table names the nearest leaf of clk with room for each cluster.
# The cluster whose leaf is nearest is taken unless TRIAL_CLUSTER names one.
proc leaf_of_cluster {table wanted} {
    set best {}
    set stream [open $table]
    set header {}
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line "\t"]
        if {$header eq {}} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} {
            fail "$table: unread line: $line"
        }
        foreach key $header value $fields {
            set row($key) $value
        }
        if {$row(clock) ne "clk" || $row(leaf_kind) ne "nearest"} {
            continue
        }
        if {$wanted ne "" && $row(cluster) ne $wanted} {
            continue
        }
        if {$best eq {} || $row(sink_distance_um) < [lindex $best 2]} {
            set best [list $row(cluster) $row(leaf) $row(sink_distance_um) $row(leaf_driver) $row(clock_gate)]
        }
    }
    close $stream
    if {$best eq {}} {
        fail "$table: no clk leaf for cluster '$wanted'"
    }
    return $best
}

proc leaf_sinks {leaf} {
    set sinks {}
    foreach iterm [net_loads $leaf] {
        lappend sinks [[$iterm getInst] getName]
    }
    return $sinks
}

# Worst setup from and hold into registers, at both corners
proc register_slack {names} {
    set setup 1e9
    set hold  1e9
    foreach corner {slow fast} {
        foreach path [find_timing_paths -from [get_cells $names] -path_delay max -corner $corner \
                          -group_path_count 1 -sort_by_slack] {
            set setup [expr {min($setup, [get_property $path slack])}]
        }
        foreach path [find_timing_paths -to [get_cells $names] -path_delay min -corner $corner \
                          -group_path_count 1 -sort_by_slack] {
            set hold [expr {min($hold, [get_property $path slack])}]
        }
    }
    return [list $setup $hold]
}

proc slack_text {slacks} {
    format "setup %.3f ns from them, hold %.3f ns into them" {*}$slacks
}

if {$mode eq "spare_clock"} {
    set wanted [expr {[info exists ::env(TRIAL_CLUSTER)] ? $::env(TRIAL_CLUSTER) : ""}]
    lassign [leaf_of_cluster $::env(TRIAL_CLUSTERS) $wanted] cluster leaf_name reach driver gate
    set leaf [find_net $leaf_name]
    set loads [llength [net_loads $leaf]]
    puts "cluster spare_$cluster: leaf $leaf_name, driver $driver, gate $gate, $loads loads, nearest sink $reach um"
    if {$loads >= 8} {
        fail "leaf $leaf_name has no room: $loads loads"
    }
    eco_extract $rules
    set leaf_registers [leaf_sinks $leaf]
    puts "leaf $leaf_name before the change, [llength $leaf_registers] sinks: [slack_text [register_slack $leaf_registers]]"

    # The first spare flop of the cluster whose clock is still tied
    set prefix spare_$cluster
    set flop {}
    foreach suffix {a b} {
        set inst [find_inst ${prefix}_dfrbp_1_$suffix]
        set clock_net [[pin_of $inst CLK] getNet]
        if {$clock_net ne "NULL" && [string match "${prefix}_tie_*" [$clock_net getName]]} {
            set flop $inst
            break
        }
    }
    if {$flop eq {}} {
        fail "cluster $prefix has no spare flop with a tied clock"
    }
    set flop_name [$flop getName]

    # Clock on the leaf
    move_pin [pin_of $flop CLK] $leaf

    # The flop holds its own output: D takes Q, which then drives a net with
    # a load, as a used spare must, and nothing else toggles.
    set hold_net [odb::dbNet_create $block ${flop_name}_q]
    move_pin [pin_of $flop Q] $hold_net
    move_pin [pin_of $flop D] $hold_net

    # Reset input on the cluster's tie-high cell, whose output is open so far
    set tie_high [find_inst ${prefix}_tiehi_a]
    unhold $tie_high
    set high_pin [pin_of $tie_high L_HI]
    set high_net [$high_pin getNet]
    if {$high_net eq "NULL"} {
        set high_net [odb::dbNet_create $block ${prefix}_tiehi_a_net]
        $high_pin connect $high_net
    }
    move_pin [pin_of $flop RESET_B] $high_net

    puts "spare flop $flop_name: CLK on $leaf_name, D on its own Q ([$hold_net getName]),\
          RESET_B on [$high_net getName]"
    puts "clocked spare flop: $flop_name"
}

if {[dict size $wire_before] == 0} {
    fail "mode $mode changed no net"
}
hold_again

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------

set result [eco_place_and_route]
puts "placed and routed: $result"
puts "nets with changed pins: [dict size $wire_before]"
dict for {name before} $wire_before {
    puts [format "wire of %s: %.2f um before, %.2f um after" $name $before [wire_um [find_net $name]]]
}

# Revision read back from the routed straps
if {$mode eq "revision"} {
    set routed_revision [revision_of [strap_state]]
    puts "routed revision: $routed_revision"
    if {$routed_revision != $target} {
        fail "the routed straps give revision $routed_revision, not $target"
    }
}

# ------------------------------------------------------------------------------
# Start cells kept
# ------------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_place($name)]} {
        puts "added cell: $name"
        incr moved
        continue
    }
    lassign $start_place($name) x y orient master
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        puts "moved or changed cell: $name"
        incr moved
    }
}
if {[llength [$block getInsts]] != [array size start_place]} {
    incr moved
}
puts "cells added, moved or removed: $moved"
if {$moved} {
    fail "$moved cells added, moved or removed"
}

# ------------------------------------------------------------------------------
# Timing of the changed leaf
# ------------------------------------------------------------------------------

# The registers that were on the leaf, and the new flop, each after extraction
if {$mode eq "spare_clock"} {
    eco_extract $rules
    set leaf_slacks [register_slack $leaf_registers]
    set flop_slacks [register_slack [list $flop_name]]
    puts "leaf $leaf_name after the change, the same [llength $leaf_registers] sinks: [slack_text $leaf_slacks]"
    puts "spare flop $flop_name after the change: [slack_text $flop_slacks]"
    foreach slack [concat $leaf_slacks $flop_slacks] {
        if {$slack < 0} {
            fail "the changed leaf misses timing"
        }
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(OUT_ODB)

# The release DEF is written without routing obstructions, and its netlist
# without fillers, antenna diodes and other cells of layout alone.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(OUT_DEF)

set layout_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                incr signals
            }
        }
        if {[string match CORE_SPACER $type] || [string match CORE_ANTENNACELL $type]
            || [string match CORE_WELLTAP $type] || [string match ENDCAP* $type]
            || ([get_lib_cells -quiet [$master getName]] eq "" && !$signals)} {
            lappend layout_only [$master getName]
        }
    }
}
write_verilog $::env(OUT_NETLIST) -remove_cells $layout_only
