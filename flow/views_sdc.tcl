# ==============================================================================
# views_sdc.tcl  Hand-off constraints of one mode and corner
# ==============================================================================

set mode     $::env(VIEWS_MODE)
set corner   $::env(VIEWS_CORNER)
set source   [file normalize $::env(SIGNOFF_SDC)]
set output   $::env(VIEWS_SDC)

# ------------------------------------------------------------------------------
# Routed block at one corner
# ------------------------------------------------------------------------------

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Sign-off constraints, call by call
# ------------------------------------------------------------------------------

# Each constraint call made by the sign-off file is kept with its line, and
# is written out below with its objects named and its comment carried over.
set constraint_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency
    set_clock_transition set_clock_uncertainty set_clock_sense set_propagated_clock
    set_timing_derate set_case_analysis set_logic_zero set_logic_one set_logic_dc
    set_driving_cell set_input_transition set_load set_max_fanout set_max_transition
    set_max_capacitance set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_sense
    set_clock_gating_check set_ideal_network set_min_pulse_width set_data_check
    group_path set_operating_conditions set_wire_load_model set_max_time_borrow
}
set calls   {}
set strays  {}

# A call from any other file would be lost from the hand-off file, so it stops the run.
proc record_call {command operation} {
    global source calls strays
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} break
    }
    if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $source} {
        lappend strays "[lindex $command 0] from [dict get $frame type] [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]"
        return
    }
    lappend calls [list [dict get $frame line] $command]
}

set constraint_commands [lmap command $constraint_commands {
    if {[info commands ::$command] eq ""} continue
    set command
}]
foreach command $constraint_commands {
    trace add execution $command enter record_call
}

# The sign-off run reads the constraints after the tree is built, with
# propagated clocks, and reads the parasitics again afterwards.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $source
foreach command $constraint_commands {
    trace remove execution $command enter record_call
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

if {![llength $calls] || [llength $strays]} {
    error "[llength $calls] constraint calls recorded from $source, others from elsewhere: [join $strays {; }]"
}

# ------------------------------------------------------------------------------
# Objects by name
# ------------------------------------------------------------------------------

set stream [open $source]
set lines [split [read $stream] "\n"]
close $stream

set port_names {}
foreach port [get_ports *] {
    lappend port_names [get_full_name $port]
}
set input_names  [lsort [lmap port [all_inputs] { get_full_name $port }]]
set output_names [lsort [lmap port [all_outputs] { get_full_name $port }]]
set clock_names  [lsort [lmap clock [all_clocks] { get_name $clock }]]
set design_name  [current_design]

# Bus bits collapse to a wildcard when the list holds the whole bus.
proc port_pattern {names} {
    global port_names
    set order {}
    set bits  {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            if {![dict exists $bits $bus]} { lappend order $bus }
            dict lappend bits $bus $bit
        } else {
            lappend order $name
        }
    }
    set words {}
    foreach name $order {
        if {![dict exists $bits $name]} {
            lappend words $name
            continue
        }
        set width [llength [lsearch -all -glob $port_names "$name\\\[*\\\]"]]
        if {[llength [dict get $bits $name]] == $width} {
            lappend words "$name\[*\]"
        } else {
            foreach bit [lsort -integer [dict get $bits $name]] { lappend words "$name\[$bit\]" }
        }
    }
    return $words
}

