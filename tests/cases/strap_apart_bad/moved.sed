# The tie-high strap of ID bit 8 moves 19.2 um east of its pair, the only
# pair of release 1.2 that stands side by side.
s/^\(    - u_regport.u_control.u_revision.u_high_0 sg13g2_tiehi + PLACED\) ( 673920 635040 )/\1 ( 693120 635040 )/
