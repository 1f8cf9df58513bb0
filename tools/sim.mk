# ==============================================================================
# sim.mk  Testbench runs in the Poppy simulator
# ==============================================================================

ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

# Expanded late, because the bench sources are set in mk/bench.mk
POPPY_SEED ?= 1
POPPY_LIST  = $(BENCH_DIR)/poppy.f

.PHONY: bench-poppy

# Every run in four states from one seed: make bench-poppy POPPY_SEED=3
bench-poppy:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_DEFINES) --timescale $(BENCH_TIMESCALE) $(BENCH_SOURCES) > $(POPPY_LIST)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    log=$(BENCH_DIR)/poppy_test=$$test.log; \
	    poppy sim -f $(POPPY_LIST) --top $(BENCH_TOP) --seed $(POPPY_SEED) \
	        +test=$$test +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS) > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        printf '%-16s PASS\n' $$test; \
	    else \
	        printf '%-16s FAIL  %s\n' $$test "$$(grep -m1 -e '^ERROR' -e rror $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

endif
