# ==============================================================================
# hook_check.tcl  One stage hook on a saved database
# ==============================================================================

read_db $::env(ODB)

# Timing libraries and constraints, for a hook that times the design
if {[info exists ::env(LIBERTY)]} {
    foreach library $::env(LIBERTY) {
        read_liberty $library
    }
}
if {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
}

# Planted faults
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    source $::env(BREAK)
}

source $::env(HOOK)
