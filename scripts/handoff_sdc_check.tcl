# ==============================================================================
# handoff_sdc_check.tcl  One hand-off SDC read back and timed
# ==============================================================================

set design $::env(DESIGN)

# ------------------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------------------

puts "STEP libraries"
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}

puts "STEP netlist"
read_verilog $::env(VIEWS_NETLIST)
link_design $design

puts "STEP parasitics"
read_spef $::env(VIEWS_SPEF)

puts "STEP constraints"
read_sdc $::env(HANDOFF_SDC)

# The sign-off timing also checks recovery, removal and clock gating.
puts "STEP timing"
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------------------
# Parasitics on every loaded net
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {[regexp -all {Found \d+} $report] != 2} {
    puts "FAIL parasitics: cannot read the annotation report"
} else {
    set loaded {}
    set unloaded 0
    set open_outputs 0
    foreach line [lrange [split $report "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        # a port's net carries its name
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } elseif {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
            # an output pin with no net, such as a spare cell's
            if {$net eq "" || $net eq "NULL"} {
                incr open_outputs
                continue
            }
        } else {
            lappend loaded $name
            continue
        }
        set loads {}
        if {[llength $net]} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        }
        if {[llength $loads]} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }
    puts "[expr {[llength $loaded] ? "FAIL" : "PASS"}] parasitics: [llength $loaded] loaded nets\
          without parasitics [join [lrange $loaded 0 9] { }], $unloaded drivers without load,\
          $open_outputs outputs without a net"
}

# ------------------------------------------------------------------------------
# Constraints complete
# ------------------------------------------------------------------------------

# A register may be unclocked only where its clock pin is on a tie cell's
# net, as an unused spare flop is. Its name does not matter.
proc tied_pin {name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match sg13g2_tie* [get_property $cell ref_name]]} {
            return 1
        }
    }
    return 0
}

sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
set tied 0
set rest {}
set listing 0
foreach line [split $report "\n"] {
    set item [string trim $line]
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\S+$} $item]} {
        if {[tied_pin $item]} {
            incr tied
        } else {
            lappend rest "unclocked, not tied: $item"
        }
    } else {
        set listing 0
        lappend rest $line
    }
}
set rest [string trim [join $rest "\n"]]
puts "[expr {$rest eq "" ? "PASS" : "FAIL"}] check_setup: [expr {$rest eq "" ? "clean" : [string map {\n { | }} $rest]}],\
      $tied flops unclocked with their clock pin tied"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $report -> unconstrained
puts "[expr {$unconstrained ? "FAIL" : "PASS"}] unconstrained: $unconstrained unconstrained endpoints"

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

puts [format "SLACK setup %.6f hold %.6f" [worst_slack -max] [worst_slack -min]]

# every endpoint, for the comparison path by path
set stream [open $::env(HANDOFF_ENDPOINTS) w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
        puts $stream "$side\t[get_full_name [get_property $end endpoint]]\t[get_property $end slack]"
    }
}
close $stream
