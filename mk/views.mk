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

VIEWS_PLATFORM     = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_TECH_LEF     = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_LEFS         = $(VIEWS_TECH_LEF) $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
                     $(foreach m,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

# Modes of the hand-off constraints, as the sign-off configuration names them
VIEWS_MODES        = func shift

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDCS    = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEWS_FILES   = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_LIBERTY) \
                $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_SDCS)

$(VIEWS_DIR)/$(DESIGN).gds: $(LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Netlist and nominal parasitics from one reading of the routed DEF with the
# kit's LEFs. The flow's database holds lower cut resistances for its own
# estimates, and the sign-off extraction takes the kit's, as this one does.
$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef &: $(LAYOUT)/6_final.def $(PROJECT_ROOT)/flow/views_extract.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_LEFS="$(VIEWS_LEFS)" LAYOUT_DEF=$< RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	    VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	    openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit $(PROJECT_ROOT)/flow/views_extract.tcl \
	    > $(VIEWS_DIR)/logs/extract.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/extract.log; exit 1)

$(VIEWS_DIR)/$(DESIGN).lef: $(RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/views_abstract.tcl
	mkdir -p $(VIEWS_DIR)/logs
	cd $(RESULTS) && ODB=$< VIEWS_LEF=$@ \
	    $(PNR_SCRIPT) $(PROJECT_ROOT)/flow/views_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1)

# Parasitics of each corner, kept for flat timing of the integrating design
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/parasitics/$(corner).spef)

$(VIEWS_DIR)/parasitics/%.spef: $(VIEWS_DIR)/$(DESIGN).spef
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

# Hand-off constraints of each mode and corner, every value resolved
define views_sdc_rule
$(VIEWS_DIR)/$(DESIGN)_$(1)_%.sdc: $(LAYOUT)/6_final.def $(VIEWS_DIR)/parasitics/%.spef $(SDC) \
                                   $(PROJECT_ROOT)/flow/views_sdc.tcl
	mkdir -p $(VIEWS_DIR)/logs
	cd $(PROJECT_ROOT) && VIEWS_MODE=$(1) VIEWS_CORNER=$$* VIEWS_SDC=$$@ SIGNOFF_SDC=$(SDC) \
	    VIEWS_LIBS="$$(call views_libraries,$$*)" VIEWS_LEFS="$(VIEWS_LEFS)" \
	    LAYOUT_DEF=$(LAYOUT)/6_final.def SPEF=$(VIEWS_DIR)/parasitics/$$*.spef \
	    openroad -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/flow/views_sdc.tcl \
	    > $(VIEWS_DIR)/logs/sdc_$(1)_$$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/sdc_$(1)_$$*.log; exit 1)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(mode))))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

VIEWS_CHECK    = $(VIEWS_DIR)/check
VIEWS_CHECKS   = $(VIEWS_CHECK)/abstract.txt $(VIEWS_CHECK)/gds.txt $(VIEWS_CHECK)/lef_bad.txt $(VIEWS_CHECK)/gds_bad.txt \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/timing_$(corner).txt) \
                 $(VIEWS_CHECK)/timing_bad.txt $(VIEWS_CHECK)/sdc.txt $(VIEWS_CHECK)/sdc_bad.txt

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

# Each model read back alone and timed through a wrapper. Its name and
# nominal conditions must be its corner's, and its clock-to-output must lie
# below that of every slower corner at every output.
VIEWS_SLOWER_slow =
VIEWS_SLOWER_typ  = slow
VIEWS_SLOWER_fast = typ slow

$(VIEWS_CHECK)/timing_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN).lef \
                             $(VIEWS_CHECK)/unloaded_inputs.txt $(PROJECT_ROOT)/flow/views_check_timing.tcl
	$(call views_check,DESIGN=$(DESIGN) TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
	    VIEWS_LIBERTY=$< VIEWS_CORNER=$(call views_kind,$*) VIEWS_CORNER_NAME=$* VIEWS_PORTS=$(VIEWS_PORTS) \
	    VIEWS_UNLOADED=$(VIEWS_CHECK)/unloaded_inputs.txt VIEWS_WORK=$(VIEWS_CHECK) \
	    VIEWS_SLOWER="$(VIEWS_SLOWER_$(call views_kind,$*))",$(PROJECT_ROOT)/flow/views_check_timing.tcl)