proc braced {words} {
    if {[llength $words] == 1 && ![string match {*\[*} [lindex $words 0]]} {
        return [lindex $words 0]
    }
    return "{[join $words { }]}"
}

# A word of the call as written in the hand-off file
proc named {word} {
    global input_names output_names clock_names design_name
    if {$word eq $design_name} {
        return {[current_design]}
    }
    set kinds {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
            return [expr {[llength $word] == 1 ? $word : "{$word}"}]
        }
        lappend kinds $kind
    }
    set kind [lsort -unique $kinds]
    if {[llength $kind] != 1} {
        error "mixed objects in one argument: $word"
    }
    switch $kind {
        Port {
            set names [lmap item $word { get_full_name $item }]
            if {[lsort $names] eq $input_names}  { return {[all_inputs]} }
            if {[lsort $names] eq $output_names} { return {[all_outputs]} }
            return "\[get_ports [braced [port_pattern $names]]\]"
        }
        Clock {
            set names [lmap item $word { get_name $item }]
            if {[lsort $names] eq $clock_names} { return {[all_clocks]} }
            return "\[get_clocks [braced $names]\]"
        }
        Pin {
            set names [lmap item $word { string map {[ \\[ ] \\]} [get_full_name $item] }]
            return "\[get_pins [braced $names]\]"
        }
        Instance {
            set names [lmap item $word { string map {[ \\[ ] \\]} [get_full_name $item] }]
            return "\[get_cells [braced $names]\]"
        }
        Net {
            set names [lmap item $word { string map {[ \\[ ] \\]} [get_full_name $item] }]
            return "\[get_nets [braced $names]\]"
        }
        default {
            error "no name for objects of kind $kind"
        }
    }
}

# ------------------------------------------------------------------------------
# Comments of the sign-off file
# ------------------------------------------------------------------------------

