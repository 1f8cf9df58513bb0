# ==============================================================================
# picture.tcl  Image of the placed layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF)

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
