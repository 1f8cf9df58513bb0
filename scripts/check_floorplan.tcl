# ==============================================================================
# check_floorplan.tcl  Floorplan, pin, grid and scan targets of a layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set north_row {u_pulse_ram u_phase_ram u_excess_ram u_window_fb_ram}
set south_row {u_nco_ram_a u_nco_ram_b u_delay_ram u_window_apply_ram}

set pin_sides {
    west  {sym_valid sym_data* sym_frame}
    east  {iq_valid iq_data*}
    south {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
           clk rst_n bist_start bist_done bist_fail scan_en scan_in* scan_out*}
}

set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# bounding box of an instance, pin or blockage, or a rectangle itself
proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc find_macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Floorplan: utilization and outline
# ------------------------------------------------------------------------------

read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign [box_of [$block getCoreArea]] core_lx core_ly core_ux core_uy
set utilization [expr {100.0 * $placed_area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
result utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "%.2f%% of the core at the floorplan, target 53 within a point" $utilization]

odb::dbChip_destroy [[ord::get_db] getChip]

# ------------------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------------------

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    source $::env(BREAK)
}

lassign [box_of [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_of [$block getCoreArea]] core_lx core_ly core_ux core_uy
set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
result aspect [expr {abs($aspect - 2.0) <= 0.01}] [format "die %.2f x %.2f um, width to height %.3f" \
    [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $aspect]

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

# Both rows lie against their core edge, west to east in the planned order,
# each macro is fixed inside the core on the manufacturing grid and clear of
# the others, and its signal pins face the central band.
proc pins_face {inst} {
    lassign [box_of $inst] lx ly ux uy
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_of $iterm] plx ply pux puy
        if {($ply + $puy) / 2.0 < ($ly + $uy) / 2.0} {
            incr low
        } else {
            incr high
        }
    }
    expr {$low && !$high ? "south" : ($high && !$low ? "north" : "both")}
}

set row_ok 1
set orient_ok 1
set row_detail {}
set orient_detail {}
foreach {row wrappers edge orient facing} [list north $north_row $core_uy R0 south south $south_row $core_ly MX north] {
    set previous_ux -1
    foreach wrapper $wrappers {
        set inst [find_macro $wrapper]
        if {$inst eq ""} {
            set row_ok 0
            lappend row_detail "$wrapper missing"
            continue
        }
        lassign [box_of $inst] lx ly ux uy
        set against [expr {$row eq "north" ? abs($uy - $edge) < 0.01 : abs($ly - $edge) < 0.01}]
        if {!$against || $lx < $previous_ux} {
            set row_ok 0
            lappend row_detail "$wrapper out of the $row row"
        }
        set previous_ux $ux
        set face [pins_face $inst]
        if {[$inst getOrient] ne $orient || $face ne $facing} {
            set orient_ok 0
            lappend orient_detail "$wrapper [$inst getOrient] with pins facing $face"
        }
    }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    lassign [box_of $inst] lx ly ux uy
    lassign [$inst getLocation] x y
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy || $x % $grid || $y % $grid ||
        ![$inst isFixed]} {
        set row_ok 0
        lappend row_detail "[$inst getName] outside the core, off the grid or not fixed"
    }
    foreach other $macros {
        lassign [box_of $other] olx oly oux ouy
        if {$other ne $inst && $lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
            set row_ok 0
            lappend row_detail "[$inst getName] overlaps [$other getName]"
        }
    }
}
result macro_rows $row_ok [expr {$row_ok ? "north and south rows against the core edges in order, fixed on the grid, no overlap" : [join $row_detail ", "]}]
result macro_orientation $orient_ok [expr {$orient_ok ? "north R0 and south MX, pins facing the band" : [join $orient_detail ", "]}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# A hard placement blockage of at least two rows lies in front of each macro's
# pins, and no standard cell overlaps a macro or a hard keep-out.
set keep_ok 1
set keep_detail {}
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [box_of [$blockage getBBox]]
    }
}
foreach wrapper [concat $north_row $south_row] {
    set inst [find_macro $wrapper]
    if {$inst eq ""} {
        continue
    }
    lassign [box_of $inst] lx ly ux uy
    set front [expr {$wrapper in $north_row ? $ly : $uy}]
    set found 0
    foreach box $hard {
        lassign $box blx bly bux buy
        set depth [expr {$buy - $bly}]
        if {$blx <= $lx + 0.01 && $bux >= $ux - 0.01 && $depth >= 2 * 3.78 - 0.01 &&
            (abs($buy - $front) < 0.01 || abs($bly - $front) < 0.01)} {
            set found 1
        }
    }
    if {!$found} {
        set keep_ok 0
        lappend keep_detail "no keep-out in front of $wrapper"
    }
}
set intruders 0
set keep_boxes $hard
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keep_boxes [box_of $inst]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of $inst] lx ly ux uy
    foreach box $keep_boxes {
        lassign $box blx bly bux buy
        if {$lx < $bux - 0.001 && $ux > $blx + 0.001 && $ly < $buy - 0.001 && $uy > $bly + 0.001} {
            incr intruders
            break
        }
    }
}
if {$intruders} {
    set keep_ok 0
    lappend keep_detail "$intruders cells inside macros or keep-outs"
}
result keep_outs $keep_ok [expr {$keep_ok ? "[llength $hard] hard keep-outs, no cell inside one" : [join $keep_detail ", "]}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc side_of {bterm} {
    lassign [box_of $bterm] lx ly ux uy
    lassign [box_of [[ord::get_db_block] getDieArea]] dlx dly dux duy
    if {$ly <= $dly + 0.01} { return south }
    if {$uy >= $duy - 0.01} { return north }
    if {$lx <= $dlx + 0.01} { return west }
    if {$ux >= $dux - 0.01} { return east }
    return inside
}

set pin_ok 1
set pin_detail {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set actual [side_of $bterm]
    if {$wanted eq "" || $actual ne $wanted} {
        set pin_ok 0
        lappend pin_detail "$name on the $actual edge"
    }
    incr counted
}
set clock_ok 0
set nco_a [find_macro u_nco_ram_a]
set nco_b [find_macro u_nco_ram_b]
if {$nco_a ne "" && $nco_b ne ""} {
    lassign [box_of [$block findBTerm clk]] lx ly ux uy
    set clock_ok [expr {$lx >= [lindex [box_of $nco_a] 2] && $ux <= [lindex [box_of $nco_b] 0]}]
}
if {!$clock_ok} {
    set pin_ok 0
    lappend pin_detail "clk not between the NCO tables"
}
result pin_sides $pin_ok [expr {$pin_ok ? "$counted ports on their edges, clk between the NCO tables" : [join [lrange $pin_detail 0 5] ", "]}]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# The settings route signals on Metal2 to Metal5, and the layout holds
# supply straps on TopMetal1 and nothing at all on TopMetal2.
set config [read [open $::env(FLOW_CONFIG)]]
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
set layers_ok [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5"}]
set layer_detail "signals on $min_layer to $max_layer"

set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            dict incr shapes [[$wire getTechLayer] getName],[$net getSigType]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr shapes [[$box getTechLayer] getName],[$bterm getSigType]
        }
    }
}
set top2 0
set grid_power 0
set grid_ground 0
dict for {key count} $shapes {
    lassign [split $key ,] layer type
    if {$layer eq "TopMetal2"} {
        incr top2 $count
    }
    if {$layer eq "TopMetal1" && $type eq "POWER"} {
        incr grid_power $count
    }
    if {$layer eq "TopMetal1" && $type eq "GROUND"} {
        incr grid_ground $count
    }
    if {$type ni {POWER GROUND} && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        set layers_ok 0
        lappend layer_detail "signal pin on $layer"
    }
}
if {$top2 || !$grid_power || !$grid_ground} {
    set layers_ok 0
}
result routing_layers $layers_ok "$layer_detail, TopMetal1 grid shapes $grid_power VDD and $grid_ground VSS, $top2 shapes on TopMetal2"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL"}
}

