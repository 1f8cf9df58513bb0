# ==============================================================================
# views_timing.tcl  Liberty timing model of the routed block
# ==============================================================================

# One corner per session
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN) $::env(VIEWS_LIBERTY)
