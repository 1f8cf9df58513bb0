# ==============================================================================
# flow.mk  Synthesis, layout stages and their checks
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build

include $(PROJECT_ROOT)/tools/tools.mk

DESIGN        = pollack_cfr
CARRIERS     ?=
SRAM_MACROS   = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# The stage hooks; scripts that only read a finished database are left out,
# so that a change to them rebuilds nothing.
FLOW_FILES    = $(filter-out $(wildcard $(PROJECT_ROOT)/flow/views_*.tcl) %/picture.tcl %/def.tcl %/netlist.tcl %/hook_check.tcl, \
                               $(wildcard $(PROJECT_ROOT)/flow/*.tcl)) \
                $(PROJECT_ROOT)/flow/config.mk
SDC           = $(PROJECT_ROOT)/constraints/$(DESIGN).sdc

ORFS_HOME     = $(BUILD_DIR)/orfs
LAYOUT        = $(BUILD_DIR)/layout
RESULTS       = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS       = $(ORFS_HOME)/reports/ihp-sg13g2/$(DESIGN)/base
ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_HOME) BUILD_DIR=$(BUILD_DIR)

.PHONY: synth floorplan place cts route finish picture equivalence equivalence-routed check-floorplan flow-ci clean-flow

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_RTL     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
SYNTH_DIR      = $(BUILD_DIR)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_STAGES   = $(SYNTH_DIR)/stages
SYNTH_REPORTS  = $(SYNTH_DIR)
SYNTH_SDC      = $(SDC)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|clock gates" $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan
PLACE_STAGES     = 3_3_place_gp 3_4_place_resized 3_place

floorplan: $(foreach stage,$(FLOORPLAN_STAGES),$(LAYOUT)/$(stage).def)

$(foreach stage,$(FLOORPLAN_STAGES),$(RESULTS)/$(stage).odb) &: $(SYNTH_NETLIST) $(SDC) $(FLOW_FILES)
	rm -rf $(RESULTS) $(REPORTS) $(ORFS_HOME)/logs $(LAYOUT)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

place: $(foreach stage,$(PLACE_STAGES),$(LAYOUT)/$(stage).def)

$(foreach stage,$(PLACE_STAGES),$(RESULTS)/$(stage).odb) &: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: $(LAYOUT)/4_cts.def

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-cts

route: $(LAYOUT)/5_route.def

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

finish: $(LAYOUT)/6_final.def $(LAYOUT)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

$(LAYOUT)/6_final.gds: $(RESULTS)/6_final.gds
	mkdir -p $(LAYOUT)
	cp $< $@

# Every saved stage also as DEF, for openroad and the sign-off command.
$(LAYOUT)/%.def: $(RESULTS)/%.odb
	mkdir -p $(LAYOUT)
	cd $(RESULTS) && ODB=$< DEF=$@ $(PNR_SCRIPT) $(PROJECT_ROOT)/flow/def.tcl > $(LAYOUT)/$*.def.log 2>&1

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE = $(PROJECT_ROOT)/runs/$(DESIGN)_placed.png
ROUTED_PICTURE = $(PROJECT_ROOT)/runs/$(DESIGN)_routed.png

picture: $(PICTURE) $(ROUTED_PICTURE)

# A small picture of the routed block, about 970 pixels wide
$(ROUTED_PICTURE): $(LAYOUT)/6_final.def
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ RESOLUTION=2.0 SRAM_MACROS="$(SRAM_MACROS)" \
	    openroad -no_init -exit $(PROJECT_ROOT)/flow/picture.tcl > $(RESULTS)/picture_routed.log 2>&1

$(PICTURE): $(LAYOUT)/3_place.def
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ SRAM_MACROS="$(SRAM_MACROS)" \
	    openroad -no_init -exit $(PROJECT_ROOT)/flow/picture.tcl > $(RESULTS)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through links, so it runs in the real folder, and
# it compares in functional mode, so the scan outputs leave both designs.
# The placed netlist by default; equivalence-routed takes the final one.
EQUIV_STAGE  ?= 3_place
EQUIV_DIR     = $(shell mkdir -p $(BUILD_DIR) && cd $(BUILD_DIR) && pwd -P)/equiv_$(EQUIV_STAGE)
EQUIV_LIBERTY = '$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib'$(foreach m,$(SRAM_MACROS),, '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib')

equivalence: $(RESULTS)/$(EQUIV_STAGE).odb $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cd $(RESULTS) && ODB=$(RESULTS)/$(EQUIV_STAGE).odb NETLIST=$(EQUIV_DIR)/layout.v \
	    $(PNR_SCRIPT) $(PROJECT_ROOT)/flow/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	    $(EQUIV_DIR)/layout.v > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	$(EQUIV_REF) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -5 $(EQUIV_DIR)/ref.log; exit 1)
	sed "s|LIBERTY_FILES|$(EQUIV_LIBERTY)|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	$(EQUIV_RUN) > $(EQUIV_DIR)/run.log 2>&1; status=$$?; tail -5 $(EQUIV_DIR)/run.log; exit $$status

equivalence-routed:
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=6_final

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = openroad -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
CHECK_ENV       = FLOORPLAN_DEF=$(LAYOUT)/2_1_floorplan.def PLACED_DEF=$(LAYOUT)/3_place.def \
                  FLOW_CONFIG=$(PROJECT_ROOT)/flow/config.mk SRAM_MACROS="$(SRAM_MACROS)"
BAD_CASE        = $(PROJECT_ROOT)/tests/cases/check_floorplan_bad

check-floorplan: $(LAYOUT)/2_1_floorplan.def $(LAYOUT)/3_place.def
	$(CHECK_ENV) $(CHECK_FLOORPLAN) 2>&1 | tee $(LAYOUT)/check_floorplan.txt
	grep -q "^FLOORPLAN CHECK PASS" $(LAYOUT)/check_floorplan.txt
	$(CHECK_ENV) BREAK=$(BAD_CASE)/break.tcl $(CHECK_FLOORPLAN) > $(LAYOUT)/check_floorplan_bad.txt 2>&1; \
	    grep "^FAIL" $(LAYOUT)/check_floorplan_bad.txt | sed 's/:.*//' | sort > $(LAYOUT)/check_floorplan_bad.fails; \
	    diff $(BAD_CASE)/expected.txt $(LAYOUT)/check_floorplan_bad.fails && \
	    grep -q "^FLOORPLAN CHECK FAIL" $(LAYOUT)/check_floorplan_bad.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

flow-ci: check-floorplan equivalence

clean-flow:
	rm -rf $(SYNTH_DIR) $(ORFS_HOME) $(LAYOUT) $(BUILD_DIR)/equiv_*
