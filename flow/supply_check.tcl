# ==============================================================================
# supply_check.tcl  Stop on a supply pin or grid part left unconnected
# ==============================================================================

set block [ord::get_db_block]

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "supply_check: [llength $open_pins] supply pins have no net, such as [lindex $open_pins 0]"
}

# Every shape of both nets, the SRAM pins included, must reach the straps.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/supply_$net.rpt
}
puts "supply_check: every supply pin is on VDD or VSS and both grids are whole"
