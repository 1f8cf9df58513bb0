# ==============================================================================
# cts.tcl  Constraints again and timing repair behind the clock tree
# ==============================================================================

# SRAM clocks first, so that repair sees their early edge
source [file join [file dirname [info script]] cts_sram_tap.tcl]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read once more before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

with_output_to_variable wns { report_wns -digits 3 }
with_output_to_variable tns { report_tns -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
with_output_to_variable skew { report_clock_skew -digits 3 }
set timing [open $::env(REPORTS_DIR)/4_cts_timing.txt w]
puts $timing "after the clock tree and repair\n$wns\n$tns\n$hold\n$skew"
close $timing
