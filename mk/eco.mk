# ==============================================================================
# eco.mk  Release 1.1 as a change to the frozen release 1.0
# ==============================================================================

# Release 1.0 is built from the frozen RTL and scripts into build/, and must be
# the released layout. Release 1.1 is built under build/eco/ with the same
# folder layout, so that every check of a routed block can read either.

include tools/eco.mk

ECO_BUILD     := $(abspath $(BUILD))/eco
ECO_SOURCE    := $(BUILD)/eco/src
ECO_RESULTS   := $(ECO_BUILD)/orfs/results/ihp-sg13g2/pollack_cfr/base
ECO_LAYOUT    := $(ECO_BUILD)/layout
START_RESULTS := $(abspath $(BUILD))/orfs/results/ihp-sg13g2/pollack_cfr/base
START_LAYOUT  := $(abspath $(BUILD))/layout

# A make of the flow's own targets on the tree of release 1.1
ECO_MAKE       = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) SYNTH_RTL="$(abspath $(RTL_1V1))"

ECO_SRAMS      = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
ECO_PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM_LIB   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_ENV        = PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(ECO_PLATFORM) \
                 SLOW_LIB_FILES="$(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(ECO_SRAMS),$(ECO_SRAM_LIB)/$(m)_slow_1p08V_125C.lib)" \
                 FAST_LIB_FILES="$(ECO_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(ECO_SRAMS),$(ECO_SRAM_LIB)/$(m)_fast_1p32V_m55C.lib)" \
                 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

.PHONY: eco-rtl eco-synth eco-start eco-layout eco

eco: eco-layout

# ------------------------------------------------------------------------------
# RTL and netlist of release 1.1
# ------------------------------------------------------------------------------

eco-rtl: $(RTL_1V1)

$(RTL_1V1) &: $(FROZEN_RTL) eco/rtl_1v1.patch
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/rtl
	cp $(FROZEN_RTL) $(ECO_SOURCE)/rtl/
	patch --quiet --strip=1 --directory=$(ECO_SOURCE) < eco/rtl_1v1.patch

eco-synth: $(ECO_BUILD)/synth/pollack_cfr.v

ifneq ($(abspath $(BUILD_DIR)),$(ECO_BUILD))
$(ECO_BUILD)/synth/pollack_cfr.v: $(RTL_1V1)
	$(ECO_MAKE) synth
endif

# ------------------------------------------------------------------------------
# Release 1.0, rebuilt
# ------------------------------------------------------------------------------

# The inputs are checked before the build and the routed DEF after it, each
# against the digests of the release.
eco-start: $(BUILD)/eco/start.ok

$(BUILD)/eco/start.ok: eco/release_1v0_inputs.sha256 eco/release_1v0_layout.sha256 $(START_LAYOUT)/6_final.def
	@sha256sum --quiet --check eco/release_1v0_inputs.sha256 || \
	    { echo "ECO ERROR: the inputs of release 1.0 differ from the release; its layout cannot be rebuilt"; exit 1; }
	@sha256sum --quiet --check eco/release_1v0_layout.sha256 || \
	    { echo "ECO ERROR: the rebuilt layout of release 1.0 is not the released one"; exit 1; }
	@echo "release 1.0 rebuilt: inputs and routed DEF equal the release"
	@mkdir -p $(@D) && touch $@

$(START_LAYOUT)/6_final.def: | eco-inputs

.PHONY: eco-inputs
eco-inputs:
	@sha256sum --quiet --check eco/release_1v0_inputs.sha256 || \
	    { echo "ECO ERROR: the inputs of release 1.0 differ from the release; its layout cannot be rebuilt"; exit 1; }

# ------------------------------------------------------------------------------
# ECO on the routed release 1.0
# ------------------------------------------------------------------------------

# The sign-off reads the synthesized netlist of release 1.1 with the layout.
eco-layout: $(ECO_BUILD)/synth/pollack_cfr.v $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.gds

$(ECO_BUILD)/edits.tcl: eco/changes_1v1.eco eco/eco_resolve.py $(BUILD)/eco/start.ok
	python3 eco/eco_resolve.py $(START_RESULTS)/6_final.v eco/changes_1v1.eco $@ $(ECO_BUILD)/edits.txt

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/edits.tcl eco/eco_apply.tcl $(ECO_ROUTE_TCL)
	rm -rf $(ECO_BUILD)/orfs
	mkdir -p $(ECO_RESULTS)
	cp $(START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(START_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/
	$(ECO_ENV) START_ODB=$(START_RESULTS)/6_final.odb START_SDC=$(START_RESULTS)/6_final.sdc \
	    EDITS=$(ECO_BUILD)/edits.tcl OUT_ODB=$@ ECO_REPORTS=$(ECO_BUILD) ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) \
	    $(PNR_SCRIPT) eco/eco_apply.tcl > $(ECO_BUILD)/apply.log 2>&1 || \
	    { grep -h "ECO ERROR" $(ECO_BUILD)/apply.log || tail -20 $(ECO_BUILD)/apply.log; exit 1; }
	grep -E "^(new cells|nets with|placed and routed|start cells|changed cones)" $(ECO_BUILD)/apply.log

# The flow's final report and GDS merge, on the tree of release 1.1. A make
# of the flow's targets on that tree has the flow's own rules for these files.
ifneq ($(abspath $(BUILD_DIR)),$(ECO_BUILD))

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds &: $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(ECO_BUILD)/orfs BUILD_DIR=$(ECO_BUILD) do-6_report do-gds > $(ECO_BUILD)/finish.log 2>&1 || \
	    { tail -20 $(ECO_BUILD)/finish.log; exit 1; }

$(ECO_LAYOUT)/6_final.def: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_LAYOUT)
	cd $(ECO_RESULTS) && ODB=$< DEF=$@ $(PNR_SCRIPT) $(CURDIR)/flow/def.tcl > $(ECO_LAYOUT)/6_final.def.log 2>&1

