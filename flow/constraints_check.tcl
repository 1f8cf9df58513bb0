# ==============================================================================
# constraints_check.tcl  Stop on constraints that match nothing or leave gaps
# ==============================================================================

# The flow keeps a rewritten copy of the constraints, which drops a name that
# matches nothing without a word. The project's file is read once more here
# and any such name stops the flow, as does an input, output or endpoint
# that no constraint reaches.
with_output_to_variable messages { read_sdc $::env(FLOW_SDC) }
set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|matches nothing|no objects}]
if {[llength $unmatched]} {
    puts [join $unmatched "\n"]
    error "constraints_check: [llength $unmatched] names in the constraints match nothing"
}

with_output_to_variable gaps { check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "constraints_check: the constraints leave gaps"
}
puts "constraints_check: every name matches, every input, output and endpoint is constrained"
