# ==============================================================================
# bench.mk  Testbench build and runs
# ==============================================================================

BENCH_DIR    := build/bench
BENCH_TOP    := pollack_cfr_tb
BENCH_TESTS  := workload idle two_gmsk latency peaks clip_off tables bist reset_core reset_regport symbols races
BENCH_PERIOD := 6.993
BENCH_JOBS   ?= 4

# Plusargs of every run: the ID revision of release 2.1, or that of an
# earlier release with its RTL
BENCH_ARGS   ?= +revision=4

# Releases 1.0 to 2.0 share the faults that races holds, so the targets that
# run the bench on their RTL leave it out.
BENCH_TESTS_EARLIER := $(filter-out races,$(BENCH_TESTS))

# ------------------------------------------------------------------------------
# Sources and kit models
# ------------------------------------------------------------------------------

SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_RTL    ?= $(RTL_2V1)
BENCH_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CELL_MODELS)/sg13g2_stdcell.v \
                $(CELL_MODELS)/sg13g2_udp.v
BENCH_SOURCES = tb/pollack_cfr_tb.sv $(BENCH_RTL) $(BENCH_MODELS)

# The SRAM models need FUNCTIONAL, and only the bench and the RTL set a timescale.
BENCH_DEFINES := -DFUNCTIONAL
BENCH_TIMESCALE := 1ns/1ps

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Registers start at zero, or at random from the run's seed with
# +verilator+rand+reset+2, as in the sign-off build.

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	    $(BENCH_DEFINES) --timescale $(BENCH_TIMESCALE) \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj --build-jobs $(BENCH_JOBS) \
	    $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# One run: make bench-run TEST=idle
bench-run: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(TEST) +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS) | tee $(BENCH_DIR)/test=$(TEST).log

# Every run, each judged by its own BENCH PASS line
bench: $(BENCH_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	    log=$(BENCH_DIR)/test=$$test.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS) > $$log 2>&1; \
	    seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        printf '%-16s PASS  %6.2f s\n' $$test $$seconds; \
	    else \
	        printf '%-16s FAIL  %6.2f s  %s\n' $$test $$seconds "$$(grep -m1 '^ERROR' $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	printf 'total            %6.2f s, %d failed\n' $$(awk -v a=$$total_start -v b=$$(date +%s.%N) 'BEGIN { print b - a }') $$failed; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Releases 1.1 and 1.2
# ------------------------------------------------------------------------------

.PHONY: bench-1v1 bench-1v2

# Every run on the copy of each release, which reads its own revision in ID
bench-1v1: $(RTL_1V1)
	@$(MAKE) --no-print-directory bench BENCH_DIR=build/bench_1v1 BENCH_RTL="$(RTL_1V1)" BENCH_ARGS=+revision=1 \
	    BENCH_TESTS="$(BENCH_TESTS_EARLIER)"

bench-1v2: $(RTL_1V2)
	@$(MAKE) --no-print-directory bench BENCH_DIR=build/bench_1v2 BENCH_RTL="$(RTL_1V2)" BENCH_ARGS=+revision=2 \
	    BENCH_TESTS="$(BENCH_TESTS_EARLIER)"

# ------------------------------------------------------------------------------
# Runs from random register state
# ------------------------------------------------------------------------------

.PHONY: bench-random

# Every run from three random starts, and the bist run on a wrapper copy that
# breaks the memory-enable rule, which must fire its assertion
bench-random:
	BENCH_TESTS="$(BENCH_TESTS)" BENCH_PERIOD=$(BENCH_PERIOD) BENCH_ARGS="$(BENCH_ARGS)" bash scripts/bench_random.sh

# ------------------------------------------------------------------------------
# Release 1.0 against the current bench
# ------------------------------------------------------------------------------

.PHONY: bench-frozen

# Passes only when the checks of the faults fixed in release 1.1 fail on the
# frozen RTL, each in its own run, and every other check passes there
bench-frozen:
	BENCH_TESTS="$(BENCH_TESTS_EARLIER)" BENCH_PERIOD=$(BENCH_PERIOD) THREADS=$(BENCH_JOBS) bash scripts/bench_frozen.sh

# ------------------------------------------------------------------------------
# Release 1.0 workarounds
# ------------------------------------------------------------------------------

.PHONY: bench-errata

# The register sequences of the release 1.0 errata in traffic. Passes only when
# each passes on both releases and fails on release 1.0 without its
# workaround step.
bench-errata:
	BENCH_PERIOD=$(BENCH_PERIOD) THREADS=$(BENCH_JOBS) bash scripts/bench_errata.sh

-include tools/sim.mk
