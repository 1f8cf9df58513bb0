# ==============================================================================
# power.mk  Power of the routed netlist by unit, class and clock gate
# ==============================================================================

# Same netlist, models and simulator as the power ratios (gatelevel.mk), so
# GATE_RESULTS selects the release, for example the routed release 2.1.
BREAKDOWN_CORNER ?= typ_1p20V_25C
BREAKDOWN_WORK   ?= $(GATE_WORK)/breakdown

# BREAKDOWN_OPTIONS=--reuse-activity takes the simulations of an earlier run
BREAKDOWN_OPTIONS ?=

.PHONY: power-breakdown

power-breakdown:
	python3 $(GATE_ROOT)/scripts/power_breakdown.py --netlist $(GATE_NETLIST) --spef $(GATE_SPEF) \
	    --sdc $(GATE_ROOT)/constraints/pollack_cfr.sdc --bench $(GATE_ROOT)/tb/pollack_cfr_tb.sv \
	    --models $(GATE_MODELS) --srams $(GATE_SRAMS) --simulate '$(GATESIM_RUN)' \
	    --activity '$(GATESIM_ACTIVITY)' --power '$(GATE_POWER)' --corner $(BREAKDOWN_CORNER) \
	    --work $(BREAKDOWN_WORK) $(BREAKDOWN_OPTIONS)
