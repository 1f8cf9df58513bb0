# ==============================================================================
# eco2.mk  Release 1.2 as a change to the routed release 1.1
# ==============================================================================

# Release 1.1 is rebuilt under build/eco/ and must be the released layout.
# Release 1.2 is built under build/eco2/ with the same folder layout.

ECO2_BUILD     := $(abspath $(BUILD))/eco2
ECO2_SOURCE    := $(BUILD)/eco2/src
ECO2_RESULTS   := $(ECO2_BUILD)/orfs/results/ihp-sg13g2/pollack_cfr/base
ECO2_LAYOUT    := $(ECO2_BUILD)/layout
ECO2_CONFIG    := signoff/pollack_cfr_1v2.toml

# A make of the flow's own targets on the tree of release 1.2
ECO2_MAKE       = $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_BUILD) SYNTH_RTL="$(abspath $(RTL_1V2))"

.PHONY: eco2-rtl eco2-synth

# ------------------------------------------------------------------------------
# RTL and netlist of release 1.2
# ------------------------------------------------------------------------------

eco2-rtl: $(RTL_1V2)

$(RTL_1V2) &: $(RTL_1V1) eco/rtl_1v2.patch
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)/rtl
	cp $(RTL_1V1) $(ECO2_SOURCE)/rtl/
	patch --quiet --strip=1 --directory=$(ECO2_SOURCE) < eco/rtl_1v2.patch

eco2-synth: $(ECO2_BUILD)/synth/pollack_cfr.v

ifneq ($(abspath $(BUILD_DIR)),$(ECO2_BUILD))
$(ECO2_BUILD)/synth/pollack_cfr.v: $(RTL_1V2)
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

# Inventory of the spares, their state and reach, and the revision straps,
# from the routed DEF. The outputs of a tie cell pair that stands side by side
# lie at most 6.2 um apart (specification Section 12).
# The legalizer left the pairs of ID bits 9 to 15 of release 1.2 apart; the
# next release that may change base layers places them side by side.
STRAP_SIDE_BY_SIDE := 6.2
STRAPS_APART       := 9,10,11,12,13,14,15
SPARE_INVENTORY     = python3 scripts/spare_inventory.py --plan eco/changes_1v2.eco --reach 150 \
                      --straps $(STRAP_SIDE_BY_SIDE) --apart $(STRAPS_APART)

eco2-spares: $(ECO2_LAYOUT)/spares.tsv

# The frozen table's exception must name exactly the tied spare flops.
$(ECO2_LAYOUT)/spares.tsv: $(ECO2_LAYOUT)/6_final.def scripts/spare_inventory.py scripts/spare_frozen.py \
                           eco/changes_1v2.eco signoff/spare_flops_1v2.toml $(ECO2_CONFIG)
	$(SPARE_INVENTORY) $< $@.part --clusters $(ECO2_LAYOUT)/spare_clusters.tsv > $(ECO2_LAYOUT)/spares.txt || \
	    { cat $(ECO2_LAYOUT)/spares.txt; echo "ECO ERROR: the spare inventory failed"; exit 1; }
	cat $(ECO2_LAYOUT)/spares.txt
	python3 scripts/spare_frozen.py $@.part --check $(ECO2_CONFIG) || \
	    { echo "ECO ERROR: the frozen exception is not the tied spare flops, which make eco2-spare-list writes"; exit 1; }
	mv $@.part $@

# Writes the frozen table's exception from the inventory of the routed DEF
.PHONY: eco2-spare-list

eco2-spare-list: $(ECO2_LAYOUT)/6_final.def
	$(SPARE_INVENTORY) $< $(ECO2_BUILD)/spares_list.tsv > $(ECO2_BUILD)/spares_list.txt || \
	    { cat $(ECO2_BUILD)/spares_list.txt; exit 1; }
	python3 scripts/spare_frozen.py $(ECO2_BUILD)/spares_list.tsv --write signoff/spare_flops_1v2.toml

