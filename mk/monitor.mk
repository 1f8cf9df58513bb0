# ==============================================================================
# monitor.mk  Activity monitor runs on the RTL
# ==============================================================================

# The monitor is bound into the RTL and reads wrapper and clock-gate nets by
# name, so it runs on RTL only.
ACTIVITY_DIR     ?= build/activity
ACTIVITY_RTL     ?= $(RTL_2V1)
ACTIVITY_TESTS   ?= $(BENCH_TESTS)
ACTIVITY_SOURCES  = tb/pollack_cfr_tb.sv tb/activity_monitor.sv tb/activity_bind.sv \
                    $(ACTIVITY_RTL) $(BENCH_MODELS)
ACTIVITY_BINARY   = $(ACTIVITY_DIR)/obj/V$(BENCH_TOP)
ACTIVITY_PATCHES  = $(sort $(wildcard tests/cases/activity/*.patch))

.PHONY: activity activity-build activity-mutants

activity-build: $(ACTIVITY_BINARY)

$(ACTIVITY_BINARY): $(ACTIVITY_SOURCES)
	@mkdir -p $(ACTIVITY_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    $(BENCH_DEFINES) --timescale $(BENCH_TIMESCALE) \
	    --top-module $(BENCH_TOP) -Mdir $(ACTIVITY_DIR)/obj --build-jobs $(BENCH_JOBS) \
	    $(ACTIVITY_SOURCES) > $(ACTIVITY_DIR)/build.log 2>&1 || (tail -40 $(ACTIVITY_DIR)/build.log; exit 1)

# Every run, judged by its ACTIVITY line and its BENCH line. A run without
# either line, or with no binary, fails.
activity: $(ACTIVITY_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(ACTIVITY_TESTS); do \
	    log=$(ACTIVITY_DIR)/test=$$test.log; \
	    start=$$(date +%s.%N); \
	    $(ACTIVITY_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS) > $$log 2>&1; \
	    seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	    bench=$$(grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && echo pass || echo fail); \
	    if grep -q '^ACTIVITY PASS' $$log && [ $$bench = pass ]; then \
	        printf '%-16s PASS  %6.2f s\n' $$test $$seconds; \
	    else \
	        printf '%-16s FAIL  %6.2f s  bench %s, %s\n' $$test $$seconds $$bench \
	            "$$(grep -m1 -e '^ACTIVITY ERROR' -e '^ACTIVITY FAIL' $$log || echo 'no ACTIVITY line')"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	printf 'total            %6.2f s, %d failed\n' $$(awk -v a=$$total_start -v b=$$(date +%s.%N) 'BEGIN { print b - a }') $$failed; \
	test $$failed -eq 0

# Each patch in tests/cases/activity/ applied to a copy of the RTL must make
# the monitor fail.
activity-mutants:
	bash scripts/activity_mutants.sh $(ACTIVITY_PATCHES)
