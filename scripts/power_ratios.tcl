# ==============================================================================
# power_ratios.tcl  Standard-cell power of each activity file
# ==============================================================================

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

read_liberty $stdcell/sg13g2_stdcell_$::env(CORNER).lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram/${macro}_$::env(SRAM_CORNER).lib
}
read_verilog $::env(NETLIST)
link_design pollack_cfr
read_spef $::env(SPEF)

# The functional mode holds scan_en low.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# One report for each run
# ------------------------------------------------------------------------------

foreach {run activity} $::env(ACTIVITY) {
    read_saif -scope $::env(SCOPE) $activity
    puts "RUN $run"
    report_activity_annotation
    report_power -digits 6
    puts "END $run"
}
