# ==============================================================================
# Makefile  Build, test and sign-off targets of Pollack-CFR
# ==============================================================================

SHELL       := /bin/bash
BUILD       := build
CONFIG      := signoff/pollack_cfr.toml
THREADS     ?= 4

export BUILD THREADS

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
