# ==============================================================================
# views_check_timing.tcl  One corner's timing model, read back and timed
# ==============================================================================

set design   $::env(DESIGN)
set corner   $::env(VIEWS_CORNER)
set failures 0

proc report_check {name passed detail} {
    upvar #0 failures failures corner corner
    puts "[expr {$passed ? "PASS" : "FAIL"}] ${name}_$corner: $detail"
    if {!$passed} { incr failures }
}

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIBERTY)

# ------------------------------------------------------------------------------
# Corner of the model
# ------------------------------------------------------------------------------

# The corner's name gives its supply and temperature (fast_1p32V_m40C).
set corner_name $::env(VIEWS_CORNER_NAME)
if {![regexp {^[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$} $corner_name -> volts decimals minus degrees]} {
    error "cannot read the corner name $corner_name"
}
set voltage     [expr {double("$volts.$decimals")}]
set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]

set stream [open $::env(VIEWS_LIBERTY)]
set text [read $stream]
close $stream
set found [expr {[regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library_name]
                 + [regexp {nom_voltage\s*:\s*([-\d.]+)} $text -> nominal_voltage]
                 + [regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> nominal_temperature]}]
report_check liberty_corner [expr {$found == 3 && $library_name eq "${design}_$corner_name"
                                   && abs($nominal_voltage - $voltage) < 1e-6
                                   && abs($nominal_temperature - $temperature) < 1e-6}] \
    [expr {$found == 3 ? "library $library_name at $nominal_voltage V and $nominal_temperature C, corner $corner_name"
                       : "no library name or nominal conditions in $::env(VIEWS_LIBERTY)"}]

# ------------------------------------------------------------------------------
# Ports of the model
# ------------------------------------------------------------------------------

set library [get_name [lindex [get_libs] 0]]
set ports {}
set buses {}
foreach pin [get_lib_pins $library/$design/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    }
    dict set ports $name [get_property $pin direction]
}
foreach bus [dict keys $buses] {
    dict unset ports $bus
}
report_check liberty_ports [expr {[dict size $ports] == $::env(VIEWS_PORTS)}] \
    "[dict size $ports] ports in $library, expected $::env(VIEWS_PORTS)"

set lef_pins {}
foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
}
report_check liberty_matches_lef [expr {[lsort $lef_pins] eq [lsort [dict keys $ports]]}] \
    "[llength $lef_pins] LEF pins, [dict size $ports] model ports"

# ------------------------------------------------------------------------------
# Wrapper with one instance of the block
# ------------------------------------------------------------------------------

set declarations {}
set connections  {}
set names        {}
dict for {name direction} $ports {
    set range ""
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
        if {$bus in $names} continue
        set bits  [dict get $buses $bus]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        set name  $bus
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .${name}(${name})"
}

set wrapper $::env(VIEWS_WORK)/wrapper_$corner.v
set stream [open $wrapper w]
puts $stream "module views_wrapper ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream

read_verilog $wrapper
link_design views_wrapper

# Clocks are propagated so that the model's own tree delay stands in the arcs.
create_clock -name clk     -period 6.993 [get_ports clk]
create_clock -name reg_clk -period 20.0  [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_propagated_clock [all_clocks]

set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk reg_clk}} { lappend data_inputs $port }
}
set_input_delay  0 -clock clk $data_inputs
set_input_delay  0 -clock reg_clk -add_delay $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 0 -clock reg_clk -add_delay [all_outputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Arcs from clk or reg_clk
# ------------------------------------------------------------------------------

# Inputs that drive nothing in the routed netlist can have no arc.
set stream [open $::env(VIEWS_UNLOADED)]
set unloaded [split [string trim [read $stream]]]
close $stream

set untimed  {}
set unused   {}
set timed    0
foreach port [concat $data_inputs [all_outputs]] {
    set name [get_name $port]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 4]
        set role  endpoint_clock
    } else {
        set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 4]
        set role  startpoint_clock
    }
    set clocks {}
    foreach path $paths {
        lappend clocks [get_name [get_property $path $role]]
    }
    if {"clk" in $clocks || "reg_clk" in $clocks} {
        incr timed
    } elseif {$name in $unloaded} {
        lappend unused $name
    } else {
        lappend untimed $name
    }
}
report_check liberty_arcs [expr {![llength $untimed] && $timed + [llength $unused] == [dict size $ports] - 2}] \
    "$timed data ports with arcs from clk or reg_clk, [llength $unused] inputs without load\
     ([join $unused { }]), [llength $untimed] others untimed [join $untimed { }]"

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------

# Latest and earliest arrival at each output, after the clock edge at the pin
set table [open $::env(VIEWS_WORK)/clock_to_output_$corner.txt w]
set late_worst  0.0
set early_worst 1e9
foreach port [all_outputs] {
    set late  {}
    set early {}
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 4] {
        lappend late [get_property [lindex [get_property $path points] end] arrival]
    }
    foreach path [find_timing_paths -to $port -path_delay min -group_path_count 4] {
        lappend early [get_property [lindex [get_property $path points] end] arrival]
    }
    set late  [tcl::mathfunc::max {*}$late]
    set early [tcl::mathfunc::min {*}$early]
    puts $table "[get_name $port] $late $early"
    set late_worst  [expr {max($late_worst, $late)}]
    set early_worst [expr {min($early_worst, $early)}]
}
close $table
puts [format "CLOCK_TO_OUTPUT %s late %.3f ns, early %.3f ns, %d outputs" \
    $corner $late_worst $early_worst [llength [all_outputs]]]

# against each slower corner's table, output by output
foreach slower $::env(VIEWS_SLOWER) {
    set stream [open $::env(VIEWS_WORK)/clock_to_output_$slower.txt]
    set slower_late {}
    foreach {name late early} [read $stream] {
        dict set slower_late $name $late
    }
    close $stream

    set stream [open $::env(VIEWS_WORK)/clock_to_output_$corner.txt]
    set not_faster {}
    set compared 0
    foreach {name late early} [read $stream] {
        incr compared
        if {![dict exists $slower_late $name] || $late >= [dict get $slower_late $name]} { lappend not_faster $name }
    }
    close $stream
    report_check clock_to_output_below_$slower [expr {$compared == [dict size $slower_late] && ![llength $not_faster]}] \
        "late clock-to-output at $compared outputs, [llength $not_faster] not below $slower's\
         (worst [format %.3f $late_worst] ns against [format %.3f [tcl::mathfunc::max {*}[dict values $slower_late]]] ns)"
}

if {$failures} { exit 1 }
