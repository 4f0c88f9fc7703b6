SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ruffe_c2c.toml
CHECK_LOG := build/check

.PHONY: check bench cases model-test early signoff-function clean-check

# TEST COMMAND
check:
	@mkdir -p $(CHECK_LOG)
	@bash scripts/check.sh

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# PHYSICAL FLOW
include flow/flow.mk
