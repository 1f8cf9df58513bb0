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

# ------------------------------------------------------------------------------
# Release 1.1, rebuilt
# ------------------------------------------------------------------------------

# Release 1.0 and its ECO are rebuilt by the stages of release 1.1, and the
# routed DEF must be the released one.
.PHONY: eco2-start

eco2-start: $(BUILD)/eco2/start.ok

$(BUILD)/eco2/start.ok: eco/release_1v1_layout.sha256 $(ECO_LAYOUT)/6_final.def
	@sha256sum --quiet --check eco/release_1v1_layout.sha256 || \
	    { echo "ECO ERROR: the rebuilt layout of release 1.1 is not the released one"; exit 1; }
	@echo "release 1.1 rebuilt: routed DEF equals the release"
	@mkdir -p $(@D) && touch $@

# ------------------------------------------------------------------------------
# ECO on the routed release 1.1
# ------------------------------------------------------------------------------

.PHONY: eco2-layout eco2-spares

eco2-layout: $(ECO2_BUILD)/synth/pollack_cfr.v $(ECO2_LAYOUT)/6_final.def $(ECO2_LAYOUT)/6_final.gds eco2-spares

$(ECO2_BUILD)/edits.tcl: eco/changes_1v2.eco eco/eco_resolve.py $(BUILD)/eco2/start.ok
	python3 eco/eco_resolve.py $(ECO_RESULTS)/6_final.v eco/changes_1v2.eco $@ $(ECO2_BUILD)/edits.txt

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_BUILD)/edits.tcl eco/eco2_apply.tcl $(ECO_ROUTE_TCL)
	rm -rf $(ECO2_BUILD)/orfs
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/scan_chains.tsv $(ECO2_RESULTS)/
	$(ECO_ENV) START_ODB=$(ECO_RESULTS)/6_final.odb START_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	    EDITS=$(ECO2_BUILD)/edits.tcl OUT_ODB=$@ ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) \
	    $(PNR_SCRIPT) eco/eco2_apply.tcl > $(ECO2_BUILD)/apply.log 2>&1 || \
	    { grep -h "ECO ERROR" $(ECO2_BUILD)/apply.log || tail -20 $(ECO2_BUILD)/apply.log; exit 1; }
	grep -E "^(new cells|nets with|placed and routed|start cells|changed cones|spare clusters|band|largest distance|straps)" $(ECO2_BUILD)/apply.log

ifneq ($(abspath $(BUILD_DIR)),$(ECO2_BUILD))

$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.gds &: $(ECO2_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(ECO2_BUILD)/orfs BUILD_DIR=$(ECO2_BUILD) do-6_report do-gds > $(ECO2_BUILD)/finish.log 2>&1 || \
	    { tail -20 $(ECO2_BUILD)/finish.log; exit 1; }

$(ECO2_LAYOUT)/6_final.def: $(ECO2_RESULTS)/6_final.odb
	mkdir -p $(ECO2_LAYOUT)
	cd $(ECO2_RESULTS) && ODB=$< DEF=$@ $(PNR_SCRIPT) $(CURDIR)/flow/def.tcl > $(ECO2_LAYOUT)/6_final.def.log 2>&1

$(ECO2_LAYOUT)/6_final.gds: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_LAYOUT)
	cp $< $@

endif

# Inventory of the spares and their reach, from the routed DEF
eco2-spares: $(ECO2_LAYOUT)/spares.tsv

$(ECO2_LAYOUT)/spares.tsv: $(ECO2_LAYOUT)/6_final.def scripts/spare_inventory.py eco/changes_1v2.eco
	python3 scripts/spare_inventory.py $< $@ --plan eco/changes_1v2.eco --reach 150 > $(ECO2_LAYOUT)/spares.txt || \
	    { cat $(ECO2_LAYOUT)/spares.txt; rm -f $@; echo "ECO ERROR: the spare cells do not reach every logic cell"; exit 1; }
	cat $(ECO2_LAYOUT)/spares.txt
