# ==============================================================================
# release2.mk  Release 2.1 from RTL to GDS
# ==============================================================================

# Release 2.1 is a base-layer release of the RTL in rtl/, with the layout
# settings of release 2.0. It is built by the flow under build/r2/ with the
# folder layout of build/, so that every check of a placed or routed block can
# read it. Release 2.0 is rebuilt by the same rules (release2v0.mk).

R2_BUILD      := $(abspath $(BUILD))/r2
R2_RTL        := $(abspath $(RTL_2V1))
R2_CONFIG     := $(CURDIR)/flow/config_2v0.mk
R2_NETLIST    := $(R2_BUILD)/synth/pollack_cfr.v
R2_RESULTS    := $(R2_BUILD)/orfs/results/ihp-sg13g2/pollack_cfr/base
R2_REPORTS    := $(R2_BUILD)/orfs/reports/ihp-sg13g2/pollack_cfr/base
R2_LAYOUT     := $(R2_BUILD)/layout

R2_FLOORPLAN  := $(foreach stage,$(FLOORPLAN_STAGES),$(R2_RESULTS)/$(stage).odb)
R2_PLACE      := $(foreach stage,$(PLACE_STAGES),$(R2_RESULTS)/$(stage).odb)
R2_STAGES     := $(R2_FLOORPLAN) $(R2_PLACE) $(foreach stage,4_cts 5_route 6_final,$(R2_RESULTS)/$(stage).odb)

# The flow of release 2.1 reads the configuration of release 2.0.
R2_ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(R2_CONFIG) WORK_HOME=$(R2_BUILD)/orfs BUILD_DIR=$(R2_BUILD)

# A make of the flow's own targets on the tree of release 2.1. Its results
# are made by the rules below, so that make must take them as they are.
R2_MAKE        = $(MAKE) --no-print-directory BUILD_DIR=$(R2_BUILD) SYNTH_RTL="$(R2_RTL)"
R2_DONE        = -o $(R2_NETLIST) $(foreach file,$(R2_STAGES),-o $(file)) \
                 $(foreach file,$(R2_STAGES:.odb=.def),-o $(subst $(R2_RESULTS),$(R2_LAYOUT),$(file)))

.PHONY: r2-synth r2-floorplan r2-place r2-cts r2-route r2-finish
.PHONY: r2-check-floorplan r2-bad-cases-flow r2-equivalence r2-equivalence-routed

r2-synth: $(R2_NETLIST)
r2-floorplan: $(foreach stage,$(FLOORPLAN_STAGES),$(R2_LAYOUT)/$(stage).def)
r2-place: $(foreach stage,$(PLACE_STAGES),$(R2_LAYOUT)/$(stage).def)
r2-cts: $(R2_LAYOUT)/4_cts.def
r2-route: $(R2_LAYOUT)/5_route.def
r2-finish: $(R2_LAYOUT)/6_final.def $(R2_LAYOUT)/6_final.gds

# The sub-make on the tree of release 2.1 has the flow's rules for these
# files, and must not see a second set.
ifneq ($(abspath $(BUILD_DIR)),$(R2_BUILD))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The synthesis script and constraints of release 1.0, on the RTL in rtl/
$(R2_NETLIST): $(R2_RTL) $(SDC) $(TOOLS_DIR)/synth.tcl
	$(R2_MAKE) synth

# ------------------------------------------------------------------------------
# Floorplan, placement, clock tree, routing and GDS
# ------------------------------------------------------------------------------

$(R2_FLOORPLAN) &: $(R2_NETLIST) $(SDC) $(FLOW_FILES) $(R2_CONFIG)
	rm -rf $(R2_RESULTS) $(R2_REPORTS) $(R2_BUILD)/orfs/logs $(R2_LAYOUT)
	mkdir -p $(R2_RESULTS)
	cp $(R2_NETLIST) $(R2_RESULTS)/1_2_yosys.v
	cp $(SDC) $(R2_RESULTS)/1_2_yosys.sdc
	$(R2_ORFS) do-1_synth do-floorplan

$(R2_PLACE) &: $(R2_RESULTS)/2_floorplan.odb
	$(R2_ORFS) do-place

$(R2_RESULTS)/4_cts.odb: $(R2_RESULTS)/3_place.odb
	$(R2_ORFS) do-cts

