# ==============================================================================
# cts_2v0.tcl  Clock tree hook of release 2.0, with spare flops
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spare flops held apart
# ------------------------------------------------------------------------------

# The SRAM taps aim at the mean clock arrival of every flop, and a spare flop,
# whose clock input is on a tie cell, has an infinite one. The spare flops are
# taken out while the taps are chosen and put back as they were, since nothing
# is placed in between. The tap script is an input of release 1.0 and stays as
# released.
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set spare_flops {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL" || [$clock getNet] eq "NULL" || ![tie_net [$clock getNet]]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            lappend pins [[$iterm getMTerm] getName] $net
            $net setDoNotTouch 0
        }
    }
    lappend spare_flops [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
                             [$inst getPlacementStatus] $pins]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

source [file join [file dirname [info script]] cts_sram_tap.tcl]

# Held again only once every flop is wired, since a held net refuses new pins
set held {}
foreach flop $spare_flops {
    lassign $flop name master location orient status pins
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus $status
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        lappend held $net
    }
    lappend held $inst
}
foreach object $held {
    $object setDoNotTouch 1
}
puts "cts_2v0: [llength $spare_flops] spare flops held apart from the SRAM taps"

# ------------------------------------------------------------------------------
# Constraints and repair, as in cts.tcl
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

with_output_to_variable wns { report_wns -digits 3 }
with_output_to_variable tns { report_tns -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
with_output_to_variable skew { report_clock_skew -digits 3 }
set timing [open $::env(REPORTS_DIR)/4_cts_timing.txt w]
puts $timing "after the clock tree and repair\n$wns\n$tns\n$hold\n$skew"
close $timing
