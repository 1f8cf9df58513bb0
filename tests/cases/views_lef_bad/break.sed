# ==============================================================================
# break.sed  Abstract wider than the die, with a pin renamed and one moved
# ==============================================================================

# outline wider than the die
s/^\(  SIZE \)[0-9.]* BY/\11950.00 BY/
# pin renamed
s/^  PIN bist_done$/  PIN bist_finished/
s/^  END bist_done$/  END bist_finished/
# pin moved to the die's corner
/^  PIN iq_valid$/,/^  END iq_valid$/s/RECT .*;/RECT  0 0 0.2 0.72 ;/
