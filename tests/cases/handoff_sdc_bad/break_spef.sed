# ==============================================================================
# break_spef.sed  One composite output net misnamed in the parasitics
# ==============================================================================

# the composite output net iq_data[4] named wrongly, which leaves it unannotated
s/^\(\*[0-9]* \)iq_data\[4\]$/\1iq_sample_4/