$(R2_RESULTS)/5_route.odb: $(R2_RESULTS)/4_cts.odb
	$(R2_ORFS) do-route

$(R2_RESULTS)/6_final.odb: $(R2_RESULTS)/5_route.odb
	$(R2_ORFS) do-finish

$(R2_RESULTS)/6_final.gds: $(R2_RESULTS)/6_final.odb
	$(R2_ORFS) do-gds

$(R2_LAYOUT)/6_final.gds: $(R2_RESULTS)/6_final.gds
	mkdir -p $(R2_LAYOUT)
	cp $< $@

$(R2_LAYOUT)/%.def: $(R2_RESULTS)/%.odb
	mkdir -p $(R2_LAYOUT)
	cd $(R2_RESULTS) && ODB=$< DEF=$@ $(PNR_SCRIPT) $(CURDIR)/flow/def.tcl > $(R2_LAYOUT)/$*.def.log 2>&1

endif

# ------------------------------------------------------------------------------
# Checks of the placed and routed release 2.1
# ------------------------------------------------------------------------------

# The floorplan and scan check reads the routing layers from config.mk, which
# config_2v0.mk includes unchanged.
r2-check-floorplan: $(R2_LAYOUT)/2_1_floorplan.def $(R2_LAYOUT)/3_place.def
	$(R2_MAKE) $(R2_DONE) check-floorplan

# The stage hooks on their broken inputs, on the netlist and floorplan of 2.1
r2-bad-cases-flow: $(R2_RESULTS)/2_floorplan.odb
	$(R2_MAKE) $(R2_DONE) bad-cases-flow

r2-equivalence: $(R2_RESULTS)/3_place.odb $(R2_NETLIST)
	$(R2_MAKE) $(R2_DONE) equivalence

r2-equivalence-routed: $(R2_RESULTS)/6_final.odb $(R2_NETLIST)
	$(R2_MAKE) $(R2_DONE) equivalence EQUIV_STAGE=6_final

# ------------------------------------------------------------------------------
# Release 1.2, rebuilt
# ------------------------------------------------------------------------------

# The hand-off views of release 2.1 are compared with those of the rebuilt
# release 1.2, whose routed DEF must be the released one.
.PHONY: r2-start

r2-start: $(BUILD)/r2/start.ok

$(BUILD)/r2/start.ok: eco/release_1v2_layout.sha256 $(ECO2_LAYOUT)/6_final.def
	@sha256sum --quiet --check eco/release_1v2_layout.sha256 || \
	    { echo "ECO ERROR: the rebuilt layout of release 1.2 is not the released one"; exit 1; }
	@echo "release 1.2 rebuilt: routed DEF equals the release"
	@mkdir -p $(@D) && touch $@

# ------------------------------------------------------------------------------
# Release 2.1, held to its release
# ------------------------------------------------------------------------------

# A rebuild of release 2.1 must give the released DEF.
.PHONY: r2-release-check

r2-release-check: $(R2_LAYOUT)/6_final.def
	@sha256sum --quiet --check eco/release_2v1_layout.sha256 || \
	    { echo "FAIL  the rebuilt layout of release 2.1 is not the released one"; exit 1; }
	@echo "release 2.1 rebuilt: routed DEF equals the release"

# ------------------------------------------------------------------------------
# Pictures of the routed release 2.1
# ------------------------------------------------------------------------------

# The routed picture of the README, and one with the spare clusters marked
.PHONY: r2-picture

r2-picture: $(R2_LAYOUT)/6_final.def $(R2_LAYOUT)/6_final.gds r2-spares
	QT_QPA_PLATFORM=offscreen DEF=$(R2_LAYOUT)/6_final.def PICTURE=runs/pollack_cfr_routed.png RESOLUTION=2.0 \
	    SRAM_MACROS="$(SRAM_MACROS)" openroad -no_init -exit flow/picture.tcl > $(R2_BUILD)/picture_routed.log 2>&1 || \
	    { tail -20 $(R2_BUILD)/picture_routed.log; exit 1; }
	$(PYTHON_EXE) scripts/spare_picture.py $(R2_LAYOUT)/6_final.gds $(R2_LAYOUT)/spares.tsv \
	    runs/pollack_cfr_spares.png > $(R2_BUILD)/spare_picture.log 2>&1 || \
	    { tail -20 $(R2_BUILD)/spare_picture.log; exit 1; }
