# ==============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]

set chains_per_clock {clk 7 reg_clk 1}
set ::column_width   40.0
set ::port_buffer    sg13g2_buf_2

# ------------------------------------------------------------------------------
# Registers by clock
# ------------------------------------------------------------------------------

proc is_scan_flop {master} {
    expr {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"}
}

proc is_clock_gate {master} {
    expr {[$master findMTerm GCLK] ne "NULL"}
}

proc is_repeater {master} {
    if {[$master isBlock]} {
        return 0
    }
    set cell [lindex [get_lib_cells [$master getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Flops whose clock pin the port reaches through buffers, inverters and clock gates.
proc clock_registers {port} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen  {}
    set flops {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[is_scan_flop $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
                lappend queue {*}[output_nets $inst]
            } elseif {[is_repeater $master]} {
                lappend queue {*}[output_nets $inst]
            }
        }
    }
    return $flops
}

set all_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
        dict set all_flops $inst 1
    }
}

set domain {}
dict for {clock count} $chains_per_clock {
    foreach inst [clock_registers $clock] {
        if {[dict exists $domain $inst]} {
            error "scan_stitch: [$inst getName] is clocked by both clocks"
        }
        dict set domain $inst $clock
    }
}
set unclocked [lmap inst [dict keys $all_flops] { expr {[dict exists $domain $inst] ? [continue] : [$inst getName]} }]
if {[llength $unclocked]} {
    error "scan_stitch: no clock port reaches [llength $unclocked] flops, such as [lindex $unclocked 0]"
}

# ------------------------------------------------------------------------------
# Units that stay together
# ------------------------------------------------------------------------------

# A synchronizer's first stage may feed its second stage alone, so the chain
# runs through its stages in order and never ends on a first stage.
proc driver_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

set groups {}
dict for {inst clock} $domain {
    if {[regexp {^(.*u_sync_[^.]*)\.} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}

set in_unit {}
set units   {}
dict for {group members} $groups {
    foreach first $members {
        if {[driver_inst [$first findITerm D]] in $members} {
            continue
        }
        set unit [list $first]
        set tail $first
        while {1} {
            set next ""
            foreach other $members {
                if {$other ni $unit && [driver_inst [$other findITerm D]] eq $tail} {
                    set next $other
                }
            }
            if {$next eq ""} {
                break
            }
            lappend unit $next
            set tail $next
        }
        lappend units $unit
        foreach inst $unit {
            dict set in_unit $inst 1
        }
    }
}
puts "scan_stitch: [dict size $groups] synchronizers kept in stage order"

dict for {inst clock} $domain {
    if {![dict exists $in_unit $inst]} {
        lappend units [list $inst]
    }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Columns of the core are walked west to east, up one column and down the
# next, and each clock's walk is cut into chains of equal length.
proc walk_key {unit} {
    set dbu    [[ord::get_db_block] getDefUnits]
    set origin [[[ord::get_db_block] getCoreArea] xMin]
    lassign [[lindex $unit 0] getLocation] x y
    set column [expr {int(($x - $origin) / ($::column_width * $dbu))}]
    list $column [expr {$column % 2 ? -$y : $y}]
}

set chains {}
set chain_clock {}
set index 0
dict for {clock count} $chains_per_clock {
    set keyed {}
    foreach unit $units {
        if {[dict get $domain [lindex $unit 0]] eq $clock} {
            lappend keyed [list {*}[walk_key $unit] $unit]
        }
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set total 0
    foreach entry $keyed {
        incr total [llength [lindex $entry 2]]
    }
    set done 0
    set piece 0
    set flops {}
    foreach entry $keyed {
        lappend flops {*}[lindex $entry 2]
        incr done [llength [lindex $entry 2]]
        if {$done >= ($piece + 1) * $total / double($count) && $piece < $count - 1} {
            dict set chains $index $flops
            dict set chain_clock $index $clock
            incr index
            incr piece
            set flops {}
        }
    }
    dict set chains $index $flops
    dict set chain_clock $index $clock
    incr index
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc add_buffer {name input output near} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::port_buffer] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set box [$near getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A net that nothing reads any more goes, with the cells that only drove it.
proc prune {net} {
    set block [ord::get_db_block]
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            prune $input
        }
    }
}

set tied_nets {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance"

dict for {chain flops} $chains {
    # scan input through a port buffer to the first flop
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set in_net   [odb::dbNet_create $block "scan_chain_${chain}_in"]
    add_buffer "scan_in_buffer_$chain" [port_net "scan_in\[$chain\]"] $in_net $in_port
    [[lindex $flops 0] findITerm SCD] connect $in_net

    # flop to flop
    set previous [lindex $flops 0]
    foreach inst [lrange $flops 1 end] {
        [$inst findITerm SCD] connect [output_net $previous Q]
        set previous $inst
    }

    # Last flop to the port through a buffer of its own. The RTL tied the
    # scan outputs low, and by now the tie may drive several of them on one net.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$out_port getNet]
    set out_net  [odb::dbNet_create $block "scan_chain_${chain}_out"]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        lappend tied_nets $old_net
    }
    $out_port connect $out_net
    add_buffer "scan_out_buffer_$chain" [output_net $previous Q] $out_net $out_port

    set index 0
    foreach inst $flops {
        puts $listing "$chain\t$index\t[$inst getName]"
        incr index
    }
    puts $report [format "chain %d  %-7s  %5d flops  first %s  last %s" $chain [dict get $chain_clock $chain] \
                      [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $listing
close $report

foreach net [lsort -unique $tied_nets] {
    prune $net
}

# Each output net takes its port's name again, from a tie net that kept it.
dict for {chain flops} $chains {
    set net   [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set named [$block findNet "scan_out\[$chain\]"]
    if {$named ne "NULL" && $named ne $net} {
        $named rename "scan_chain_${chain}_tie"
    }
    $net rename "scan_out\[$chain\]"
}
puts "scan_stitch: [dict size $chains] chains, [dict size $domain] flops"

# ------------------------------------------------------------------------------
# Timing after global placement
# ------------------------------------------------------------------------------

# The new scan ports and paths must all be timed.
with_output_to_variable gaps { check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "scan_stitch: the stitched chains leave untimed ports or endpoints"
}

estimate_parasitics -placement
with_output_to_variable wns { report_wns -digits 3 }
with_output_to_variable tns { report_tns -digits 3 }
set timing [open $::env(REPORTS_DIR)/3_3_place_gp_timing.txt w]
puts $timing "after global placement, scan stitched\n$wns\n$tns"
close $timing
puts "scan_stitch: $wns $tns"
