# ==============================================================================
# outline.tcl  Die and core sized from the synthesized area
# ==============================================================================

# A frozen outline in the settings wins over this estimate.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    return
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Area to place
# ------------------------------------------------------------------------------

# Buffers leave at the floorplan and come back with repair, so they do not count.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect      $::env(CORE_ASPECT_TARGET)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core sits three rows inside the die on every side, on whole rows and
# sites, and the die is twice as wide as tall.
set margin_y [expr {3 * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]

# (aspect * H - 2 mx) (H - 2 my) = core area, solved for the die height H
set a $aspect
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set rows        [expr {round(($die_height - 2.0 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
set die_width   [expr {$aspect * $die_height}]
set sites       [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width))}]
set core_width  [expr {$sites * $site_width}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.1f%%), die %s" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(DIE_AREA)]
