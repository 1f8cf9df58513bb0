# ==============================================================================
# break.tcl  Three planted faults for the floorplan check
# ==============================================================================

set block [ord::get_db_block]

# delay-line macro turned R0 in place, its pins facing the south edge
foreach inst [$block getInsts] {
    if {[string match "u_delay_ram?u_macro" [$inst getName]]} {
        set box [$inst getBBox]
        set lx  [$box xMin]
        set ly  [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $lx - [[$inst getBBox] xMin]}] [expr {$y + $ly - [[$inst getBBox] yMin]}]
        $inst setPlacementStatus FIRM
    }
}

# sym_valid moved from the west edge to the south edge
set bpin  [lindex [[$block findBTerm sym_valid] getBPins] 0]
set layer [[[$block getDataBase] getTech] findLayer Metal2]
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin $layer 40000 0 40240 800

# one scan link cut in the middle of a chain
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
[[lindex $flops [expr {[llength $flops] / 2}]] findITerm SCD] disconnect
