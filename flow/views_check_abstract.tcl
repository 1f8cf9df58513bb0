# ==============================================================================
# views_check_abstract.tcl  Abstract LEF against the routed die
# ==============================================================================

set failures 0

proc report_check {name passed detail} {
    upvar #0 failures failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} { incr failures }
}

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN)]
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

set def [open $::env(LAYOUT_DEF)]
while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $def

set die_width  [expr {($x1 - $x0) / $micron}]
set die_height [expr {($y1 - $y0) / $micron}]
set lef_width  [expr {[$master getWidth] / $micron}]
set lef_height [expr {[$master getHeight] / $micron}]
report_check lef_size [expr {$lef_width == $die_width && $lef_height == $die_height}] \
    "LEF $lef_width x $lef_height um, routed die $die_width x $die_height um"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set signal_pins   {}
set signal_layers {}
set supply_pins   {}
set supply_layers {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins "[$mterm getName] [$mterm getSigType]"
        lappend supply_layers {*}$layers
    } else {
        lappend signal_pins [$mterm getName]
        lappend signal_layers {*}$layers
    }
}
set signal_layers [lsort -unique $signal_layers]
set supply_layers [lsort -unique $supply_layers]

report_check lef_signal_pins [expr {[llength $signal_pins] == $::env(VIEWS_PORTS)}] \
    "[llength $signal_pins] signal pins on $signal_layers, expected $::env(VIEWS_PORTS)"
report_check lef_supply_pins \
    [expr {[lsort $supply_pins] eq [list "VDD POWER" "VSS GROUND"] && $supply_layers eq "TopMetal1"}] \
    "[join [lsort $supply_pins] {, }] on $supply_layers"

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]

set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $blocked} { lappend missing $layer }
}
report_check lef_obstructions [expr {![llength $missing] && "TopMetal2" ni $blocked}] \
    "obstructions on $blocked"

if {$failures} { exit 1 }