$(ECO_LAYOUT)/6_final.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_LAYOUT)
	cp $< $@

endif

# ------------------------------------------------------------------------------
# Checks of the routed release 1.1
# ------------------------------------------------------------------------------

# The flow's targets on the tree of release 1.1 read its finished results,
# which the flow must not try to make again from earlier stages it lacks.
ECO_DONE       = -o $(ECO_RESULTS)/6_final.odb -o $(ECO_RESULTS)/6_final.gds \
                 -o $(ECO_LAYOUT)/6_final.def -o $(ECO_LAYOUT)/6_final.gds

# Gate-level runs, clock report and broken inputs on the routed release 1.1
ECO_CHECK_VARS = GATE_RESULTS=$(ECO_RESULTS) GATE_WORK=$(ECO_BUILD)/gatelevel GATE_REVISION=1 \
                 REPORT_RESULTS=$(ECO_RESULTS) REPORT_LAYOUT=$(ECO_LAYOUT) REPORT_DIR=$(ECO_BUILD)/reports

ECO_SIGNOFF   ?= $(abspath $(BUILD))/signoff/pollack_cfr-1v1

.PHONY: eco-equivalence eco-views eco-lef eco-picture eco-gatelevel

eco-equivalence: eco-layout eco-synth
	$(ECO_MAKE) $(ECO_DONE) equivalence EQUIV_STAGE=6_final

eco-picture: eco-layout
	$(ECO_MAKE) $(ECO_DONE) $(CURDIR)/runs/pollack_cfr_routed.png

# Views of release 1.1, their constraints held to the sign-off run in
# ECO_SIGNOFF, and a LEF equal to that of release 1.0
eco-views: eco-layout eco-lef
	$(ECO_MAKE) $(ECO_DONE) views VIEWS_SIGNOFF=$(ECO_SIGNOFF)
	$(MAKE) --no-print-directory $(VIEWS_LIBERTY) $(VIEWS_SDCS)
	python3 scripts/views_compare.py $(BUILD)/views $(ECO_BUILD)/views > $(ECO_BUILD)/views/compare_1v0.txt
	grep -E "^  [A-Za-z_0-9]+  arcs|^SDC|largest change" $(ECO_BUILD)/views/compare_1v0.txt

eco-lef: eco-layout $(BUILD)/eco/start.ok
	$(MAKE) --no-print-directory $(abspath $(BUILD))/views/pollack_cfr.lef
	$(ECO_MAKE) $(ECO_DONE) $(ECO_BUILD)/views/pollack_cfr.lef
	@if cmp -s $(BUILD)/views/pollack_cfr.lef $(ECO_BUILD)/views/pollack_cfr.lef; then \
	    echo "LEF of release 1.1 equals that of release 1.0"; \
	else \
	    diff $(BUILD)/views/pollack_cfr.lef $(ECO_BUILD)/views/pollack_cfr.lef | head -20; \
	    echo "ECO ERROR: the LEF of release 1.1 differs from that of release 1.0"; exit 1; \
	fi

eco-gatelevel: eco-layout
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) scan-sim four-state power-ratios clock-report bad-cases-routed

# ------------------------------------------------------------------------------
# The stage on broken inputs
# ------------------------------------------------------------------------------

# A name that the netlist lacks, and a setup margin that the changed cones
# cannot reach, must each stop the stage with its message.
.PHONY: eco-bad-cases

eco-bad-cases: $(BUILD)/eco/start.ok $(ECO_BUILD)/edits.tcl
	@mkdir -p $(ECO_BUILD)/bad
	@if python3 eco/eco_resolve.py $(START_RESULTS)/6_final.v tests/cases/eco_bad/missing_register.eco \
	    $(ECO_BUILD)/bad/edits.tcl $(ECO_BUILD)/bad/edits.txt > $(ECO_BUILD)/bad/resolve.log 2>&1; then \
	    echo "FAIL  the ECO file with a missing register was resolved"; exit 1; fi
	@grep "ECO ERROR: register u_cfr.search_started matches 0 cells" $(ECO_BUILD)/bad/resolve.log
	@if $(ECO_ENV) START_ODB=$(START_RESULTS)/6_final.odb START_SDC=$(START_RESULTS)/6_final.sdc \
	    EDITS=$(ECO_BUILD)/edits.tcl OUT_ODB=$(ECO_BUILD)/bad/margin.odb ECO_REPORTS=$(ECO_BUILD)/bad \
	    ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) ECO_SETUP_MARGIN=3.0 \
	    $(PNR_SCRIPT) eco/eco_apply.tcl > $(ECO_BUILD)/bad/margin.log 2>&1; then \
	    echo "FAIL  the changed cones passed a setup margin of 3 ns"; exit 1; fi
	@grep "ECO ERROR: the changed cones miss timing after repair" $(ECO_BUILD)/bad/margin.log
	@echo "PASS  the ECO stage stops on both broken inputs"
