# ==============================================================================
# place_report.tcl  Timing after detailed placement
# ==============================================================================

estimate_parasitics -placement
with_output_to_variable wns { report_wns -digits 3 }
with_output_to_variable tns { report_tns -digits 3 }
with_output_to_variable paths { report_checks -path_delay max -group_path_count 10 -format end }
set timing [open $::env(REPORTS_DIR)/3_5_place_dp_timing.txt w]
puts $timing "after detailed placement\n$wns\n$tns\n$paths"
close $timing
