# ==============================================================================
# cts_macros.tcl  SRAM clocks ahead of the register tree
# ==============================================================================

# Each SRAM is clocked about 0.7 ns before the flops that drive and capture
# it. The early edge gives the read data time to reach the flop beside the
# pins and covers the macro's input hold, which is longest at the slow corner.
# The tree builder turns these latencies into real skew and then drops them.
set sram_lead 0.7

set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {A_CLK A_BIST_CLK} {
            lappend clock_pins [get_pins [$inst getName]/$pin]
        }
    }
}
set_clock_latency -$sram_lead $clock_pins
puts "cts_macros: [llength $clock_pins] SRAM clock pins set $sram_lead ns early"
