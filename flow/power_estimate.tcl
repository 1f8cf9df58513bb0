# ==============================================================================
# power_estimate.tcl  Netlist and estimated parasitics of one stage
# ==============================================================================

read_db $::env(ODB)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(STAGE_SDC)

# Wires from the placement, as the flow estimates them before routing
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)

report_wns -digits 3
report_worst_slack -min -digits 3
