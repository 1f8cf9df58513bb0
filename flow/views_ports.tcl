# ==============================================================================
# views_ports.tcl  Input ports that drive nothing in the block
# ==============================================================================

read_db $::env(ODB)

set listing [open $::env(VIEWS_UNLOADED) w]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        puts $listing [$bterm getName]
    }
}
close $listing