# Input pins reached from a net through buffers and inverters, each with the
# number of inversions on the way.
proc reached {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet] $parity
            } elseif {[is_inverter $inst]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {1 - $parity}]
            } else {
                lappend found $iterm $parity
            }
        }
    }
    return $found
}

# whether a net reaches the port through buffers and inverters
proc reaches_port {net name} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[is_inverter $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

# clock domain of each flop, traced from the clock ports
proc domain_of {port} {
    set flops {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "CLK"} {
                dict set flops $inst 1
            } elseif {[$inst findITerm GCLK] ne "NULL" && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
                      [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $flops
}

set core_flops [domain_of clk]
set port_flops [domain_of reg_clk]

proc is_first_stage {inst} {
    if {![regexp {^(.*u_sync_[^.]*)\.} [$inst getName] -> group]} {
        return 0
    }
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match "$group.*" [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}

set scan_ok 1
set scan_detail {}
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted [expr {$chain < 7 ? $core_flops : $port_flops}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
        set next {}
        foreach {iterm parity} [reached $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {![llength $next] && [reaches_port $net "scan_out\[$chain\]"]} {
            set ended 1
            break
        }
        if {[llength $next] != 1} {
            set scan_ok 0
            lappend scan_detail "chain $chain breaks after $length flops"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained $flop]} {
            set scan_ok 0
            lappend scan_detail "chain $chain loops at [$flop getName]"
            break
        }
        dict set chained $flop $chain
        if {![dict exists $wanted $flop]} {
            set scan_ok 0
            lappend scan_detail "chain $chain holds [$flop getName] of the other clock"
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {$last ne "" && [is_first_stage $last]} {
        set scan_ok 0
        lappend scan_detail "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flops
        if {![dict exists $chained $inst]} {
            set scan_ok 0
            lappend scan_detail "[$inst getName] in no chain"
        }
    }
}
result scan_chains $scan_ok [expr {$scan_ok ? "8 chains of [join $lengths {, }] flops, chain 7 on reg_clk, all $flops flops" : [join [lrange $scan_detail 0 5] ", "]}]

# Every scan enable and clock-gate test enable hangs on scan_en through a
# tree of buffers and inverter pairs with no net above the fanout limit.
set enable_ok 1
set enables [reached [[$block findBTerm scan_en] getNet]]
set wanted 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} {
        incr wanted
    }
}
set reached_sce 0
set others 0
foreach {iterm parity} $enables {
    if {[[$iterm getMTerm] getName] eq "SCE" && $parity == 0} {
        incr reached_sce
    } else {
        incr others
    }
}
set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[is_inverter $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set enable_ok [expr {$reached_sce == $wanted && $others == 0 && $widest <= 8}]
result scan_enable $enable_ok "$reached_sce of $wanted test enables through buffers and inverter pairs, $others other loads, widest net $widest loads"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
