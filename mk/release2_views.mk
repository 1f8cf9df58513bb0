# ==============================================================================
# release2_views.mk  Hand-off views and gate-level checks of release 2.1
# ==============================================================================

# Reads the R2_ settings of release2.mk and the ECO2_ settings of eco2.mk.

R2_VIEWS       := $(R2_BUILD)/views
R2_SIGNOFF     ?= $(abspath $(BUILD))/signoff/pollack_cfr

# The flow's targets on the tree of release 2.1 read its finished results
R2_VIEWS_DONE   = $(R2_DONE) -o $(R2_RESULTS)/6_final.gds -o $(R2_LAYOUT)/6_final.gds

R2_CHECK_VARS   = GATE_RESULTS=$(R2_RESULTS) GATE_WORK=$(R2_BUILD)/gatelevel GATE_REVISION=4 \
                  REPORT_RESULTS=$(R2_RESULTS) REPORT_LAYOUT=$(R2_LAYOUT) REPORT_DIR=$(R2_BUILD)/reports

.PHONY: r2-views r2-lef r2-views-compare r2-gatelevel r2-handoff-bad

# The flow's targets above take the layout as finished, so they would keep
# views of an earlier layout. Every view is therefore cleared when the routed
# database, DEF or GDS is newer than the views.
$(R2_VIEWS)/layout.stamp: $(R2_RESULTS)/6_final.odb $(R2_LAYOUT)/6_final.def $(R2_LAYOUT)/6_final.gds
	rm -rf $(R2_VIEWS)
	mkdir -p $(R2_VIEWS)
	touch $@

# ------------------------------------------------------------------------------
# Abstract against release 1.2
# ------------------------------------------------------------------------------

# Chip integration keeps the top level built on the abstract of release 1.2,
# so the outline, pins, pin order and pin shapes must be its own, and no
# obstruction may take ground that was free. Antenna figures and obstructions
# given back are listed. The comparison must then fail on a copy of the new
# abstract with every failing kind of difference.
r2-lef: $(R2_VIEWS)/layout.stamp $(BUILD)/r2/start.ok
	$(ECO2_MAKE) $(ECO2_DONE) $(ECO2_BUILD)/views/pollack_cfr.lef
	$(R2_MAKE) $(R2_VIEWS_DONE) $(R2_VIEWS)/pollack_cfr.lef
	python3 scripts/lef_compare.py $(ECO2_BUILD)/views/pollack_cfr.lef $(R2_VIEWS)/pollack_cfr.lef \
	    > $(R2_VIEWS)/lef_compare_1v2.txt || \
	    { grep -v "^antenna" $(R2_VIEWS)/lef_compare_1v2.txt; \
	      echo "FAIL  the abstract of release 2.1 differs from that of release 1.2"; exit 1; }
	grep -v "^antenna" $(R2_VIEWS)/lef_compare_1v2.txt
	@$(BAD_RUN) --control lef_compare_bad $(R2_VIEWS)/pollack_cfr.lef -- \
	    python3 scripts/lef_compare.py $(ECO2_BUILD)/views/pollack_cfr.lef @COPY@

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Every view read back as in make views, the constraints held to the sign-off
# run of release 2.1 in R2_SIGNOFF, with the spare tables of the routed layout
r2-views: r2-lef r2-spares
	$(R2_MAKE) $(R2_VIEWS_DONE) views VIEWS_SIGNOFF=$(R2_SIGNOFF)
	cp $(R2_LAYOUT)/spares.tsv $(R2_VIEWS)/pollack_cfr_spares.tsv
	cp $(R2_LAYOUT)/spare_clusters.tsv $(R2_VIEWS)/pollack_cfr_spare_clusters.tsv
	$(MAKE) --no-print-directory r2-views-compare