$(VIEWS_CHECK)/timing_typ_1p20V_25C.txt: $(VIEWS_CHECK)/timing_slow_1p08V_125C.txt
$(VIEWS_CHECK)/timing_fast_1p32V_m40C.txt: $(VIEWS_CHECK)/timing_typ_1p20V_25C.txt

# The typical model given under the fast model's name must fail.
VIEWS_LIBERTY_BAD = $(PROJECT_ROOT)/tests/cases/views_liberty_bad

$(VIEWS_CHECK)/timing_bad.txt: $(VIEWS_DIR)/$(DESIGN)_typ_1p20V_25C.lib $(VIEWS_CHECK)/timing_fast_1p32V_m40C.txt \
                               $(VIEWS_LIBERTY_BAD)/break.sed $(VIEWS_LIBERTY_BAD)/expected.txt
	mkdir -p $(VIEWS_CHECK)/timing_bad
	cp $(VIEWS_CHECK)/clock_to_output_slow.txt $(VIEWS_CHECK)/clock_to_output_typ.txt $(VIEWS_CHECK)/timing_bad/
	sed -f $(VIEWS_LIBERTY_BAD)/break.sed $< > $(VIEWS_CHECK)/timing_bad/$(DESIGN)_fast_1p32V_m40C.lib
	DESIGN=$(DESIGN) TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
	    VIEWS_LIBERTY=$(VIEWS_CHECK)/timing_bad/$(DESIGN)_fast_1p32V_m40C.lib VIEWS_CORNER=fast \
	    VIEWS_CORNER_NAME=fast_1p32V_m40C VIEWS_PORTS=$(VIEWS_PORTS) VIEWS_UNLOADED=$(VIEWS_CHECK)/unloaded_inputs.txt \
	    VIEWS_WORK=$(VIEWS_CHECK)/timing_bad VIEWS_SLOWER="typ slow" \
	    openroad -no_init -exit $(PROJECT_ROOT)/flow/views_check_timing.tcl > $(VIEWS_CHECK)/timing_bad.log 2>&1; \
	    status=$$?; grep "^FAIL" $(VIEWS_CHECK)/timing_bad.log | sed 's/:.*//' | LC_ALL=C sort > $@.part; \
	    if [ $$status -eq 0 ] || ! diff $(VIEWS_LIBERTY_BAD)/expected.txt $@.part; then \
	        echo "the Liberty check did not fail as expected on the mislabelled model"; exit 1; fi
	sed 's/^/BAD CASE /' $@.part > $@.tmp && mv $@.tmp $@ && rm $@.part

# ------------------------------------------------------------------------------
# Abstract against the GDS
# ------------------------------------------------------------------------------

PYTHON          ?= python3
PYTHON_EXE      ?= python3
VIEWS_LAYER_MAP  = $(VIEWS_PLATFORM)/sg13g2.map
VIEWS_LEF_BAD    = $(PROJECT_ROOT)/tests/cases/views_lef_bad
VIEWS_CHECK_GDS  = $(PYTHON_EXE) $(PROJECT_ROOT)/flow/views_check_gds.py --design $(DESIGN) \
                   --gds $(VIEWS_DIR)/$(DESIGN).gds --map $(VIEWS_LAYER_MAP)

# Size, pin names, layers and places of the LEF, read back from the GDS
$(VIEWS_CHECK)/gds.txt: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(PROJECT_ROOT)/flow/views_check_gds.py
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_CHECK_GDS) --lef $(VIEWS_DIR)/$(DESIGN).lef > $(@:.txt=.log) 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL) " $(@:.txt=.log) > $@.part; cat $@.part; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS" $@.part || grep -q "^FAIL" $@.part; then \
	        tail -5 $(@:.txt=.log); exit 1; fi
	mv $@.part $@

