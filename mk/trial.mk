# ==============================================================================
# trial.mk  Metal-only change tried on copies of the routed release
# ==============================================================================

# The trial starts from a rebuilt release, routed, and makes no release.
# TRIAL_FROM picks release 1.2 under build/eco2, 2.0 under build/r20/r2 or 2.1
# under build/r2, and the TRIAL_START_ variables can point it at another copy.
TRIAL_FROM ?= 1v2

ifeq ($(TRIAL_FROM),1v2)

# Release 1.2 reads revision 2. Its pair of ID bit 8 alone stands side by
# side, so revision 3 is tried there.
TRIAL_START_RESULTS   ?= $(ECO2_RESULTS)
TRIAL_START_LAYOUT    ?= $(ECO2_LAYOUT)
TRIAL_START_DIGEST    ?= eco/release_1v2_layout.sha256
TRIAL_START_RTL       ?= $(sort $(patsubst %,$(BUILD)/eco2/src/rtl/%,$(notdir $(FROZEN_RTL))) \
                                $(BUILD)/eco2/src/rtl/revision_straps.v)
TRIAL_START_CONFIG    ?= $(or $(ECO2_CONFIG),$(CONFIG))
TRIAL_REVISION        ?= 3
TRIAL_PLAN            ?= eco/changes_1v2.eco
TRIAL_STRAPS          ?= --straps $(STRAP_SIDE_BY_SIDE) --apart $(STRAPS_APART)
TRIAL_RELEASE_CONFIGS ?= $(TRIAL_START_CONFIG) signoff/pollack_cfr_1v1.toml

else ifeq ($(TRIAL_FROM),2v0)

# Release 2.0 reads revision 3, and revision 4 moves ID bits 8, 9 and 10.
TRIAL_START_RESULTS   ?= $(R20_RESULTS)
TRIAL_START_LAYOUT    ?= $(R20_LAYOUT)
TRIAL_START_DIGEST    ?= eco/release_2v0_layout.sha256
TRIAL_START_RTL       ?= $(R20_RTL)
TRIAL_START_CONFIG    ?= signoff/pollack_cfr_2v0.toml
TRIAL_REVISION        ?= 4
TRIAL_PLAN            ?= flow/spares.plan
TRIAL_STRAPS          ?= --straps $(STRAP_SIDE_BY_SIDE)
TRIAL_RELEASE_CONFIGS ?= signoff/pollack_cfr_2v0.toml $(ECO2_CONFIG) signoff/pollack_cfr_1v1.toml

else ifeq ($(TRIAL_FROM),2v1)

# Release 2.1 reads revision 4, and revision 5 moves ID bit 8. Until it has a
# released digest its routed DEF is taken as built.
TRIAL_START_RESULTS   ?= $(R2_RESULTS)
TRIAL_START_LAYOUT    ?= $(R2_LAYOUT)
TRIAL_START_DIGEST    ?= $(wildcard eco/release_2v1_layout.sha256)
TRIAL_START_RTL       ?= $(RTL_2V1)
TRIAL_START_CONFIG    ?= $(CONFIG)
TRIAL_REVISION        ?= 5
TRIAL_PLAN            ?= flow/spares.plan
TRIAL_STRAPS          ?= --straps $(STRAP_SIDE_BY_SIDE)
TRIAL_RELEASE_CONFIGS ?= $(CONFIG) signoff/pollack_cfr_2v0.toml $(ECO2_CONFIG) signoff/pollack_cfr_1v1.toml

else
$(error TRIAL_FROM must be 1v2, 2v0 or 2v1)
endif


# Every product of the trial follows the stamp of its start, so that a trial
# from another release makes everything anew.
TRIAL_BUILD         := $(BUILD)/trial
TRIAL_START         := $(TRIAL_BUILD)/start_$(TRIAL_FROM).ok
TRIAL_RESULTS        = orfs/results/ihp-sg13g2/$(DESIGN)/base
TRIAL_COPIES        := revision spare_clock
TRIAL_SIGNOFF        = signoff run -j $(THREADS)
comma               := ,

.PHONY: trial trial-copies trial-bad

trial: trial-copies $(TRIAL_BUILD)/verdicts.txt trial-bad

trial-copies: $(foreach copy,$(TRIAL_COPIES),$(TRIAL_BUILD)/$(copy)/6_final.gds $(TRIAL_BUILD)/$(copy)/spares.tsv)

