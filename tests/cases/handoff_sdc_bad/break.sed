# ==============================================================================
# break.sed  Hand-off constraints broken in several ways
# ==============================================================================

# composite output delays on a misspelt bus, which leaves those outputs unconstrained
s/get_ports {iq_valid iq_data\[\*\]}/get_ports {iq_valid iq_sample*}/
# hold uncertainty 30 ps above the specification's
s/^set_clock_uncertainty -hold 0\.05 /set_clock_uncertainty -hold 0.08 /
