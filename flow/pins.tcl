# ==============================================================================
# pins.tcl  Ports by edge, grouped by interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

set ::die_ux [expr {double([$die xMax]) / $dbu}]
set ::die_uy [expr {double([$die yMax]) / $dbu}]

# South-edge pins sit on Metal2 tracks, west and east pins on Metal3 tracks.
set ::x_pitch 0.48
set ::y_pitch 0.42

proc macro_box {wrapper} {
    set dbu [[ord::get_db_block] getDefUnits]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
        }
    }
    error "pins: no SRAM macro inside $wrapper"
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# Pins spread evenly over a stretch of an edge, in the order given.
proc spread {names edge from to layer} {
    set count [llength $names]
    set step  [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set at [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {south north}} {
            set at [expr {round($at / $::x_pitch) * $::x_pitch}]
            set y  [expr {$edge eq "south" ? 0.0 : $::die_uy}]
            place_pin -pin_name $name -layer $layer -location [list $at $y] -force_to_die_boundary
        } else {
            set at [expr {round($at / $::y_pitch) * $::y_pitch}]
            set x  [expr {$edge eq "west" ? 0.0 : $::die_ux}]
            place_pin -pin_name $name -layer $layer -location [list $x $at] -force_to_die_boundary
        }
        incr index
    }
    puts [format "pins: %3d on the %s edge from %.1f to %.1f um, %.2f um apart" $count $edge $from $to $step]
}

# ------------------------------------------------------------------------------
# Central band
# ------------------------------------------------------------------------------

# West and east pins face the band between the macro rows, in its middle
# half, where the input and output registers are placed.
set band_ly [lindex [macro_box u_nco_ram_a] 3]
set band_uy [lindex [macro_box u_pulse_ram] 1]
set band_quarter [expr {($band_uy - $band_ly) / 4.0}]

spread [port_names {sym_valid sym_data[*] sym_frame}] west \
    [expr {$band_ly + $band_quarter}] [expr {$band_uy - $band_quarter}] Metal3

spread [port_names {iq_valid iq_data[*]}] east \
    [expr {$band_ly + $band_quarter}] [expr {$band_uy - $band_quarter}] Metal3

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# All south ports but the clock share the gap west of the first NCO table;
# the clock enters through the channel between the two NCO tables.
set gap_lx 20.0
set gap_ux [expr {[lindex [macro_box u_nco_ram_a] 0] - 10.0}]

spread [port_names {scan_en scan_in[*] scan_out[*] rst_n bist_start bist_done bist_fail \
                    reg_rst_n reg_clk reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}] \
    south $gap_lx $gap_ux Metal2

set clock_x [expr {([lindex [macro_box u_nco_ram_a] 2] + [lindex [macro_box u_nco_ram_b] 0]) / 2.0}]
spread [port_names clk] south [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}] Metal2
