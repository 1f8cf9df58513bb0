# ==============================================================================
# bad_cases.mk  Own checks run on broken copies of their inputs
# ==============================================================================

# Reads RESULTS, SDC and SRAM_MACROS from flow.mk. Each target passes only
# when its check fails on the case's broken input and prints the lines of the
# case's expected.txt. A target run with --control first runs the check on the
# unbroken input, which must pass.

BAD_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BAD_WORK      = $(BAD_ROOT)/build/bad_cases
BAD_RUN       = BAD_WORK=$(BAD_WORK) bash $(BAD_ROOT)/scripts/bad_case.sh

.PHONY: bad-cases bad-cases-flow

bad-cases: bad-cases-flow

# ------------------------------------------------------------------------------
# Stage hooks, on the synthesized netlist and the floorplan
# ------------------------------------------------------------------------------

BAD_CASES_FLOW = bad-constraints-unmatched bad-constraints-unconstrained bad-supply

.PHONY: $(BAD_CASES_FLOW)

bad-cases-flow: $(BAD_CASES_FLOW)

HOOK_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach m,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
HOOK_SYNTH    = env ODB=$(RESULTS)/1_synth.odb LIBERTY="$(HOOK_LIBERTY)" FLOW_SDC=@COPY@ \
                HOOK=$(BAD_ROOT)/flow/constraints_check.tcl $(PNR_SCRIPT) $(BAD_ROOT)/flow/hook_check.tcl

# A constraint on a misspelt port
bad-constraints-unmatched:
	@$(BAD_RUN) --control constraints_unmatched_bad $(SDC) -- $(HOOK_SYNTH)

# sym_frame without its output budget
bad-constraints-unconstrained:
	@$(BAD_RUN) --control constraints_unconstrained_bad $(SDC) -- $(HOOK_SYNTH)

# The array supply pin of one SRAM left open
bad-supply:
	@$(BAD_RUN) --control supply_bad - -- env ODB=$(RESULTS)/2_floorplan.odb REPORTS_DIR=$(BAD_WORK)/supply_bad \
	    HOOK=$(BAD_ROOT)/flow/supply_check.tcl $(PNR_SCRIPT) $(BAD_ROOT)/flow/hook_check.tcl
