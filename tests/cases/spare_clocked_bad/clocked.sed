# The clock pin of spare flop spare_c01_dfrbp_1_a moves from its tie-low net
# to the clk leaf nearest its cluster, behind the clock gate of the shaper's
# products; data, reset and outputs stay as they are.
s/ ( spare_c01_dfrbp_1_a CLK )//
s/^\(    - clknet_leaf_13__00293_ ( clkbuf_leaf_13__00293_ X )\)/\1 ( spare_c01_dfrbp_1_a CLK )/
