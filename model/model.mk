# ---------------------------------------------------------------------------
# model.mk    reference model self-test and test vectors
# ---------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: model cases

model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py
