# ==============================================================================
# gatelevel.mk  Scan shift, four-state and power runs of the routed netlist
# ==============================================================================

GATE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(GATE_ROOT)/tools/gatelevel.mk

# The routed database of `make finish`; point GATE_RESULTS elsewhere to check
# another run, for example build/flow/final/orfs/results/ihp-sg13g2/pollack_cfr/base.
GATE_RESULTS ?= $(GATE_ROOT)/build/orfs/results/ihp-sg13g2/pollack_cfr/base
GATE_NETLIST ?= $(GATE_RESULTS)/6_final.v
GATE_SPEF    ?= $(GATE_RESULTS)/6_final.spef
GATE_CHAINS  ?= $(GATE_RESULTS)/scan_chains.tsv
GATE_WORK    ?= $(GATE_ROOT)/build/gatelevel

# Revision that ID reads on the checked netlist: 0 for release 1.0 under
# build/, 1 for release 1.1 under build/eco/, 4 for release 2.1 under build/r2/
# and 2 for release 1.2. Release 2.0 under build/r20/ passes 3.
GATE_REVISION ?= $(if $(filter $(GATE_ROOT)/build/r2/%,$(GATE_RESULTS)),4,$(if $(filter $(GATE_ROOT)/build/eco/%,$(GATE_RESULTS)),1,$(if $(filter $(GATE_ROOT)/build/orfs/%,$(GATE_RESULTS)),0,2)))

GATE_SRAMS   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
GATE_MODELS  := $(foreach macro,$(GATE_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: scan-sim four-state power-ratios

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

scan-sim:
	python3 $(GATE_ROOT)/scripts/scan_shift.py --netlist $(GATE_NETLIST) --chains $(GATE_CHAINS) \
	    --models $(GATE_MODELS) --simulate '$(GATESIM_RUN)' --work $(GATE_WORK)/scan

# ------------------------------------------------------------------------------
# Known outputs after reset, four states
# ------------------------------------------------------------------------------

four-state:
	python3 $(GATE_ROOT)/scripts/four_state.py --netlist $(GATE_NETLIST) --revision $(GATE_REVISION) \
	    --models $(GATE_MODELS) --simulate '$(GATESIM_RUN)' --work $(GATE_WORK)/four_state

# ------------------------------------------------------------------------------
# Standard-cell power of the idle and two-GMSK runs against full load
# ------------------------------------------------------------------------------

GATE_POWER   = sta -no_init -no_splash -threads 4 -exit

# Corners of the power analysis, each judged against full load at the same
# corner, for example make power-ratios CORNER=typ_1p20V_25C
CORNER      ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Routed parasitics, or a placed stage's estimate (mk/power_estimate.mk)
GATE_PARASITICS ?= routed

power-ratios:
	python3 $(GATE_ROOT)/scripts/power_ratios.py --netlist $(GATE_NETLIST) --spef $(GATE_SPEF) \
	    --sdc $(GATE_ROOT)/constraints/pollack_cfr.sdc --bench $(GATE_ROOT)/tb/pollack_cfr_tb.sv \
	    --models $(GATE_MODELS) --srams $(GATE_SRAMS) --simulate '$(GATESIM_RUN)' \
	    --activity '$(GATESIM_ACTIVITY)' --power '$(GATE_POWER)' --work $(GATE_WORK)/power \
	    --parasitics '$(GATE_PARASITICS)' \
	    $(addprefix --corner ,$(CORNER))
