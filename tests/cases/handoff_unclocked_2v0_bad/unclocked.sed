# The clock pin of spare flop spare_c01_dfrbp_1_a moves from its tie-low net
# to the core reset input, which is neither a clock nor a tie, in a copy of
# the netlist of release 2.0.
/^ sg13g2_dfrbp_1 spare_c01_dfrbp_1_a /,/;$/s/\.CLK([^)]*)/.CLK(rst_n)/
