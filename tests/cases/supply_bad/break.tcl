# ==============================================================================
# break.tcl  Array supply pin of the delay-line macro left open
# ==============================================================================

# As if the global connection had no pattern for VDDARRAY!
set block [ord::get_db_block]
[[$block findInst u_delay_ram.u_macro] findITerm VDDARRAY!] disconnect