proc ruler {text} {
    regexp {^\s*# -{20,}\s*$} $text
}

proc comment {text} {
    regexp {^\s*#} $text
}

# Title of the ruled section that holds a line
proc section_of {line} {
    global lines
    for {set index [expr {$line - 2}]} {$index > 0} {incr index -1} {
        if {[ruler [lindex $lines $index]] && [ruler [lindex $lines $index-2]]} {
            return [string trim [string range [lindex $lines $index-1] 1 end]]
        }
    }
    return ""
}

# Comment block nearest above a call, within its section, as {first text}
proc block_above {line} {
    global lines
    set index [expr {$line - 2}]
    while {$index >= 0 && ![comment [lindex $lines $index]]} {
        incr index -1
    }
    if {$index < 0 || [ruler [lindex $lines $index]]} {
        return {}
    }
    set last $index
    while {$index > 0 && [comment [lindex $lines $index-1]] && ![ruler [lindex $lines $index-1]]} {
        incr index -1
    }
    set text [lmap entry [lrange $lines $index $last] { string trim [string range [string trim $entry] 1 end] }]
    return [list [expr {$index + 1}] $text]
}

# The paragraph that opens the section of a line
proc section_paragraph {line} {
    global lines
    for {set index [expr {$line - 2}]} {$index > 1} {incr index -1} {
        if {[ruler [lindex $lines $index]] && [ruler [lindex $lines $index-2]]} break
    }
    set first [expr {$index + 1}]
    while {$first < $line - 1 && [string trim [lindex $lines $first]] eq ""} {
        incr first
    }
    if {$first >= $line - 1 || ![comment [lindex $lines $first]]} {
        return {}
    }
    set last $first
    while {[comment [lindex $lines $last+1]] && ![ruler [lindex $lines $last+1]]} {
        incr last
    }
    return [block_above [expr {$last + 2}]]
}

proc sentence {block} {
    expr {[llength $block] && [string match {*.} [lindex $block 1 end]]}
}

# ------------------------------------------------------------------------------
# Clock arrival at the reference registers
# ------------------------------------------------------------------------------

# A port budget counts from the clock arrival at a reference register. The
# hand-off file counts from the edge at the clock port, so that arrival moves
# into the delay: the late one into every -max delay and the early one into
# every -min delay, which is how the timer takes a reference pin.
set references {}

proc arrival {pin side edge} {
    set value [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $value]} {
        error "no $side $edge clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc port_delay {command arguments} {
    global references
    set keys    {}
    set flags   {}
    set values  {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-clock -reference_pin}} {
            dict set keys $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } else {
            lappend values $word
        }
    }
    lassign $values delay ports
    if {[llength $values] != 2} {
        error "$command: cannot read '$arguments'"
    }
    set sides [lmap side {-max -min} { if {$side in $flags} { set side } else continue }]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set flags [lmap flag $flags { if {$flag in {-max -min}} continue else { set flag } }]
    set clock [dict get $keys -clock]
    if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} {
        set clock [get_name $clock]
    }
    set edge  [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
    set written {}
    foreach side $sides {
        set value $delay
        if {[dict exists $keys -reference_pin]} {
            set pin [dict get $keys -reference_pin]
            set early [arrival $pin min $edge]
            set late  [arrival $pin max $edge]
            dict set references $clock [list [get_full_name $pin] $early $late]
            set offset [expr {$side eq "-max" ? $late : $early}]
            set value [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
        }
        lappend written [format "%-16s -clock %-7s %-4s %8.4f %s%s" $command $clock $side $value \
            [join [lmap flag $flags { string cat $flag " " }] ""] [named $ports]]
    }
    return $written
}

# ------------------------------------------------------------------------------
# Hand-off file
# ------------------------------------------------------------------------------

set exceptions {set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
                set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set body    {}
set section ""
set shown   {}
set previous {}

foreach call $calls {
    lassign $call line command
    set arguments [lrange $command 1 end]
    set command   [lindex $command 0]

    set title [section_of $line]
    if {$title ne $section} {
        set section $title
        lappend body "" "# [string repeat - 78]" "# $title" "# [string repeat - 78]"
    }

    # Every exception keeps its reason: the sentence above it, or the paragraph
    # that opens its section where only a label stands above it.
    set blocks {}
    set block [block_above $line]
    if {$command in $exceptions && ![sentence $block]} {
        set opening [section_paragraph $line]
        if {![sentence $opening]} {
            error "$command at line $line of $source has no written reason"
        }
        lappend blocks $opening
    }
    if {[llength $block]} {
        lappend blocks $block
    }
    foreach block $blocks {
        if {[lindex $block 0] in $shown} continue
        lappend shown [lindex $block 0]
        lappend body ""
        foreach text [lindex $block 1] {
            lappend body "# $text"
        }
    }
    if {![llength $blocks] && $command ne [lindex $previous 0]} {
        lappend body ""
    }
    set previous [list $command]

    if {$command in {set_input_delay set_output_delay}} {
        lappend body {*}[port_delay $command $arguments]
    } else {
        lappend body [join [concat $command [lmap word $arguments { named $word }]] " "]
    }
}

set title [file tail $output]
set stream [open $output w]
puts $stream "# [string repeat = 78]"
puts $stream "# $title  Hand-off constraints, $mode mode, $corner"
puts $stream "# [string repeat = 78]"
puts $stream ""
puts $stream "# Written by flow/views_sdc.tcl from the routed layout and the sign-off"
puts $stream "# constraints, do not edit. Every value is resolved for this mode and corner."
puts $stream "#"
puts $stream "# The port budgets count from the mean clock arrival at the block's"
puts $stream "# registers. The delays below count from the edge at the clock port instead,"
puts $stream "# so each holds the arrival at the register nearest that mean (ns):"
puts $stream "#"
puts $stream [format "#   %-8s %-60s %7s %7s" clock register early late]
dict for {clock reference} $references {
    lassign $reference pin early late
    puts $stream [format "#   %-8s %-60s %7.4f %7.4f" $clock $pin $early $late]
}
puts $stream ""
puts $stream "set_units -time ns -capacitance pF"
puts $stream [join $body "\n"]
puts $stream ""
puts $stream "# [string repeat - 78]"
puts $stream "# Analysis"
puts $stream "# [string repeat - 78]"
puts $stream ""
puts $stream "set_propagated_clock [named [all_clocks]]"
puts $stream "set_operating_conditions -analysis_type on_chip_variation"
close $stream

puts "HANDOFF SDC $output: [llength $calls] calls, references [dict keys $references]"