.PRECIOUS: $(TRIAL_BUILD)/%/$(TRIAL_RESULTS)/6_final.def $(TRIAL_BUILD)/%/6_final.gds

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# The routed DEF of the start must be the released one, where the release
# has a digest.
$(TRIAL_START): $(TRIAL_START_DIGEST) $(TRIAL_START_LAYOUT)/6_final.def
ifneq ($(TRIAL_START_DIGEST),)
	@test "$$(cut -d' ' -f1 $(TRIAL_START_DIGEST))" = "$$(sha256sum < $(TRIAL_START_LAYOUT)/6_final.def | cut -d' ' -f1)" || \
	    { echo "TRIAL ERROR: $(TRIAL_START_LAYOUT)/6_final.def is not the release of $(TRIAL_START_DIGEST)"; exit 1; }
	@echo "trial start: $(TRIAL_START_LAYOUT)/6_final.def equals the release"
else
	@echo "trial start: $(TRIAL_START_LAYOUT)/6_final.def taken as built, with no released digest" \
	    "($$(sha256sum < $(TRIAL_START_LAYOUT)/6_final.def | cut -c1-8))"
endif
	@mkdir -p $(@D) && touch $@

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# revision moves the straps of the bits that differ from TRIAL_REVISION;
# spare_clock puts a spare flop on the clk leaf that the cluster table names.
$(TRIAL_BUILD)/%/$(TRIAL_RESULTS)/6_final.def: $(TRIAL_START) eco/metal_trial.tcl $(ECO_ROUTE_TCL)
	rm -rf $(TRIAL_BUILD)/$*
	mkdir -p $(@D)
	$(ECO_ENV) TRIAL_MODE=$* TRIAL_REVISION=$(TRIAL_REVISION) TRIAL_CLUSTERS=$(TRIAL_START_LAYOUT)/spare_clusters.tsv \
	    START_ODB=$(TRIAL_START_RESULTS)/6_final.odb START_SDC=$(TRIAL_START_RESULTS)/6_1_fill.sdc \
	    ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) OUT_ODB=$(@D)/6_final.odb OUT_DEF=$@ OUT_NETLIST=$(@D)/6_final.v \
	    $(PNR_SCRIPT) eco/metal_trial.tcl > $(TRIAL_BUILD)/$*/apply.log 2>&1 || \
	    { grep -h "TRIAL ERROR" $(TRIAL_BUILD)/$*/apply.log || tail -20 $(TRIAL_BUILD)/$*/apply.log; exit 1; }
	grep -E "^(start revision|ID bit|cluster|spare flop|placed and routed|nets with|wire of|routed revision|cells added|leaf )" \
	    $(TRIAL_BUILD)/$*/apply.log

# The GDS is merged by the flow's own step, as for a release.
$(TRIAL_BUILD)/%/6_final.gds: $(TRIAL_BUILD)/%/$(TRIAL_RESULTS)/6_final.def
	mkdir -p $(TRIAL_BUILD)/$*/orfs/logs/ihp-sg13g2/$(DESIGN)/base
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(TRIAL_BUILD)/$*/orfs) BUILD_DIR=$(abspath $(TRIAL_BUILD)/$*) do-gds \
	    > $(TRIAL_BUILD)/$*/gds.log 2>&1 || { tail -20 $(TRIAL_BUILD)/$*/gds.log; exit 1; }
	cp $< $(TRIAL_BUILD)/$*/6_final.def
	cp $(<D)/6_final.v $(TRIAL_BUILD)/$*/6_final.v
	cp $(<D)/6_final.gds $@

# Spare inventory of each copy. It fails where a used spare drives nothing or
# an unused one is not tied, and gives the routed wire of every ID bit.
$(TRIAL_BUILD)/%/spares.tsv: $(TRIAL_BUILD)/%/6_final.gds scripts/spare_inventory.py $(TRIAL_PLAN)
	python3 scripts/spare_inventory.py $(TRIAL_BUILD)/$*/6_final.def $@.part --plan $(TRIAL_PLAN) --reach 150 \
	    $(TRIAL_STRAPS) > $(TRIAL_BUILD)/$*/spares.txt || \
	    { cat $(TRIAL_BUILD)/$*/spares.txt; echo "TRIAL ERROR: the spare inventory of the $* copy failed"; exit 1; }
	grep -E "^(used spare|ID bit  |[0-9]+ |tied spare flops|PASS)" $(TRIAL_BUILD)/$*/spares.txt
	mv $@.part $@

# ------------------------------------------------------------------------------
# RTL and netlist of the revision copy
# ------------------------------------------------------------------------------

# The release RTL with the wrapper's REVISION parameter set to the new value
TRIAL_RTL := $(TRIAL_BUILD)/src/rtl

