# ==============================================================================
# eco2.mk  Release 1.2 as a change to the routed release 1.1
# ==============================================================================

# Release 1.1 is rebuilt under build/eco/ and must be the released layout.
# Release 1.2 is built under build/eco2/ with the same folder layout.

ECO2_BUILD     := $(abspath $(BUILD))/eco2
ECO2_SOURCE    := $(BUILD)/eco2/src
ECO2_RESULTS   := $(ECO2_BUILD)/orfs/results/ihp-sg13g2/pollack_cfr/base
ECO2_LAYOUT    := $(ECO2_BUILD)/layout

# A make of the flow's own targets on the tree of release 1.2
ECO2_MAKE       = $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_BUILD) SYNTH_RTL="$(abspath $(RELEASE_RTL))"

.PHONY: eco2-rtl eco2-synth

# ------------------------------------------------------------------------------
# RTL and netlist of release 1.2
# ------------------------------------------------------------------------------

eco2-rtl: $(RELEASE_RTL)

$(RELEASE_RTL) &: $(RTL_1V1) eco/rtl_1v2.patch
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)/rtl
	cp $(RTL_1V1) $(ECO2_SOURCE)/rtl/
	patch --quiet --strip=1 --directory=$(ECO2_SOURCE) < eco/rtl_1v2.patch

eco2-synth: $(ECO2_BUILD)/synth/pollack_cfr.v

ifneq ($(abspath $(BUILD_DIR)),$(ECO2_BUILD))
$(ECO2_BUILD)/synth/pollack_cfr.v: $(RELEASE_RTL)
	$(ECO2_MAKE) synth
endif
