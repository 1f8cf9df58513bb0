# ==============================================================================
# Makefile  Build, test and sign-off targets of Pollack-CFR
# ==============================================================================

SHELL       := /bin/bash
BUILD       := build
CONFIG      := signoff/pollack_cfr.toml
THREADS     ?= 4

export BUILD THREADS

# Release 2.1 is built from rtl/. The RTL of releases 1.0 and 2.0 stays
# frozen in releases/1v0/rtl/ and releases/2v0/rtl/. Release 1.1 is the RTL
# of 1.0 with the change of eco/rtl_1v1.patch, and release 1.2 the RTL of 1.1
# with that of eco/rtl_1v2.patch, each made as a copy under build/.
RTL_2V1     := $(sort $(wildcard rtl/*.v))
FROZEN_RTL  := $(sort $(wildcard releases/1v0/rtl/*.v))
RTL_1V1     := $(patsubst releases/1v0/rtl/%,$(BUILD)/eco/src/rtl/%,$(FROZEN_RTL))
RTL_1V2     := $(sort $(patsubst releases/1v0/rtl/%,$(BUILD)/eco2/src/rtl/%,$(FROZEN_RTL)) $(BUILD)/eco2/src/rtl/revision_straps.v)

# The flow in build/ synthesizes release 1.0.
SYNTH_RTL   ?= $(abspath $(FROZEN_RTL))

.PHONY: all ci signoff clean

all: r2-place

# Tool commands and options live in tools/; the stages live in mk/
include tools/tools.mk
-include tools/sim.mk
include $(sort $(wildcard mk/*.mk))

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

signoff:
	bash scripts/full_signoff.sh

clean:
	rm -rf $(BUILD)/*
