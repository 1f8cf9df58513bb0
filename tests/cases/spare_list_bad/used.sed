# Spare flop spare_c05_dfrbp_1_b marked as used in a copy of the inventory
s/^\(spare_c05_dfrbp_1_b\t.*\t\)tied\t-$/\1used\tCLK=clknet_leaf_1_clk/
