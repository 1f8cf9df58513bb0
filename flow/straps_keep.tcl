# ==============================================================================
# straps_keep.tcl  Revision straps held through dead-logic removal
# ==============================================================================

# The cell of each pair that the revision leaves open drives nothing, and the
# floorplan's dead-logic removal would delete it. Both cells of every pair are
# held, because a later revision moves the bit onto the open one in metal.
set block [ord::get_db_block]

set pairs {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regport\.u_control\.u_revision\.u_(high|low)_([0-9]+)$} [$inst getName] -> level bit]} {
        $inst setDoNotTouch 1
        dict lappend pairs $bit $level
    }
}

if {[dict size $pairs] != 8} {
    error "straps_keep: [dict size $pairs] revision strap pairs in the netlist, 8 expected"
}
dict for {bit levels} $pairs {
    if {[lsort $levels] ne {high low}} {
        error "straps_keep: ID bit [expr {8 + $bit}] has the straps {$levels}, a tie-high and a tie-low cell expected"
    }
}
puts "straps_keep: 16 revision straps held"
