# ==============================================================================
# Makefile  Build, test and sign-off targets of Pollack-CFR
# ==============================================================================

SHELL       := /bin/bash
BUILD       := build
CONFIG      := signoff/pollack_cfr.toml
THREADS     ?= 4

export BUILD THREADS

# The RTL of release 1.0 stays frozen in rtl/. The current release is that RTL
# with the functional change in eco/rtl.patch, made as a copy under build/.
FROZEN_RTL  := $(sort $(wildcard rtl/*.v))
RELEASE_RTL := $(patsubst rtl/%,$(BUILD)/eco/src/rtl/%,$(FROZEN_RTL))

.PHONY: all ci signoff clean

all: place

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
