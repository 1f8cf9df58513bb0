# ==============================================================================
# eco_route.tcl  Incremental place and route of an ECO
# ==============================================================================

# The place-and-route program keeps the changed cells and nets of a session:
# the first call opens it before the edits, the second places the new cells,
# routes the changed nets to the end and extracts them, and the global
# router's end of session closes it.
proc eco_session_begin {} {
    follow_edits
}

proc eco_place_and_route {} {
    set result [follow_edits -detailed]
    global_route -end_incremental
    return $result
}

# Parasitics of the ECO'd database for the cone checks, from the kit's
# extraction rules, with the place-and-route program's timing extraction
proc eco_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
