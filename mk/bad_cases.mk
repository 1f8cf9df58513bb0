# ==============================================================================
# bad_cases.mk  Own checks run on broken copies of their inputs
# ==============================================================================

# Reads RESULTS, SDC and SRAM_MACROS from flow.mk, the GATE_ settings from
# gatelevel.mk and REPORT_ENV from reports.mk. Each target passes only when its check fails on the case's
# broken input and prints the lines of the case's expected.txt. A target run
# with --control first runs the check on the unbroken input, which must pass.

BAD_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BAD_WORK      = $(BAD_ROOT)/build/bad_cases
BAD_RUN       = BAD_WORK=$(BAD_WORK) bash $(BAD_ROOT)/scripts/bad_case.sh

.PHONY: bad-cases bad-cases-flow bad-cases-routed bad-current-density

bad-cases: bad-cases-flow bad-cases-routed bad-current-density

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

# ------------------------------------------------------------------------------
# Gate-level scripts, on the routed netlist
# ------------------------------------------------------------------------------

BAD_CASES_ROUTED = bad-scan-length bad-scan-swap bad-scan-enable bad-four-state bad-power-ratios \
                   bad-power-ratios-corner bad-clock-spares

.PHONY: $(BAD_CASES_ROUTED)

bad-cases-routed: $(BAD_CASES_ROUTED)

SCAN_SHIFT    = python3 $(BAD_ROOT)/scripts/scan_shift.py --models $(GATE_MODELS) --simulate '$(GATESIM_RUN)'

# Chain 6 one flop short in the chain table
bad-scan-length:
	@$(BAD_RUN) --control scan_length_bad $(GATE_CHAINS) -- $(SCAN_SHIFT) --netlist $(GATE_NETLIST) \
	    --chains @COPY@ --work $(BAD_WORK)/scan_length_bad/shift

# scan_in[0] and scan_in[1] swapped in the netlist
bad-scan-swap:
	@$(BAD_RUN) --control scan_swap_bad $(GATE_NETLIST) -- $(SCAN_SHIFT) --netlist @COPY@ \
	    --chains $(GATE_CHAINS) --work $(BAD_WORK)/scan_swap_bad/shift

# One scan flop whose scan enable is tied low
bad-scan-enable:
	@$(BAD_RUN) --control scan_enable_bad $(GATE_NETLIST) -- $(SCAN_SHIFT) --netlist @COPY@ \
	    --chains $(GATE_CHAINS) --work $(BAD_WORK)/scan_enable_bad/shift

# The second core reset stage with an unknown input
bad-four-state:
	@$(BAD_RUN) --control four_state_bad $(GATE_NETLIST) -- python3 $(BAD_ROOT)/scripts/four_state.py \
	    --netlist @COPY@ --revision $(GATE_REVISION) --models $(GATE_MODELS) --simulate '$(GATESIM_RUN)' \
	    --work $(BAD_WORK)/four_state_bad/sim

# A power report of make power-ratios without its two-GMSK section
bad-power-ratios:
	@$(BAD_RUN) --control power_ratios_bad $(GATE_WORK)/power/power_typ_1p20V_25C.log -- python3 $(BAD_ROOT)/scripts/power_ratios.py \
	    --netlist $(GATE_NETLIST) --spef $(GATE_SPEF) --sdc $(BAD_ROOT)/constraints/pollack_cfr.sdc \
	    --bench $(BAD_ROOT)/tb/pollack_cfr_tb.sv --models $(GATE_MODELS) --srams $(GATE_SRAMS) \
	    --simulate '$(GATESIM_RUN)' --activity '$(GATESIM_ACTIVITY)' --power '$(GATE_POWER)' \
	    --report @COPY@ --work $(BAD_WORK)/power_ratios_bad/judge

