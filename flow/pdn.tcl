# ==============================================================================
# pdn.tcl  Power grid of rails, straps and SRAM stripes
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Metal1 rails under the rows and TopMetal1 straps across the whole core.
# The straps are the block's supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4 over
# the full macro. Metal5 stripes cross them and meet the TopMetal1 straps.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_cells [[$inst getMaster] getName]
    }
}
set sram_cells [lsort -unique $sram_cells]

define_pdn_grid -macro -name sram -cells $sram_cells -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -spacing 4.00 -pitch 15.00 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
