# ==============================================================================
# power_breakdown.tcl  Power of every instance for each activity file
# ==============================================================================

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set reports $::env(REPORTS)

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

read_liberty $stdcell/sg13g2_stdcell_$::env(CORNER).lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram/${macro}_$::env(SRAM_CORNER).lib
}
read_verilog $::env(NETLIST)
link_design pollack_cfr
read_spef $::env(SPEF)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)

# Every flop pin but the clock, made quiet for the clock-only figure. Each pin
# keeps its duty, because the clock pin's internal power depends on the state.
# The duties are read before any is set, since each change of activity makes
# the next read propagate again.
set flops [get_cells -filter "ref_name =~ sg13g2_*df*"]
set flop_data_pins {}
foreach pin [get_pins -of_objects $flops] {
    set direction [get_property $pin direction]
    if {$direction eq "output" || ($direction eq "input" && ![get_property $pin is_register_clock])} {
        lappend flop_data_pins $pin
    }
}
puts "flops [llength $flops], quiet pins [llength $flop_data_pins]"

# ------------------------------------------------------------------------------
# Reports of each run
# ------------------------------------------------------------------------------

foreach {run activity} $::env(ACTIVITY) {
    read_saif -scope $::env(SCOPE) $activity
    puts "RUN $run"
    report_activity_annotation
    report_power -digits 8 > $reports/${run}_design.txt
    if {[string match *_window $run]} {
        report_power -instances [get_cells *] -digits 8 > $reports/${run}_instances.txt
        set duties {}
        foreach pin $flop_data_pins {
            lappend duties [lindex [get_property $pin activity] 1]
        }
        foreach pin $flop_data_pins duty $duties {
            set_power_activity -pins $pin -density 0 -duty $duty
        }
        report_power -instances $flops -digits 8 > $reports/${run}_flop_clock.txt
    }
    puts "END $run"
}
puts "POWER BREAKDOWN END"