# Idle power over its limit at the slow corner alone, in the report of
# make power-ratios CORNER=slow_1p08V_125C
bad-power-ratios-corner:
	@$(BAD_RUN) --control power_ratios_corner_bad $(GATE_WORK)/power/power_slow_1p08V_125C.log -- python3 \
	    $(BAD_ROOT)/scripts/power_ratios.py --netlist $(GATE_NETLIST) --spef $(GATE_SPEF) \
	    --sdc $(BAD_ROOT)/constraints/pollack_cfr.sdc --bench $(BAD_ROOT)/tb/pollack_cfr_tb.sv --models $(GATE_MODELS) \
	    --srams $(GATE_SRAMS) --simulate '$(GATESIM_RUN)' --activity '$(GATESIM_ACTIVITY)' --power '$(GATE_POWER)' \
	    --corner slow_1p08V_125C --report @COPY@ --work $(BAD_WORK)/power_ratios_corner_bad/judge

# Four hundred flops named as spares with their clock pins tied low
bad-clock-spares:
	@$(BAD_RUN) --control clock_spares_bad - -- env $(REPORT_ENV) CORNER=slow_1p08V_125C \
	    SRAM_CORNER=slow_1p08V_125C openroad -no_init -exit $(BAD_ROOT)/scripts/clock_report.tcl

# One spare flop's clock pin on a clk leaf, in a copy of the routed DEF of
# release 1.2: the report must pass and count that flop among the design
# flops, behind its leaf's clock gate. Every line of clock_expected.txt must
# be printed.
CLOCKED_CASE = $(BAD_ROOT)/tests/cases/spare_clocked_bad
CLOCKED_WORK = $(BAD_WORK)/spare_clocked_clock

.PHONY: bad-clock-spare-clocked

bad-clock-spare-clocked:
	@mkdir -p $(CLOCKED_WORK)
	@sed -f $(CLOCKED_CASE)/clocked.sed $(REPORT_LAYOUT)/6_final.def > $(CLOCKED_WORK)/6_final.def
	@if cmp -s $(REPORT_LAYOUT)/6_final.def $(CLOCKED_WORK)/6_final.def; then \
	    echo "FAIL  spare_clocked_bad: the case no longer changes $(REPORT_LAYOUT)/6_final.def"; exit 1; fi
	@env $(REPORT_ENV) DEF=$(CLOCKED_WORK)/6_final.def CORNER=slow_1p08V_125C SRAM_CORNER=slow_1p08V_125C \
	    openroad -no_init -exit $(BAD_ROOT)/scripts/clock_report.tcl > $(CLOCKED_WORK)/run.log 2>&1 || \
	    { echo "FAIL  spare_clocked_bad: the clock report stopped, see $(CLOCKED_WORK)/run.log"; exit 1; }
	@while IFS= read -r pattern; do \
	    grep -q -E -e "$$pattern" $(CLOCKED_WORK)/run.log || \
	        { echo "FAIL  spare_clocked_bad: no '$$pattern' in $(CLOCKED_WORK)/run.log"; exit 1; }; \
	done < $(CLOCKED_CASE)/clock_expected.txt
	@rm $(CLOCKED_WORK)/6_final.def
	@grep "^spare flops clocked" $(CLOCKED_WORK)/run.log
	@echo "PASS  spare_clocked_bad: the clock report counts the clocked spare flop as a design flop"

# ------------------------------------------------------------------------------
# Supply grid current density, on small grids of their own
# ------------------------------------------------------------------------------

# Each case is itself a sign-off folder. current_density_bad holds one rail
# segment over its limit, a line cut short, an unknown layer, a supply net
# without its file, a wired layer and a via that its current file never names;
# current_density_empty a current file with its header alone. Every line of a
# case's expected.txt must be printed.
DENSITY_CASES = current_density_bad current_density_empty

bad-current-density:
	@for name in $(DENSITY_CASES); do \
	    log=$(BAD_WORK)/$$name/run.log; \
	    mkdir -p $(BAD_WORK)/$$name; \
	    if python3 $(BAD_ROOT)/scripts/current_density.py $(BAD_ROOT)/tests/cases/$$name > $$log 2>&1; then \
	        echo "FAIL  $$name: the check passed on its bad input, see $$log"; exit 1; \
	    fi; \
	    while IFS= read -r pattern; do \
	        grep -q -E -e "$$pattern" $$log || { echo "FAIL  $$name: no '$$pattern' in $$log"; exit 1; }; \
	    done < $(BAD_ROOT)/tests/cases/$$name/expected.txt; \
	    echo "PASS  $$name: fails on each broken input"; \
	done