# A LEF with a wrong size, a renamed pin and a moved pin must fail.
$(VIEWS_CHECK)/lef_bad.txt: $(VIEWS_CHECK)/gds.txt $(VIEWS_LEF_BAD)/break.sed $(VIEWS_LEF_BAD)/expected.txt
	sed -f $(VIEWS_LEF_BAD)/break.sed $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_CHECK)/lef_bad.lef
	$(VIEWS_CHECK_GDS) --lef $(VIEWS_CHECK)/lef_bad.lef > $(VIEWS_CHECK)/lef_bad.log 2>&1; status=$$?; \
	    grep "^FAIL" $(VIEWS_CHECK)/lef_bad.log | sed 's/:.*//' | LC_ALL=C sort > $@.part; \
	    if [ $$status -eq 0 ] || ! diff $(VIEWS_LEF_BAD)/expected.txt $@.part; then \
	        echo "the GDS check did not fail as expected on the broken LEF"; exit 1; fi
	sed 's/^/BAD CASE /' $@.part > $@.tmp && mv $@.tmp $@ && rm $@.part

# A GDS with an SRAM left empty and a second top cell must fail.
VIEWS_GDS_BAD = $(PROJECT_ROOT)/tests/cases/views_gds_bad

$(VIEWS_CHECK)/gds_bad.txt: $(VIEWS_CHECK)/gds.txt $(VIEWS_GDS_BAD)/break.py $(VIEWS_GDS_BAD)/expected.txt
	$(PYTHON_EXE) $(VIEWS_GDS_BAD)/break.py $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_CHECK)/gds_bad.gds
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/views_check_gds.py --design $(DESIGN) --gds $(VIEWS_CHECK)/gds_bad.gds \
	    --map $(VIEWS_LAYER_MAP) --lef $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_CHECK)/gds_bad.log 2>&1; status=$$?; \
	    grep "^FAIL" $(VIEWS_CHECK)/gds_bad.log | sed 's/:.*//' | LC_ALL=C sort > $@.part; \
	    if [ $$status -eq 0 ] || ! diff $(VIEWS_GDS_BAD)/expected.txt $@.part; then \
	        echo "the GDS check did not fail as expected on the broken GDS"; exit 1; fi
	sed 's/^/BAD CASE /' $@.part > $@.tmp && mv $@.tmp $@ && rm $@.part
	rm $(VIEWS_CHECK)/gds_bad.gds

# ------------------------------------------------------------------------------
# Hand-off constraints against the sign-off timing
# ------------------------------------------------------------------------------

# The sign-off run of the same layout; `make views VIEWS_SIGNOFF=FOLDER` names another.
VIEWS_SIGNOFF   ?= $(BUILD_DIR)/signoff/$(DESIGN)
VIEWS_SESSIONS   = $(VIEWS_CHECK)/sdc
VIEWS_SDC_BAD    = $(PROJECT_ROOT)/tests/cases/handoff_sdc_bad
VIEWS_SDC_LOGS   = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SESSIONS)/sdc_$(mode)_$(corner).log))
VIEWS_COMPARE    = $(PYTHON) $(PROJECT_ROOT)/scripts/handoff_sdc_compare.py --signoff $(VIEWS_SIGNOFF) \
                   --layout $(LAYOUT)/6_final.def --gds $(VIEWS_DIR)/$(DESIGN).gds --constraints $(SDC)

# One fresh timing session for each SDC, which never fails the build itself:
# the comparison below reads its log and exit code.
define views_sdc_session
	mkdir -p $(dir $(1))
	DESIGN=$(DESIGN) VIEWS_LIBS="$(call views_libraries,$(3))" VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	    VIEWS_SPEF=$(or $(5),$(VIEWS_DIR)/parasitics/$(3).spef) HANDOFF_SDC=$(2) \
	    HANDOFF_ENDPOINTS=$(dir $(1))endpoints_$(4)_$(3).tsv \
	    sta -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/handoff_sdc_check.tcl > $(1).part 2>&1; \
	    echo "EXIT $$?" >> $(1).part
	mv $(1).part $(1)