# Models and constraints of release 2.1 against those of release 1.2
r2-views-compare: $(R2_VIEWS)/layout.stamp $(BUILD)/r2/start.ok
	$(ECO2_MAKE) $(ECO2_DONE) $(subst $(VIEWS_DIR)/,$(ECO2_BUILD)/views/,$(VIEWS_LIBERTY) $(VIEWS_SDCS))
	$(R2_MAKE) $(R2_VIEWS_DONE) $(subst $(VIEWS_DIR)/,$(R2_VIEWS)/,$(VIEWS_LIBERTY) $(VIEWS_SDCS))
	python3 scripts/views_compare.py $(ECO2_BUILD)/views $(R2_VIEWS) > $(R2_VIEWS)/compare_1v2.txt || \
	    { tail -3 $(R2_VIEWS)/compare_1v2.txt; exit 1; }
	grep -E "^  [A-Za-z_0-9]+  arcs|^  clock to output|^SDC|largest change" $(R2_VIEWS)/compare_1v2.txt

# ------------------------------------------------------------------------------
# Gate-level runs
# ------------------------------------------------------------------------------

# Scan shift, four states with ID revision 4, power ratios at every corner,
# the clock report and the broken inputs, on the routed netlist of 2.1
r2-gatelevel: r2-finish
	$(MAKE) --no-print-directory $(R2_CHECK_VARS) scan-sim four-state power-ratios clock-report bad-cases-routed

# ------------------------------------------------------------------------------
# Hand-off constraints on an unclocked flop
# ------------------------------------------------------------------------------

# A copy of the netlist of release 2.1 with one spare flop clocked by the core
# reset input: the hand-off SDC check must fail on that flop and pass on the
# netlist itself.
R2_UNCLOCKED_CASE = tests/cases/handoff_unclocked_2v0_bad
R2_UNCLOCKED      = $(BAD_WORK)/handoff_unclocked_2v0_bad
R2_SESSION        = DESIGN=$(DESIGN) VIEWS_LIBS="$(call views_libraries,slow_1p08V_125C)" \
                    VIEWS_SPEF=$(R2_VIEWS)/parasitics/slow_1p08V_125C.spef \
                    HANDOFF_SDC=$(R2_VIEWS)/$(DESIGN)_func_slow_1p08V_125C.sdc \
                    HANDOFF_ENDPOINTS=$(R2_UNCLOCKED)/endpoints.tsv \
                    sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl

r2-handoff-bad: $(R2_VIEWS)/layout.stamp
	$(R2_MAKE) $(R2_VIEWS_DONE) $(R2_VIEWS)/$(DESIGN).v $(R2_VIEWS)/parasitics/slow_1p08V_125C.spef \
	    $(R2_VIEWS)/$(DESIGN)_func_slow_1p08V_125C.sdc
	@rm -rf $(R2_UNCLOCKED)
	@mkdir -p $(R2_UNCLOCKED)
	@sed -f $(R2_UNCLOCKED_CASE)/unclocked.sed $(R2_VIEWS)/$(DESIGN).v > $(R2_UNCLOCKED)/$(DESIGN).v
	@if cmp -s $(R2_VIEWS)/$(DESIGN).v $(R2_UNCLOCKED)/$(DESIGN).v; then \
	    echo "FAIL  handoff_unclocked_2v0_bad: the case no longer changes the netlist"; exit 1; fi
	@env VIEWS_NETLIST=$(R2_VIEWS)/$(DESIGN).v $(R2_SESSION) > $(R2_UNCLOCKED)/control.log 2>&1; \
	    grep -q "^PASS check_setup" $(R2_UNCLOCKED)/control.log || \
	    { echo "FAIL  handoff_unclocked_2v0_bad: the check fails on the netlist itself, see $(R2_UNCLOCKED)/control.log"; exit 1; }
	@env VIEWS_NETLIST=$(R2_UNCLOCKED)/$(DESIGN).v $(R2_SESSION) > $(R2_UNCLOCKED)/run.log 2>&1; \
	    while IFS= read -r pattern; do \
	        grep -q -E -e "$$pattern" $(R2_UNCLOCKED)/run.log || \
	            { echo "FAIL  handoff_unclocked_2v0_bad: no '$$pattern' in $(R2_UNCLOCKED)/run.log"; exit 1; }; \
	    done < $(R2_UNCLOCKED_CASE)/expected.txt
	@rm $(R2_UNCLOCKED)/$(DESIGN).v
	@grep "^FAIL check_setup" $(R2_UNCLOCKED)/run.log | cut -c1-160
	@echo "PASS  handoff_unclocked_2v0_bad: the hand-off SDC check fails on an unclocked flop whose clock pin is not tied"
