# ==============================================================================
# reports.mk  Clock, SRAM-hold and grid current reports of the block
# ==============================================================================

REPORT_RESULTS ?= build/orfs/results/ihp-sg13g2/pollack_cfr/base
REPORT_LAYOUT  ?= build/layout
REPORT_DIR     ?= build/reports
REPORT_ENV      = DEF=$(REPORT_LAYOUT)/6_final.def SPEF=$(REPORT_RESULTS)/6_final.spef \
                  SDC=constraints/pollack_cfr.sdc
REPORT_CORNERS  = slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C

.PHONY: clock-report sram-hold current-density

# Gated share and port-register insertion delay at both corners. The last run
# asks for 100% of flops gated and must fail, so the check is seen to fail.
clock-report:
	@mkdir -p $(REPORT_DIR)
	@for corner in $(REPORT_CORNERS); do \
	    $(REPORT_ENV) CORNER=$${corner%%:*} SRAM_CORNER=$${corner##*:} \
	        openroad -no_init -exit scripts/clock_report.tcl > $(REPORT_DIR)/clock_$${corner%%:*}.log 2>&1 || exit 1; \
	    grep -E "^(clock gating|spare flops|flops with|clk|reg_clk|CLOCK REPORT)" $(REPORT_DIR)/clock_$${corner%%:*}.log; \
	done
	@if $(REPORT_ENV) CORNER=slow_1p08V_125C SRAM_CORNER=slow_1p08V_125C GATED_MIN=100 \
	    openroad -no_init -exit scripts/clock_report.tcl > $(REPORT_DIR)/clock_bad.log 2>&1; then \
	    echo "clock report did not fail on a 100% gating bar"; exit 1; \
	else \
	    grep "^CLOCK REPORT FAIL" $(REPORT_DIR)/clock_bad.log; \
	fi

# Worst hold slack into the inputs of every macro, both corners
sram-hold:
	@mkdir -p $(REPORT_DIR)
	@for corner in $(REPORT_CORNERS); do \
	    $(REPORT_ENV) CORNER=$${corner%%:*} SRAM_CORNER=$${corner##*:} \
	        openroad -no_init -exit scripts/sram_hold.tcl > $(REPORT_DIR)/sram_hold_$${corner%%:*}.log 2>&1 || exit 1; \
	    grep -E "u_macro|worst hold" $(REPORT_DIR)/sram_hold_$${corner%%:*}.log; \
	done

# Supply grid currents of a sign-off run against the kit's density limits,
# logged under the name of the run's folder
DENSITY_SIGNOFF ?= $(BUILD)/signoff/pollack_cfr

current-density:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/current_density.py $(DENSITY_SIGNOFF) | tee $(REPORT_DIR)/current_density_$(notdir $(DENSITY_SIGNOFF)).log; \
	    exit $${PIPESTATUS[0]}
