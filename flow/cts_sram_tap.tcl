# ==============================================================================
# cts_sram_tap.tcl  SRAM clocks taken early from the register tree
# ==============================================================================

# Each SRAM is clocked about 0.7 ns before the flops that drive and capture
# it, for its input hold at the slow corner and for its read path. Delaying
# the whole register tree by that much kept a deep chain of buffers running
# even when every clock gate was shut, so the macros' clock pins are moved up
# the balanced tree instead, each to the tree net whose arrival lies nearest
# 0.7 ns ahead of the mean register arrival.
set sram_lead 0.7

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Mean arrival at the registers of clk
# ------------------------------------------------------------------------------

set sum   0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_s?dfr} [$master getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
set mean   [expr {$sum / $count}]
set target [expr {$mean - $sram_lead}]
puts [format "sram_tap: mean register arrival %.3f ns over %d flops, target %.3f ns" $mean $count $target]

# ------------------------------------------------------------------------------
# Tree nets that can serve as taps
# ------------------------------------------------------------------------------

# A tap is the input net of a buffer or inverter that the clk port reaches
# through buffers and inverters alone, so that no clock gate can stop a
# macro's clock, with the arrival and place of that cell. The tree builder
# may use inverters, so only nets behind an even number of them carry the
# clock's own edge and serve as taps.
proc tree_cell_of {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A"} {
        return ""
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
        return [list $inst 0]
    }
    if {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
        return [list $inst 1]
    }
    return ""
}

set taps {}
set nets [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set cell [tree_cell_of $iterm]
        if {$cell eq ""} continue
        lassign $cell inst inverting
        if {!$inverted} {
            set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
            lassign [$inst getLocation] x y
            lappend taps [list $net $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || $output eq ""} {
            set output [$inst findITerm X]
        }
        if {[$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ $inverting}]]
        }
    }
}
puts "sram_tap: [llength $taps] tree nets with the clock's own edge"
if {[llength $taps] == 0} {
    error "sram_tap: no tap found on the clock tree"
}

# The new wire and load add about 0.06 ns to the tap's arrival.
set target [expr {$target - 0.06}]

# ------------------------------------------------------------------------------
# Move every macro's clock pins
# ------------------------------------------------------------------------------

# The wire from a tap to a macro can add up to 0.4 ns, more than any estimate
# from distance alone. Candidates are ranked by arrival error plus 0.1 ns for
# every 500 um of wire, and the first few are tried in turn: each is
# connected, timed, and the one whose measured lead lies nearest the target
# is kept. A macro moved later onto the same or an upstream net can still slow
# an earlier one by a few tens of picoseconds. A tap takes the two clock pins
# of a macro only while its fanout stays within the library's limit of 8.
set max_fanout 8
set tries      6
set tolerance  0.05

proc net_fanout {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

proc move_clock_pins {inst net} {
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] mx my
    set mx [expr {double($mx) / $dbu}]
    set my [expr {double($my) / $dbu}]

    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival tx ty
        if {[net_fanout $net] + 2 > $max_fanout} continue
        set distance [expr {abs($tx - $mx) + abs($ty - $my)}]
        lappend ranked [list [expr {abs($arrival - $target) + 0.1 * $distance / 500.0}] $net $arrival]
    }
    if {[llength $ranked] == 0} {
        error "sram_tap: no tap within the fanout limit for [$inst getName]"
    }
    set ranked [lsort -real -index 0 $ranked]

    set best       ""
    set best_error 1e9
    foreach candidate [lrange $ranked 0 [expr {$tries - 1}]] {
        lassign $candidate cost net arrival
        move_clock_pins $inst $net
        estimate_parasitics -placement
        set lead  [expr {$mean - [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]}]
        set error [expr {abs($lead - $sram_lead)}]
        if {$error < $best_error} {
            set best_error $error
            set best       [list $net $arrival $lead]
        }
        if {$error <= $tolerance} break
    }
    lassign $best net arrival lead
    move_clock_pins $inst $net
    puts [format "sram_tap: %-28s on %-24s tap arrival %.3f ns, lead %.3f ns" [$inst getName] [$net getName] $arrival $lead]
}

# ------------------------------------------------------------------------------
# Tree buffers left without a load
# ------------------------------------------------------------------------------

# A leaf buffer that clocked only macros drives nothing once they have moved,
# yet would still switch every cycle. It is removed, and so is a buffer above
# it that has nothing else left to drive. The tree is walked again from the
# port after each removal, since the removal destroys a net.
proc unloaded_tree_cell {block} {
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set cell [tree_cell_of $iterm]
            if {$cell eq ""} continue
            set inst   [lindex $cell 0]
            set output [$inst findITerm X]
            if {$output eq "NULL" || $output eq ""} {
                set output [$inst findITerm Y]
            }
            set driven [$output getNet]
            if {$driven eq "NULL" || [net_fanout $driven] == 0} {
                return $inst
            }
            lappend nets $driven
        }
    }
    return ""
}

set removed 0
while {[set inst [unloaded_tree_cell $block]] ne ""} {
    puts "sram_tap: removed [$inst getName], which drives nothing"
    set output [$inst findITerm X]
    if {$output eq "NULL" || $output eq ""} {
        set output [$inst findITerm Y]
    }
    set driven [$output getNet]
    odb::dbInst_destroy $inst
    if {$driven ne "NULL"} {
        odb::dbNet_destroy $driven
    }
    incr removed
}
puts "sram_tap: $removed tree cells without a load removed"

estimate_parasitics -placement

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    puts [format "sram_tap: %-28s clocked %.3f ns ahead of the mean register" [$inst getName] [expr {$mean - $arrival}]]
}