# ------------------------------------------------------------------------------
# Checks of the routed release 1.2
# ------------------------------------------------------------------------------

# The flow's targets on the tree of release 1.2 read its finished results,
# which the flow must not try to make again from earlier stages it lacks.
ECO2_DONE       = -o $(ECO2_RESULTS)/6_final.odb -o $(ECO2_RESULTS)/6_final.gds \
                  -o $(ECO2_LAYOUT)/6_final.def -o $(ECO2_LAYOUT)/6_final.gds

# Gate-level runs, clock report and broken inputs on the routed release 1.2
ECO2_CHECK_VARS = GATE_RESULTS=$(ECO2_RESULTS) GATE_WORK=$(ECO2_BUILD)/gatelevel GATE_REVISION=2 \
                  REPORT_RESULTS=$(ECO2_RESULTS) REPORT_LAYOUT=$(ECO2_LAYOUT) REPORT_DIR=$(ECO2_BUILD)/reports

ECO2_SIGNOFF   ?= $(abspath $(BUILD))/signoff/pollack_cfr-1v2

.PHONY: eco2-equivalence eco2-views eco2-lef eco2-picture eco2-gatelevel

eco2-equivalence: eco2-layout eco2-synth
	$(ECO2_MAKE) $(ECO2_DONE) equivalence EQUIV_STAGE=6_final

# The routed picture, and one with the spare clusters marked
eco2-picture: eco2-layout
	QT_QPA_PLATFORM=offscreen DEF=$(ECO2_LAYOUT)/6_final.def PICTURE=runs/pollack_cfr_routed.png RESOLUTION=2.0 \
	    SRAM_MACROS="$(SRAM_MACROS)" openroad -no_init -exit flow/picture.tcl > $(ECO2_BUILD)/picture_routed.log 2>&1 || \
	    { tail -20 $(ECO2_BUILD)/picture_routed.log; exit 1; }
	$(PYTHON_EXE) scripts/spare_picture.py $(ECO2_LAYOUT)/6_final.gds $(ECO2_LAYOUT)/spares.tsv \
	    runs/pollack_cfr_spares.png > $(ECO2_BUILD)/spare_picture.log 2>&1 || \
	    { tail -20 $(ECO2_BUILD)/spare_picture.log; exit 1; }

# Views of release 1.2 with the spare inventory, their constraints held to the
# sign-off run in ECO2_SIGNOFF, compared with the models and constraints of
# release 1.1, and a LEF equal to that of release 1.1 but for
# the antenna areas of rerouted wires, each of which is listed
eco2-views: eco2-layout eco2-lef
	$(ECO2_MAKE) $(ECO2_DONE) views VIEWS_SIGNOFF=$(ECO2_SIGNOFF)
	cp $(ECO2_LAYOUT)/spares.tsv $(ECO2_BUILD)/views/pollack_cfr_spares.tsv
	cp $(ECO2_LAYOUT)/spare_clusters.tsv $(ECO2_BUILD)/views/pollack_cfr_spare_clusters.tsv
	$(ECO_MAKE) $(ECO_DONE) $(subst $(VIEWS_DIR)/,$(ECO_BUILD)/views/,$(VIEWS_LIBERTY) $(VIEWS_SDCS))
	python3 scripts/views_compare.py $(ECO_BUILD)/views $(ECO2_BUILD)/views > $(ECO2_BUILD)/views/compare_1v1.txt
	grep -E "^  [A-Za-z_0-9]+  arcs|^SDC|largest change" $(ECO2_BUILD)/views/compare_1v1.txt

