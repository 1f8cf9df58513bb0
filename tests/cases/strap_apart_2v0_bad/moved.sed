# The tie-high strap of ID bit 8 moves from beside its pair to the core's
# south-west corner, wherever the flow placed the pair.
s/^\(    - u_regport\.u_control\.u_revision\.u_high_0 sg13g2_tiehi + FIXED\) ( [0-9]* [0-9]* ) N ;/\1 ( 11520 11340 ) N ;/
