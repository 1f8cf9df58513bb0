# ==============================================================================
# release2_power.mk  Power of a placed stage of release 2.1, before routing
# ==============================================================================

# A layout idea is judged at placement or after the clock tree: the stage's
# netlist runs the testbench's power runs, and its power is taken with the
# wires that the placement gives, for example
#     make r2-power-estimate R2_ESTIMATE_STAGE=3_place
R2_ESTIMATE_STAGE ?= 4_cts
R2_ESTIMATE        = $(R2_BUILD)/estimate/$(R2_ESTIMATE_STAGE)

.PHONY: r2-power-estimate

r2-power-estimate: $(R2_RESULTS)/$(R2_ESTIMATE_STAGE).odb
	rm -rf $(R2_ESTIMATE)
	mkdir -p $(R2_ESTIMATE)
	cd $(R2_RESULTS) && ODB=$< STAGE_SDC=$(R2_RESULTS)/$(R2_ESTIMATE_STAGE).sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    NETLIST=$(R2_ESTIMATE)/pollack_cfr.v SPEF=$(R2_ESTIMATE)/pollack_cfr.spef \
	    $(PNR_SCRIPT) $(CURDIR)/flow/power_estimate.tcl > $(R2_ESTIMATE)/estimate.log 2>&1 || \
	    { tail -20 $(R2_ESTIMATE)/estimate.log; exit 1; }
	grep -E "^(wns|worst slack)" $(R2_ESTIMATE)/estimate.log
	$(MAKE) --no-print-directory power-ratios CORNER=typ_1p20V_25C GATE_NETLIST=$(R2_ESTIMATE)/pollack_cfr.v \
	    GATE_SPEF=$(R2_ESTIMATE)/pollack_cfr.spef GATE_WORK=$(R2_ESTIMATE) \
	    GATE_PARASITICS="estimated $(R2_ESTIMATE_STAGE)"
