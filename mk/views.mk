# ==============================================================================
# views.mk  Hand-off views of the routed block
# ==============================================================================

# Reads DESIGN, SDC, RESULTS and LAYOUT from flow.mk, which is included first.

VIEWS_DIR     = $(BUILD_DIR)/views
VIEWS_SDC     = $(PROJECT_ROOT)/constraints/$(DESIGN)_views.sdc
VIEWS_PORTS   = 156

.PHONY: views clean-views

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

VIEWS_CORNERS      = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C

VIEWS_CELL_LIB     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM_LIB     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The SRAMs' fast view is characterized at -55 C.
VIEWS_SRAM_slow    = slow_1p08V_125C
VIEWS_SRAM_fast    = fast_1p32V_m55C
VIEWS_SRAM_typ     = typ_1p20V_25C

# The extraction rules are nominal. Slow and fast take the spread of the
# kit's other rule sets on every capacitance, as the sign-off timing does.
VIEWS_CAP_slow     = 1.12
VIEWS_CAP_fast     = 0.88
VIEWS_CAP_typ      = 1

views_kind         = $(firstword $(subst _, ,$(1)))
views_libraries    = $(VIEWS_CELL_LIB)/sg13g2_stdcell_$(1).lib \
                     $(foreach m,$(SRAM_MACROS),$(VIEWS_SRAM_LIB)/$(m)_$(VIEWS_SRAM_$(call views_kind,$(1))).lib)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_FILES   = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_LIBERTY) \
                $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).sdc

$(VIEWS_DIR)/$(DESIGN).gds: $(LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).spef: $(RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).sdc: $(SDC)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/views_abstract.tcl
	mkdir -p $(VIEWS_DIR)/logs
	cd $(RESULTS) && ODB=$< VIEWS_LEF=$@ \
	    $(PNR_SCRIPT) $(PROJECT_ROOT)/flow/views_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1)

# Parasitics of each corner, kept for flat timing of the integrating design
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/parasitics/$(corner).spef)

$(VIEWS_DIR)/parasitics/%.spef: $(RESULTS)/6_final.spef
	mkdir -p $(@D)
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_$(call views_kind,$*)) PF/' $< > $@
	grep -q '^\*C_UNIT $(VIEWS_CAP_$(call views_kind,$*)) PF$$' $@

# Each corner is timed in a session of its own, with only its libraries, so
# that no view takes another corner's clock-to-output. The constraints are
# read in the flow's mode, in which scan_en is free and every port has a
# budget, so the model has arcs at all ports.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(RESULTS)/6_final.odb $(VIEWS_DIR)/parasitics/%.spef $(VIEWS_SDC) $(SDC) \
                              $(PROJECT_ROOT)/flow/views_timing.tcl
	mkdir -p $(VIEWS_DIR)/logs
	cd $(RESULTS) && env -u SIGNOFF_MODE DESIGN=$(DESIGN) ODB=$< SPEF=$(VIEWS_DIR)/parasitics/$*.spef \
	    VIEWS_LIBS="$(call views_libraries,$*)" VIEWS_SDC=$(VIEWS_SDC) \
	    VIEWS_LIBRARY=$(DESIGN)_$* VIEWS_LIBERTY=$@ \
	    $(PNR_SCRIPT) $(PROJECT_ROOT)/flow/views_timing.tcl > $(VIEWS_DIR)/logs/timing_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/logs/timing_$*.log; exit 1)
	grep -q 'cell ("$(DESIGN)")' $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

VIEWS_CHECK    = $(VIEWS_DIR)/check
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEWS_CHECKS   = $(VIEWS_CHECK)/abstract.txt $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/timing_$(corner).txt)

# Runs a check script in openroad and keeps its PASS and FAIL lines.
define views_check
	mkdir -p $(VIEWS_CHECK)
	$(1) openroad -no_init -exit $(2) > $(@:.txt=.log) 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|CLOCK_TO_OUTPUT) " $(@:.txt=.log) > $@.part; cat $@.part; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS" $@.part || grep -q "^FAIL" $@.part; then \
	        tail -5 $(@:.txt=.log); exit 1; fi
	mv $@.part $@
endef

views: $(VIEWS_DIR)/views_check.txt

$(VIEWS_DIR)/views_check.txt: $(VIEWS_FILES) $(VIEWS_CHECKS)
	cat $(VIEWS_CHECKS) > $@.part
	echo "VIEWS CHECK PASS" >> $@.part
	mv $@.part $@

$(VIEWS_CHECK)/unloaded_inputs.txt: $(RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/views_ports.tcl
	mkdir -p $(VIEWS_CHECK)
	cd $(RESULTS) && ODB=$< VIEWS_UNLOADED=$@ \
	    $(PNR_SCRIPT) $(PROJECT_ROOT)/flow/views_ports.tcl > $(VIEWS_CHECK)/unloaded_inputs.log 2>&1 \
	    || (tail -20 $(VIEWS_CHECK)/unloaded_inputs.log; exit 1)

# Abstract against the routed die and the port count
$(VIEWS_CHECK)/abstract.txt: $(VIEWS_DIR)/$(DESIGN).lef $(LAYOUT)/6_final.def \
                             $(PROJECT_ROOT)/flow/views_check_abstract.tcl
	$(call views_check,DESIGN=$(DESIGN) TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
	    LAYOUT_DEF=$(LAYOUT)/6_final.def VIEWS_PORTS=$(VIEWS_PORTS),$(PROJECT_ROOT)/flow/views_check_abstract.tcl)

# Each model read back alone and timed through a wrapper. The fast and
# typical clock-to-output must lie below the slow one at every output.
$(VIEWS_CHECK)/timing_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN).lef \
                             $(VIEWS_CHECK)/unloaded_inputs.txt $(PROJECT_ROOT)/flow/views_check_timing.tcl
	$(call views_check,DESIGN=$(DESIGN) TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
	    VIEWS_LIBERTY=$< VIEWS_CORNER=$(call views_kind,$*) VIEWS_PORTS=$(VIEWS_PORTS) \
	    VIEWS_UNLOADED=$(VIEWS_CHECK)/unloaded_inputs.txt VIEWS_WORK=$(VIEWS_CHECK) \
	    $(if $(filter-out slow,$(call views_kind,$*)),VIEWS_SLOWER=slow),$(PROJECT_ROOT)/flow/views_check_timing.tcl)

$(filter-out $(VIEWS_CHECK)/timing_slow%,$(VIEWS_CHECKS)): $(VIEWS_CHECK)/timing_slow_1p08V_125C.txt

clean-views:
	rm -rf $(VIEWS_DIR)
