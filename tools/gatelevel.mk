# ==============================================================================
# gatelevel.mk  Simulator commands for the routed-netlist checks
# ==============================================================================

ifndef GATELEVEL_TOOLS_MK_INCLUDED
GATELEVEL_TOOLS_MK_INCLUDED := 1

# Templates that the scripts fill in: {files} is a file list, {top} the top
# module, {plusargs} the run's plusargs and {threads} at most 4. The kit's cell
# models run without their specify blocks, so the netlist simulates with zero
# delay from X.
GATESIM_RUN      = poppy sim --threads {threads} -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
                   -f {files} --top {top} {plusargs}

# Switching activity of one scope from a start time in ps to the end of the run.
# The design runs in two states from a random start, as silicon powers up:
# in four states the registers and SRAM words that no reset or write reaches
# stay unknown, and their logic shows no toggles. A two-state run takes one
# thread whatever {threads} says.
GATESIM_ACTIVITY = --two-state=random:{seed} --two-state-module {design} \
                   --activity {activity} --activity-scope {scope} --activity-from {from_ps}

endif
