SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ruffe_c2c.toml
CHECK_LOG := build/check

.PHONY: check bench cases model-test early signoff-function signoff signoff-compact clean-check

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

# SIGN-OFF
# The chip from a clean checkout: layout, the sign-off command and the
# project's own checks. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff:
	@bash scripts/signoff.sh

# The compact derivative on the 2,600 um die.
signoff-compact:
	@bash scripts/signoff_compact.sh

# PHYSICAL FLOW AND OWN CHECKS
include flow/flow.mk
include flow/gds.mk
include flow/checks.mk
include tests/gate/gate.mk
include flow/handoff.mk
include tests/formal/formal.mk
include tests/review/review.mk
include flow/compact.mk
