# ==============================================================================
# unmatched.sdc  An input budget on a port name that matches nothing
# ==============================================================================

# Appended to a copy of the constraints, so $core is already set.
set_input_delay {*}$core -max 3.5 [get_ports bist_strat]
