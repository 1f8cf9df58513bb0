# ==============================================================================
# clock_report.tcl  Clock-gating share and port-register clock arrival
# ==============================================================================

# Environment: DEF, SPEF, SDC, CORNER (library corner of the cells), SRAM_CORNER,
# GATED_MIN (percent of flops that must sit behind a clock gate, default 90),
# BREAK (a Tcl file of planted faults, for the broken inputs).

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set gated_min [expr {[info exists ::env(GATED_MIN)] ? $::env(GATED_MIN) : 90.0}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_$::env(SRAM_CORNER).lib
}
read_liberty $platform/lib/sg13g2_stdcell_$::env(CORNER).lib
read_def $::env(DEF)
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    source $::env(BREAK)
}
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Flops behind clock gates
# ------------------------------------------------------------------------------

# Walk from a flop's clock pin up through buffers and inverters; the walk ends
# at a clock gate's output or at a port.
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return port }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match sg13g2_slgcp_* $name]} { return gate }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $name]} { return other }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return other }
        set net $input
    }
}

# A flop is known by the net on its clock pin, never by its name. A clock pin
# on a tie cell's net is an unused spare, counted apart and as ungated in the
# share of all flops; any other flop is a design flop, a spare that a change
# of metal has clocked among them.
proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set flops 0
set tied 0
set gated 0
set other 0
set clocked_spares {}
set tied_named {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?dfr} $master]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set clock_net [$clock_pin getNet]
    if {$clock_net ne "NULL" && [tie_driven $clock_net]} {
        incr tied
        if {![string match spare_* [$inst getName]]} {
            lappend tied_named [$inst getName]
        }
        continue
    }
    incr flops
    if {$clock_net eq "NULL"} {
        incr other
        continue
    }
    set source [clock_source $clock_net]
    switch $source {
        gate  { incr gated }
        other { incr other }
    }
    if {[string match spare_* [$inst getName]]} {
        lappend clocked_spares "[$inst getName] ([$clock_net getName], [expr {$source eq "gate" ? "gated" : "ungated"}])"
    }
}
if {$flops == 0} {
    puts "CLOCK REPORT FAIL  no flop found in $::env(DEF)"
    exit 1
}
set share     [expr {100.0 * $gated / $flops}]
set share_all [expr {100.0 * $gated / ($flops + $tied)}]
puts [format "clock gating: %d of %d design flops behind a clock gate (%.1f%%), %d behind other logic" \
          $gated $flops $share $other]
puts [format "clock gating: %d of %d flops with %d tied flops counted as ungated (%.1f%%)" \
          $gated [expr {$flops + $tied}] $tied $share_all]
puts "spare flops clocked, counted as design flops: [llength $clocked_spares][expr {[llength $clocked_spares] ? ": [join $clocked_spares {, }]" : ""}]"
if {[llength $tied_named]} {
    puts "flops with a tied clock not named as spares: [llength $tied_named]: [join [lrange $tied_named 0 9] {, }]"
}

# ------------------------------------------------------------------------------
# Clock arrival at the registers on port paths
# ------------------------------------------------------------------------------

# Every functional port is registered directly, with at most buffers between
# pin and flop, so the port registers are found by walking through buffers.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|clkbuf|dlygate)} [[$inst getMaster] getName]
}

proc flops_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[flops_after [$out getNet]]
                }
            }
        } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

proc flop_before {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return $inst }
        if {![is_buffer $inst]} { return "" }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { return "" }
    }
}

set port_flops {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] || $name in {clk reg_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_flops {*}[flops_after $net]
    } else {
        set flop [flop_before $net]
        if {$flop ne ""} { lappend port_flops $flop }
    }
}
set port_flops [lsort -unique $port_flops]

foreach clock {clk reg_clk} {
    set values {}
    foreach inst $port_flops {
        set pin [get_pins [$inst getName]/CLK]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne $clock} continue
        lappend values [get_property $pin arrival_max_rise]
    }
    if {[llength $values] == 0} {
        puts "CLOCK REPORT FAIL  no port register found on $clock"
        exit 1
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %3d port registers at %s: insertion delay %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
              $clock [llength $values] $::env(CORNER) $low $high $mean [expr {$high - $low}]]
}

if {$share < $gated_min} {
    puts [format "CLOCK REPORT FAIL  %.1f%% of design flops gated, at least %.1f%% wanted" $share $gated_min]
    exit 1
}
if {$share_all < $gated_min} {
    puts [format "CLOCK REPORT FAIL  %.1f%% of all flops gated with %d tied flops, at least %.1f%% wanted" \
              $share_all $tied $gated_min]
    exit 1
}
puts [format "CLOCK REPORT PASS  %.1f%% of design flops and %.1f%% of all flops gated" $share $share_all]
