# ==============================================================================
# break.sed  Abstract with every failing kind of difference and two listed
# ==============================================================================

# outline one row taller
s/^\(  SIZE [0-9.]* BY \)[0-9.]*/\1975.24/
# pin renamed
s/^  PIN sym_valid$/  PIN sym_strobe/
s/^  END sym_valid$/  END sym_strobe/
# two pins swapped in order, each then with the other's shapes
s/^  PIN bist_done$/  PIN bist_swap/
s/^  END bist_done$/  END bist_swap/
s/^  PIN bist_fail$/  PIN bist_done/
s/^  END bist_fail$/  END bist_done/
s/^  PIN bist_swap$/  PIN bist_fail/
s/^  END bist_swap$/  END bist_fail/
# pin shape moved to the die's corner
/^  PIN iq_valid$/,/^  END iq_valid$/s/RECT .*;/RECT  0 0 0.2 0.72 ;/
# pin direction changed
/^  PIN reg_ack$/,/^  END reg_ack$/s/DIRECTION OUTPUT/DIRECTION INOUT/
# antenna figure of wiring changed, listed only
/^  PIN reg_req$/,/^  END reg_req$/s/\(ANTENNAPARTIALMETALAREA \)[0-9.]*\( LAYER Metal2\)/\199.000000\2/
# Metal1 obstruction pulled back from the north edge, listed only
/^  OBS$/,/^  END$/{/LAYER Metal1 ;/{n;s/RECT .*;/RECT  0 0 1942.92 900 ;/}}
# TopMetal2, the chip's layer, obstructed at the south-west corner
s/^  OBS$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;/
