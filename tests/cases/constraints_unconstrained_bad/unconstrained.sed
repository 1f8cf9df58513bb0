# ==============================================================================
# unconstrained.sed  Output budget of sym_frame taken out
# ==============================================================================

/set_output_delay .* \[get_ports sym_frame\]$/d
