# ==============================================================================
# pollack_cfr_views.sdc  Constraints for the block's timing views
# ==============================================================================

# A timing model counts the port's driving cell into every arc, so the main
# constraints are read here with set_driving_cell switched off. The integrating
# design supplies its own drivers.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

try {
    source [file join [file dirname [info script]] pollack_cfr.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
