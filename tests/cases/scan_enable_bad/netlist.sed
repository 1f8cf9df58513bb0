# ==============================================================================
# netlist.sed  Scan enable of the frame strobe flop tied low
# ==============================================================================

# The flop then takes its functional input while its chain shifts, which only
# the shift simulation can see.
/ \\u_frame\.sym_frame_q\$[^ ]* *(/,/\.SCE(/s/\.SCE([^()]*)/.SCE(1'b0)/
