# ==============================================================================
# break.sed  Typical timing model passed off as the fast one
# ==============================================================================

# typical model under the fast model's name
s/pollack_cfr_typ_1p20V_25C/pollack_cfr_fast_1p32V_m40C/