$(TRIAL_BUILD)/src/rtl.ok: $(TRIAL_START_RTL) $(TRIAL_START)
	rm -rf $(TRIAL_BUILD)/src
	mkdir -p $(TRIAL_RTL)
	cp $(TRIAL_START_RTL) $(TRIAL_RTL)/
	sed -i "s/\(\.REVISION *(\)8'd[0-9]*)/\18'd$(TRIAL_REVISION))/" $(TRIAL_RTL)/control_registers.v
	@grep -q "\.REVISION *(8'd$(TRIAL_REVISION))" $(TRIAL_RTL)/control_registers.v || \
	    { echo "TRIAL ERROR: no REVISION parameter set in $(TRIAL_RTL)/control_registers.v"; exit 1; }
	touch $@

ifneq ($(abspath $(BUILD_DIR)),$(abspath $(TRIAL_BUILD)))
$(TRIAL_BUILD)/synth/$(DESIGN).v: $(TRIAL_BUILD)/src/rtl.ok
	$(MAKE) --no-print-directory BUILD_DIR=$(abspath $(TRIAL_BUILD)) \
	    SYNTH_RTL="$(abspath $(addprefix $(TRIAL_RTL)/,$(notdir $(TRIAL_START_RTL))))" synth
endif

$(TRIAL_BUILD)/design.json: $(TRIAL_BUILD)/src/rtl.ok $(TRIAL_START_CONFIG) eco/trial_config.py
	python3 eco/trial_config.py --design-from $(TRIAL_START_CONFIG) --design-out $@ \
	    --rtl-dir $(TRIAL_RTL) --plusarg +revision=$(TRIAL_REVISION)

# ------------------------------------------------------------------------------
# Sign-off configurations of the trial
# ------------------------------------------------------------------------------

# Each copy has configurations of its own, written from the release's, with
# the rebuilt release as the frozen start and base_layers kept. The release's
# configuration and exception file are only read.
TRIAL_CONFIG = python3 eco/trial_config.py $(TRIAL_START_CONFIG) $@ --start $(TRIAL_START_LAYOUT)/6_final.def \
               --def $(TRIAL_BUILD)/$(1)/6_final.def --gds $(TRIAL_BUILD)/$(1)/6_final.gds

$(TRIAL_BUILD)/revision.toml: $(TRIAL_BUILD)/revision/6_final.gds $(TRIAL_BUILD)/synth/$(DESIGN).v \
                              $(TRIAL_BUILD)/design.json eco/trial_config.py $(TRIAL_START_CONFIG)
	$(call TRIAL_CONFIG,revision) --name $(DESIGN)-trial-revision --synth $(TRIAL_BUILD)/synth/$(DESIGN).v \
	    --design $(TRIAL_BUILD)/design.json \
	    --reason "trial of revision $(TRIAL_REVISION) by the revision straps alone on a copy of the routed release"

# The spare flop's copy keeps the release's revision and design description.
# Its synthesized netlist is not read by the frozen check.
$(TRIAL_BUILD)/spare_clock.toml: $(TRIAL_BUILD)/spare_clock/6_final.gds eco/trial_config.py $(TRIAL_START_CONFIG)
	$(call TRIAL_CONFIG,spare_clock) --name $(DESIGN)-trial-spare-clock --synth $(TRIAL_BUILD)/spare_clock/6_final.v \
	    --reason "trial of one spare flop put on a clk leaf on a copy of the routed release"

# The same with the exception that the inventory gives: every used spare flop
# with a net on its clock input, each with its leaf in the reason
$(TRIAL_BUILD)/spare_clock_except.toml: $(TRIAL_BUILD)/spare_clock/spares.tsv eco/trial_config.py $(TRIAL_START_CONFIG)
	$(call TRIAL_CONFIG,spare_clock) --name $(DESIGN)-trial-spare-clock-except \
	    --synth $(TRIAL_BUILD)/spare_clock/6_final.v --except-from $< \
	    --reason "trial of one spare flop put on a clk leaf on a copy of the routed release"

# ------------------------------------------------------------------------------
# Sign-off runs and verdicts
# ------------------------------------------------------------------------------

# Each run has an output folder of its own. A failed run still leaves its
# report, which the verdicts judge, so the exit code is kept in the log only.
define trial_signoff
$(TRIAL_BUILD)/so_$(1)/report.json: $(TRIAL_BUILD)/$(2).toml
	rm -rf $$(@D)
	$(TRIAL_SIGNOFF) $$< --only $(3) --out $$(@D) > $(TRIAL_BUILD)/so_$(1).log 2>&1; \
	    echo "exit $$$$?" >> $(TRIAL_BUILD)/so_$(1).log
	grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|^ +fail " $(TRIAL_BUILD)/so_$(1).log | cut -c1-200
endef

