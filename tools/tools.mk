# ==============================================================================
# tools.mk  Programs and commands of the toolchain
# ==============================================================================

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

TOOLS_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE     ?= gatesyn
PNR_EXE       ?= $(shell command -v laypnr)
EQUIV_EXE     ?= eqcheck

TOOL_THREADS  ?= $(if $(THREADS),$(THREADS),4)

TOOL_PROGRAMS := gatesyn laypnr eqcheck

.PHONY: print-tools
print-tools:
	@echo $(TOOL_PROGRAMS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# SYNTH_RTL, SYNTH_SDC, SYNTH_NETLIST, SYNTH_STAGES and SYNTH_REPORTS come from
# the calling makefile.
SYNTH_RUN      = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SYNTH_THREADS=$(TOOL_THREADS) \
                 SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$(SYNTH_NETLIST) \
                 SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_REPORTS=$(SYNTH_REPORTS) CARRIERS=$(CARRIERS) \
                 $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# A database of the place-and-route program opens only in that program.
PNR_SCRIPT     = $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# EQUIV_DIR holds the job; its inputs lie one folder below it.
EQUIV_REF      = $(SYNTH_EXE) ref --top pollack_cfr \
                 --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,$(SRAM_MACROS),--lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                 $(if $(CARRIERS),-G CARRIERS=$(CARRIERS)) --remove-port scan_out \
                 --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL)
EQUIV_RUN      = cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml
EQUIV_JOB      = $(TOOLS_DIR)/eqcheck.yaml

endif