eco2-lef: eco2-layout $(BUILD)/eco2/start.ok
	$(ECO_MAKE) $(ECO_DONE) $(ECO_BUILD)/views/pollack_cfr.lef
	$(ECO2_MAKE) $(ECO2_DONE) $(ECO2_BUILD)/views/pollack_cfr.lef
	python3 scripts/lef_compare.py $(ECO_BUILD)/views/pollack_cfr.lef $(ECO2_BUILD)/views/pollack_cfr.lef \
	    > $(ECO2_BUILD)/views/lef_compare_1v1.txt || \
	    { cat $(ECO2_BUILD)/views/lef_compare_1v1.txt; echo "ECO ERROR: the LEF of release 1.2 differs from that of release 1.1"; exit 1; }
	cat $(ECO2_BUILD)/views/lef_compare_1v1.txt

# A copy of the netlist of release 1.2 with one spare flop clocked by the core
# reset input, which is neither a clock nor a tie: the hand-off SDC check must
# fail on that flop, whatever its name, and pass on the netlist itself.
ECO2_UNCLOCKED = $(BAD_WORK)/handoff_unclocked_bad
ECO2_SESSION   = DESIGN=$(DESIGN) VIEWS_LIBS="$(call views_libraries,slow_1p08V_125C)" \
                 VIEWS_SPEF=$(ECO2_BUILD)/views/parasitics/slow_1p08V_125C.spef \
                 HANDOFF_SDC=$(ECO2_BUILD)/views/$(DESIGN)_func_slow_1p08V_125C.sdc \
                 HANDOFF_ENDPOINTS=$(ECO2_UNCLOCKED)/endpoints.tsv \
                 sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl

.PHONY: eco2-handoff-bad

eco2-handoff-bad: eco2-layout
	$(ECO2_MAKE) $(ECO2_DONE) $(ECO2_BUILD)/views/$(DESIGN).v $(ECO2_BUILD)/views/parasitics/slow_1p08V_125C.spef \
	    $(ECO2_BUILD)/views/$(DESIGN)_func_slow_1p08V_125C.sdc
	@rm -rf $(ECO2_UNCLOCKED)
	@mkdir -p $(ECO2_UNCLOCKED)
	@sed -f tests/cases/handoff_unclocked_bad/unclocked.sed $(ECO2_BUILD)/views/$(DESIGN).v > $(ECO2_UNCLOCKED)/$(DESIGN).v
	@if cmp -s $(ECO2_BUILD)/views/$(DESIGN).v $(ECO2_UNCLOCKED)/$(DESIGN).v; then \
	    echo "FAIL  handoff_unclocked_bad: the case no longer changes the netlist"; exit 1; fi
	@env VIEWS_NETLIST=$(ECO2_BUILD)/views/$(DESIGN).v $(ECO2_SESSION) > $(ECO2_UNCLOCKED)/control.log 2>&1; \
	    grep -q "^PASS check_setup" $(ECO2_UNCLOCKED)/control.log || \
	    { echo "FAIL  handoff_unclocked_bad: the check fails on the netlist itself, see $(ECO2_UNCLOCKED)/control.log"; exit 1; }
	@env VIEWS_NETLIST=$(ECO2_UNCLOCKED)/$(DESIGN).v $(ECO2_SESSION) > $(ECO2_UNCLOCKED)/run.log 2>&1; \
	    while IFS= read -r pattern; do \
	        grep -q -E -e "$$pattern" $(ECO2_UNCLOCKED)/run.log || \
	            { echo "FAIL  handoff_unclocked_bad: no '$$pattern' in $(ECO2_UNCLOCKED)/run.log"; exit 1; }; \
	    done < tests/cases/handoff_unclocked_bad/expected.txt
	@rm $(ECO2_UNCLOCKED)/$(DESIGN).v
	@grep "^FAIL check_setup" $(ECO2_UNCLOCKED)/run.log | cut -c1-160
	@echo "PASS  handoff_unclocked_bad: the hand-off SDC check fails on an unclocked flop whose clock pin is not tied"

eco2-gatelevel: eco2-layout
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) scan-sim four-state power-ratios clock-report bad-cases-routed

# ------------------------------------------------------------------------------
# The stage on broken inputs
# ------------------------------------------------------------------------------

