# ==============================================================================
# macros.tcl  SRAM rows along the north and south core edges
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set ::site_width 0.48
set ::row_height 3.78
set ::m3_pitch   0.42

# ------------------------------------------------------------------------------
# Macros by wrapper instance
# ------------------------------------------------------------------------------

proc find_macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "macros: no SRAM macro inside $wrapper"
}

proc size_of {inst} {
    set dbu    [[ord::get_db_block] getDefUnits]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc signal_pins {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# ------------------------------------------------------------------------------
# Keep-outs and channels
# ------------------------------------------------------------------------------

# Every signal pin lies on the edge that faces the central band, on Metal2.
# The keep-out in front of that edge holds one Metal3 track for every eight
# pins, in whole rows and never under two, so that the pins can turn towards
# the flops that register them. A channel between neighbours in a row is as
# wide as the deeper keep-out of the two, so that the wires of the end pins
# can turn the corner. The clock channel between the NCO tables is at least
# 20 um wide.
proc keep_out {inst} {
    set depth [expr {[signal_pins $inst] * $::m3_pitch / 8.0}]
    expr {max(2, ceil($depth / $::row_height)) * $::row_height}
}

proc channel {west east {least 0.0}} {
    set width [expr {max([keep_out $west], [keep_out $east], $least)}]
    expr {ceil($width / $::site_width) * $::site_width}
}

set north [lmap name {u_pulse_ram u_phase_ram u_excess_ram u_window_fb_ram} { find_macro $name }]
set south [lmap name {u_nco_ram_a u_nco_ram_b u_delay_ram u_window_apply_ram} { find_macro $name }]
lassign $north pulse phase excess window_fb
lassign $south nco_a nco_b delay window_apply

# ------------------------------------------------------------------------------
# North row, R0 with the pins facing south
# ------------------------------------------------------------------------------

set north_y [expr {$core_uy - [lindex [size_of $pulse] 1]}]

set place($pulse)     $core_lx
set place($phase)     [expr {$place($pulse) + [lindex [size_of $pulse] 0] + [channel $pulse $phase]}]
set place($window_fb) [snap [expr {$core_ux - [lindex [size_of $window_fb] 0]}] $::site_width]
set place($excess)    [expr {$place($window_fb) - [channel $excess $window_fb] - [lindex [size_of $excess] 0]}]

set north_gap [expr {$place($excess) - $place($phase) - [lindex [size_of $phase] 0]}]
if {$north_gap < 0} {
    error "macros: the north row is [expr {-$north_gap}] um wider than the core"
}

# ------------------------------------------------------------------------------
# South row, MX with the pins facing north
# ------------------------------------------------------------------------------

set south_y $core_ly

set place($window_apply) [snap [expr {$core_ux - [lindex [size_of $window_apply] 0]}] $::site_width]
set place($delay)        [expr {$place($window_apply) - [channel $delay $window_apply] - [lindex [size_of $delay] 0]}]
set place($nco_b)        [expr {$place($delay) - [channel $nco_b $delay] - [lindex [size_of $nco_b] 0]}]
set place($nco_a)        [expr {$place($nco_b) - [channel $nco_a $nco_b 20.0] - [lindex [size_of $nco_a] 0]}]

set ::pin_gap [expr {$place($nco_a) - $core_lx}]
puts [format "macros: north gap %.1f um, south pin gap %.1f um" $north_gap $::pin_gap]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach inst $north {
    place_macro -macro_name [$inst getName] -location [list $place($inst) $north_y] -orientation R0 -exact
}
foreach inst $south {
    place_macro -macro_name [$inst getName] -location [list $place($inst) $south_y] -orientation MX -exact
}

# Keep-outs in front of the pins are hard. Channels are soft, so that buffers
# of the clock tree and of repair may still stand there.
proc blockage {lx ly ux uy {soft 0}} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [odb::dbBlockage_create [ord::get_db_block] \
                 [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
                 [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
    if {$soft} {
        $box setSoft
    }
}

foreach inst [concat $north $south] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    if {$inst in $north} {
        blockage $lx [expr {$ly - [keep_out $inst]}] $ux $ly
    } else {
        blockage $lx $uy $ux [expr {$uy + [keep_out $inst]}]
    }
    puts [format "macros: %-28s %s at %.2f %.2f, keep-out %.2f um" [$inst getName] [$inst getOrient] $lx $ly [keep_out $inst]]
}

foreach {west east} [list $pulse $phase $excess $window_fb $nco_a $nco_b $nco_b $delay $delay $window_apply] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    blockage [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
             [expr {double([$east_box xMin]) / $dbu}] [expr {double([$west_box yMax]) / $dbu}] 1
}

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------

# Every macro lies inside the core, on the manufacturing grid, clear of the
# others, or the floorplan stops here.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed [concat $north $south]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "macros: [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}