$(eval $(call trial_signoff,revision_frozen,revision,frozen))
$(eval $(call trial_signoff,revision_bench,revision,gatesim))
$(eval $(call trial_signoff,revision_decks,revision,drc$(comma)lvs))
$(eval $(call trial_signoff,clock_frozen,spare_clock,frozen))
$(eval $(call trial_signoff,clock_excepted,spare_clock_except,frozen))

# The released configurations are only read by the trial, and their frozen
# checks must still pass on the rebuilt releases.
define trial_release
$(TRIAL_BUILD)/so_release_$(basename $(notdir $(1)))/report.json: $(1) $(TRIAL_START)
	rm -rf $$(@D)
	$(TRIAL_SIGNOFF) $(1) --only frozen --out $$(@D) > $$(@D).log 2>&1; echo "exit $$$$?" >> $$(@D).log
	grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|^ +fail " $$(@D).log | cut -c1-200
endef

$(foreach config,$(TRIAL_RELEASE_CONFIGS),$(eval $(call trial_release,$(config))))

TRIAL_RELEASE_RUNS = $(foreach config,$(TRIAL_RELEASE_CONFIGS),$(TRIAL_BUILD)/so_release_$(basename $(notdir $(config))))

TRIAL_REPORTS = $(foreach run,revision_frozen clock_frozen clock_excepted revision_bench revision_decks,\
                  $(TRIAL_BUILD)/so_$(run)/report.json) $(addsuffix /report.json,$(TRIAL_RELEASE_RUNS))

# The revision copy passes the frozen check, the bench on its netlists, DRC
# and LVS. The spare flop's copy fails the frozen check on that flop's clock
# alone, and passes once exactly that flop is excepted. The releases still
# pass their own frozen checks.
$(TRIAL_BUILD)/verdicts.txt: $(TRIAL_REPORTS) eco/trial_verdicts.py
	flop=$$(sed -n 's/^clocked spare flop: //p' $(TRIAL_BUILD)/spare_clock/apply.log); \
	python3 eco/trial_verdicts.py \
	    --expect "$(TRIAL_BUILD)/so_revision_frozen frozen pass" \
	    --expect "$(TRIAL_BUILD)/so_revision_bench gatesim pass" \
	    --expect "$(TRIAL_BUILD)/so_revision_decks drc pass" \
	    --expect "$(TRIAL_BUILD)/so_revision_decks lvs pass" \
	    --expect "$(TRIAL_BUILD)/so_clock_frozen frozen fail clock_tree $$flop" \
	    --expect "$(TRIAL_BUILD)/so_clock_excepted frozen pass" \
	    $(foreach run,$(TRIAL_RELEASE_RUNS),--expect "$(run) frozen pass") > $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

# ------------------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------------------

# The script must stop on a revision that the start already holds, and the
# verdicts must fail when a report is judged against the wrong expectation.
trial-bad: $(TRIAL_BUILD)/verdicts.txt
	@mkdir -p $(TRIAL_BUILD)/bad
	@revision=$$(sed -n 's/^start revision: \([0-9]*\),.*/\1/p' $(TRIAL_BUILD)/revision/apply.log); \
	if $(ECO_ENV) TRIAL_MODE=revision TRIAL_REVISION=$$revision \
	    START_ODB=$(TRIAL_START_RESULTS)/6_final.odb START_SDC=$(TRIAL_START_RESULTS)/6_1_fill.sdc \
	    ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) OUT_ODB=$(TRIAL_BUILD)/bad/same.odb OUT_DEF=$(TRIAL_BUILD)/bad/same.def \
	    OUT_NETLIST=$(TRIAL_BUILD)/bad/same.v $(PNR_SCRIPT) eco/metal_trial.tcl > $(TRIAL_BUILD)/bad/same.log 2>&1; then \
	    echo "FAIL  the trial script accepted the start revision $$revision as a change"; exit 1; fi
	@grep "TRIAL ERROR: the start layout already holds revision" $(TRIAL_BUILD)/bad/same.log
	@if python3 eco/trial_verdicts.py --expect "$(TRIAL_BUILD)/so_clock_frozen frozen pass" \
	    --expect "$(TRIAL_BUILD)/so_clock_excepted frozen fail clock_tree spare" \
	    --expect "$(TRIAL_BUILD)/so_missing frozen pass" > $(TRIAL_BUILD)/bad/verdicts.log 2>&1; then \
	    echo "FAIL  the verdicts passed reports judged against the wrong expectations"; exit 1; fi
	@grep "TRIAL FAIL: 3 of 3 verdicts not as expected" $(TRIAL_BUILD)/bad/verdicts.log
	@echo "PASS  the trial script and its verdicts stop on their broken inputs"
