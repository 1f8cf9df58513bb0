# ==============================================================================
# synth.tcl  Synthesis of pollack_cfr at the slow corner
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Scan flops come in at the floorplan and delay cells only with hold repair.
# The clock gates that the RTL places stay, and no others are made.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, and equal or constant ones stay,
# so that the sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists ::env(CARRIERS)] && $::env(CARRIERS) ne ""} {
    read_rtl -top pollack_cfr -parameter CARRIERS=$::env(CARRIERS) {*}$::env(SYNTH_RTL)
} else {
    read_rtl -top pollack_cfr {*}$::env(SYNTH_RTL)
}
link_design pollack_cfr

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An always-enabled clock gate would be folded away without this.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $::env(SYNTH_STAGES)

report_results                > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage             > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate               > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20  > $::env(SYNTH_REPORTS)/synth_paths.txt
report_memories               > $::env(SYNTH_REPORTS)/synth_memories.txt

write_netlist $::env(SYNTH_NETLIST)
