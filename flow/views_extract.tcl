# ==============================================================================
# views_extract.tcl  Netlist and parasitics of the routed block
# ==============================================================================

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Fill and tap cells have no logic. Antenna diodes stay, since they load
# their nets and take part in LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