endef

define views_sdc_check_rule
$(VIEWS_SESSIONS)/sdc_$(1)_%.log: $(VIEWS_DIR)/$(DESIGN)_$(1)_%.sdc $(VIEWS_DIR)/$(DESIGN).v \
                                  $(VIEWS_DIR)/parasitics/%.spef $(PROJECT_ROOT)/scripts/handoff_sdc_check.tcl
	$$(call views_sdc_session,$$@,$$<,$$*,$(1))
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_check_rule,$(mode))))

$(VIEWS_CHECK)/sdc.txt: $(VIEWS_SDC_LOGS) $(VIEWS_DIR)/$(DESIGN).gds $(PROJECT_ROOT)/scripts/handoff_sdc_compare.py
	$(VIEWS_COMPARE) --sessions $(VIEWS_SESSIONS) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
	    --table $(VIEWS_CHECK)/sdc_comparison.rst > $(@:.txt=.log) 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL) " $(@:.txt=.log) > $@.part; cat $@.part $(VIEWS_CHECK)/sdc_comparison.rst; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS" $@.part || grep -q "^FAIL" $@.part; then \
	        tail -3 $(@:.txt=.log); exit 1; fi
	mv $@.part $@

# A broken functional SDC and parasitics at the slow corner, compared at the
# slow and fast corners, must fail on warnings, an unannotated net,
# unconstrained outputs, the hold slack and the missing fast session. Named as
# the sign-off constraints, the broken SDC must fail as another file.
VIEWS_SDC_BROKEN  = $(VIEWS_CHECK)/sdc_bad/$(DESIGN)_func_slow_1p08V_125C.sdc
VIEWS_SPEF_BROKEN = $(VIEWS_CHECK)/sdc_bad/slow_1p08V_125C.spef

$(VIEWS_CHECK)/sdc_bad.txt: $(VIEWS_DIR)/$(DESIGN)_func_slow_1p08V_125C.sdc $(VIEWS_CHECK)/sdc.txt \
                            $(VIEWS_SDC_BAD)/break.sed $(VIEWS_SDC_BAD)/break_spef.sed $(VIEWS_SDC_BAD)/expected.txt
	rm -rf $(VIEWS_CHECK)/sdc_bad
	mkdir -p $(VIEWS_CHECK)/sdc_bad
	sed -f $(VIEWS_SDC_BAD)/break.sed $< > $(VIEWS_SDC_BROKEN)
	sed -f $(VIEWS_SDC_BAD)/break_spef.sed $(VIEWS_DIR)/parasitics/slow_1p08V_125C.spef > $(VIEWS_SPEF_BROKEN)
	$(call views_sdc_session,$(VIEWS_CHECK)/sdc_bad/sdc_func_slow_1p08V_125C.log,$(VIEWS_SDC_BROKEN),slow_1p08V_125C,func,$(VIEWS_SPEF_BROKEN))
	rm $(VIEWS_SPEF_BROKEN)
	$(VIEWS_COMPARE) --constraints $(VIEWS_SDC_BROKEN) --sessions $(VIEWS_CHECK)/sdc_bad \
	    --modes func --corners slow_1p08V_125C fast_1p32V_m40C > $(VIEWS_CHECK)/sdc_bad.log 2>&1; status=$$?; \
	    grep "^FAIL" $(VIEWS_CHECK)/sdc_bad.log | sed 's/:.*//' | LC_ALL=C sort > $@.part; \
	    if [ $$status -eq 0 ] || ! diff $(VIEWS_SDC_BAD)/expected.txt $@.part; then \
	        echo "the hand-off SDC check did not fail as expected on the broken SDC"; exit 1; fi
	sed 's/^/BAD CASE /' $@.part > $@.tmp && mv $@.tmp $@ && rm $@.part

clean-views:
	rm -rf $(VIEWS_DIR)