# A spread that no cluster can keep must stop the stage with its message, the
# inventory must fail on a cell out of reach, on an incomplete cluster, on a
# spare flop clocked by a leaf and driving nothing, and on a revision strap
# moved away from its pair, the check of the frozen exception on a spare
# flop that the inventory no longer finds tied, and the LEF comparison on a
# moved pin shape. The clock report must count the clocked spare flop as a
# design flop.
.PHONY: eco2-bad-cases

eco2-bad-cases: $(BUILD)/eco2/start.ok $(ECO2_BUILD)/edits.tcl eco2-lef eco2-spares
	@mkdir -p $(ECO2_BUILD)/bad
	@$(BAD_RUN) --control spare_clocked_bad $(ECO2_LAYOUT)/6_final.def -- \
	    $(SPARE_INVENTORY) @COPY@ $(BAD_WORK)/spare_clocked_bad/spares.tsv
	@$(BAD_RUN) strap_apart_bad $(ECO2_LAYOUT)/6_final.def -- \
	    $(SPARE_INVENTORY) @COPY@ $(BAD_WORK)/strap_apart_bad/spares.tsv
	@rm -f $(BAD_WORK)/spare_clocked_bad/6_final.def $(BAD_WORK)/strap_apart_bad/6_final.def
	@$(BAD_RUN) --control spare_list_bad $(ECO2_LAYOUT)/spares.tsv -- \
	    python3 scripts/spare_frozen.py @COPY@ --check $(ECO2_CONFIG)
	@$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) bad-clock-spare-clocked
	@for case in far_cell missing_type; do \
	    if python3 scripts/spare_inventory.py tests/cases/spares_bad/$$case.def $(ECO2_BUILD)/bad/$$case.tsv \
	        --plan eco/changes_1v2.eco --reach 150 > $(ECO2_BUILD)/bad/$$case.log 2>&1; then \
	        echo "FAIL  the inventory passed tests/cases/spares_bad/$$case.def"; exit 1; fi; \
	done
	@grep "FAIL  1 logic cells lie beyond 150 um of every complete cluster" $(ECO2_BUILD)/bad/far_cell.log
	@grep "FAIL  1 clusters differ from the plan" $(ECO2_BUILD)/bad/missing_type.log
	@sed 's/^spare_spread .*/spare_spread 1/' $(ECO2_BUILD)/edits.tcl > $(ECO2_BUILD)/bad/edits.tcl
	@if $(ECO_ENV) START_ODB=$(ECO_RESULTS)/6_final.odb START_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	    EDITS=$(ECO2_BUILD)/bad/edits.tcl OUT_ODB=$(ECO2_BUILD)/bad/spread.odb ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) \
	    $(PNR_SCRIPT) eco/eco2_apply.tcl > $(ECO2_BUILD)/bad/spread.log 2>&1; then \
	    echo "FAIL  the clusters were placed within 1 um of their sites"; exit 1; fi
	@grep "ECO ERROR: .* spare cells could not be placed within 1 um of their cluster's site" $(ECO2_BUILD)/bad/spread.log
	@sed 's/RECT  139.58 0 139.78 0.72/RECT  139.58 0 139.78 0.74/' $(ECO2_BUILD)/views/pollack_cfr.lef > $(ECO2_BUILD)/bad/pin_moved.lef
	@if python3 scripts/lef_compare.py $(ECO2_BUILD)/views/pollack_cfr.lef $(ECO2_BUILD)/bad/pin_moved.lef \
	    > $(ECO2_BUILD)/bad/lef_compare.log 2>&1; then \
	    echo "FAIL  the LEF comparison passed a pin shape 20 nm taller"; exit 1; fi
	@grep "FAIL  reg_addr\[8\]: geometry or properties differ" $(ECO2_BUILD)/bad/lef_compare.log
	@echo "PASS  the ECO stage, the inventory, the frozen exception and the LEF comparison stop on their broken inputs"
