# ==============================================================================
# model.mk  Reference model self-test and test vectors
# ==============================================================================

PYTHON      ?= python3
MODEL_DIR    = model
CASES_DIR    = tests/cases

.PHONY: vectors model-test

model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py

# The self-test runs first, so that no vectors come from a failing model.
vectors: model-test
	$(PYTHON) $(MODEL_DIR)/make_cases.py --output $(CASES_DIR)
