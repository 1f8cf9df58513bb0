# ==============================================================================
# sram_256x32.sed  Functional access guarded by the test enable alone
# ==============================================================================

# The functional and table ports then stay open up to the cycle in which the
# test enable rises, and the delay line's write lands next to that change.
s/(table_en | func_en) & ~bist_busy;/(table_en | func_en) \& ~bist_en;/
