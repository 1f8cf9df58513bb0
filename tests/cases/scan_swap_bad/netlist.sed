# ==============================================================================
# netlist.sed  Scan inputs 0 and 1 swapped at their buffers
# ==============================================================================

s/(scan_in\[0\])/(scan_in_swapped)/
s/(scan_in\[1\])/(scan_in[0])/
s/(scan_in_swapped)/(scan_in[1])/
