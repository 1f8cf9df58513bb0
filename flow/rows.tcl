# ==============================================================================
# rows.tcl  Placement rows around the macros
# ==============================================================================

# The kit has no tap or end cap cells, so rows are only cut at the macros.
# A row whose edge comes within 2.5 um of a macro goes too, because the
# cells' n-well reaches past the row edge and would stand closer than 1.8 um
# to the macro's own n-well (rule NW.b1).
cut_rows -halo_width_x 2.5 -halo_width_y 2.5
