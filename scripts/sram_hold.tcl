# ==============================================================================
# sram_hold.tcl  Hold slack into the SRAM input pins at one corner
# ==============================================================================

# Environment: CORNER (slow_1p08V_125C or fast_1p32V_m40C), SRAM_CORNER,
# DEF, SPEF, SDC. Prints the worst hold slack of each macro's input pins.

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::env(CORNER).lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$::env(SRAM_CORNER).lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set worst_all 1e9
foreach inst [get_cells -hierarchical *u_macro] {
    set name [get_full_name $inst]
    set pins [get_pins -of_objects $inst -filter "direction == input"]
    set worst 1e9
    set count 0
    foreach pin $pins {
        set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < $worst} { set worst $slack }
            incr count
        }
    }
    if {$worst < $worst_all} { set worst_all $worst }
    puts [format "%-28s %4d timed input pins, worst hold slack %7.3f ns" $name $count $worst]
}
puts [format "worst hold slack into SRAM pins at %s: %.3f ns" $::env(CORNER) $worst_all]
