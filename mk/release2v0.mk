# ==============================================================================
# release2v0.mk  Release 2.0 rebuilt beside release 2.1
# ==============================================================================

# Release 2.0 is built by the rules of release2.mk from its own RTL in
# releases/2v0/rtl/, under build/r20/ with the folder layout of build/. Its
# routed DEF must be the released one, and release 2.1 keeps its outline and
# pins.
R20_BUILD   := $(abspath $(BUILD))/r20
R20_RTL     := $(sort $(wildcard releases/2v0/rtl/*.v))
R20_RESULTS := $(R20_BUILD)/r2/orfs/results/ihp-sg13g2/pollack_cfr/base
R20_LAYOUT  := $(R20_BUILD)/r2/layout

.PHONY: r20-layout r20-release-check

r20-layout:
	$(MAKE) --no-print-directory BUILD=$(R20_BUILD) RTL_2V1="$(R20_RTL)" r2-finish

r20-release-check: r20-layout
	@sed 's|build/r2/|$(R20_LAYOUT:%/layout=%)/|' eco/release_2v0_layout.sha256 | sha256sum --quiet --check || \
	    { echo "FAIL  the rebuilt layout of release 2.0 is not the released one"; exit 1; }
	@echo "release 2.0 rebuilt: routed DEF equals the release"
