# ============================================================================
# model.mk  -  reference model vectors and tests
# ============================================================================

MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model
