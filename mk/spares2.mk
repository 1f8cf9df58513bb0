# ==============================================================================
# spares2.mk  Spare inventory and revision straps of release 2.1
# ==============================================================================

# The flow of release 2.1 places the spares and the straps (flow/spares.tcl,
# flow/straps.tcl), and these targets judge its routed DEF in R2_LAYOUT.
# Every pair stands side by side, so no pair is listed apart.
R2_SPARE_INVENTORY = python3 scripts/spare_inventory.py --plan flow/spares.plan --reach 150 \
                     --straps $(STRAP_SIDE_BY_SIDE)

.PHONY: r2-spares r2-spares-bad eco2-spares-tiehi

# ------------------------------------------------------------------------------
# Inventory
# ------------------------------------------------------------------------------

r2-spares: $(R2_LAYOUT)/spares.tsv

$(R2_LAYOUT)/spares.tsv: $(R2_LAYOUT)/6_final.def scripts/spare_inventory.py flow/spares.plan
	$(R2_SPARE_INVENTORY) $< $@.part --clusters $(R2_LAYOUT)/spare_clusters.tsv > $(R2_LAYOUT)/spares.txt || \
	    { cat $(R2_LAYOUT)/spares.txt; echo "FAIL  the spare inventory of release 2.1"; exit 1; }
	cat $(R2_LAYOUT)/spares.txt
	mv $@.part $@

# ------------------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------------------

# spare_tiehi_cases DEF WORK INVENTORY: a NAND2 spare used as an inverter with
# B on its cluster's tie-high must pass and be listed as used, and an unused
# spare with B on the tie-high must fail.
define spare_tiehi_cases
	@rm -rf $(2) && mkdir -p $(2)
	@python3 scripts/spare_tiehi_case.py $(1) $(2)/used.def $$(cat tests/cases/spare_tiehi_used/edit.args)
	@$(3) $(2)/used.def $(2)/used.tsv > $(2)/used.log 2>&1 || \
	    { grep FAIL $(2)/used.log; echo "FAIL  spare_tiehi_used: the inventory fails on its input, see $(2)/used.log"; exit 1; }
	@while IFS= read -r pattern; do \
	    grep -q -E -e "$$pattern" $(2)/used.log || \
	        { echo "FAIL  spare_tiehi_used: no '$$pattern' in $(2)/used.log"; exit 1; }; \
	done < tests/cases/spare_tiehi_used/expected.txt
	@grep "^used spare" $(2)/used.log
	@echo "PASS  spare_tiehi_used: the inventory passes and lists the NAND2 used as an inverter"
	@python3 scripts/spare_tiehi_case.py $(1) $(2)/unused.def $$(cat tests/cases/spare_tiehi_unused_bad/edit.args)
	@if $(3) $(2)/unused.def $(2)/unused.tsv > $(2)/unused.log 2>&1; then \
	    echo "FAIL  spare_tiehi_unused_bad: the inventory passed, see $(2)/unused.log"; exit 1; fi
	@while IFS= read -r pattern; do \
	    grep -q -E -e "$$pattern" $(2)/unused.log || \
	        { echo "FAIL  spare_tiehi_unused_bad: no '$$pattern' in $(2)/unused.log"; exit 1; }; \
	done < tests/cases/spare_tiehi_unused_bad/expected.txt
	@grep "^FAIL" $(2)/unused.log
	@echo "PASS  spare_tiehi_unused_bad: the inventory fails on an unused spare on the tie-high"
	@rm -f $(2)/used.def $(2)/unused.def
endef

r2-spares-bad: r2-spares
	$(call spare_tiehi_cases,$(R2_LAYOUT)/6_final.def,$(BAD_WORK)/spare_tiehi_2v0,$(R2_SPARE_INVENTORY))
	@$(BAD_RUN) --control strap_apart_2v0_bad $(R2_LAYOUT)/6_final.def -- \
	    $(R2_SPARE_INVENTORY) @COPY@ $(BAD_WORK)/strap_apart_2v0_bad/spares.tsv
	@rm -f $(BAD_WORK)/strap_apart_2v0_bad/6_final.def

# The same rule on the routed release 1.2, with its list of pairs apart
eco2-spares-tiehi: eco2-spares
	$(call spare_tiehi_cases,$(ECO2_LAYOUT)/6_final.def,$(BAD_WORK)/spare_tiehi_1v2,$(SPARE_INVENTORY))
