# ==============================================================================
# revision_keep.tcl  Outline, then the revision straps held
# ==============================================================================

source [file join [file dirname [info script]] outline.tcl]

# The floorplan removes cells that drive nothing, and repair after global
# placement replaces tie cells by new ones beside their loads. Both would take
# the revision straps, so every tie cell of the pairs is held as synthesized.
set straps [get_cells -hierarchical u_regport.u_control.u_revision.*]
if {[llength $straps] != 16} {
    error "revision_keep: [llength $straps] revision strap cells, 16 expected"
}
set_dont_touch $straps
puts "revision strap cells held: [llength $straps]"
