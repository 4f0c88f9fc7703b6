FORMAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_ROOT := $(abspath $(FORMAL_DIR)/../..)
FORMAL_WORK ?= $(FORMAL_ROOT)/build/formal
PYTHON ?= python3
SBY ?= sby
SBY_JOBS ?= 2

.PHONY: formal formal-idle-depth formal-discard formal-discard-row formal-reset-hold formal-negative

formal: formal-idle-depth formal-discard formal-reset-hold formal-negative

# IDLE TERM DEPTH
formal-idle-depth:
	cd $(FORMAL_ROOT) && $(PYTHON) tests/formal/idle_depth.py --work $(FORMAL_WORK)/idle_depth

# ENABLE CLEAR
# The decode, bound and late idle view proofs and the cover of an allowed decode after a clear.
formal-discard:
	mkdir -p $(FORMAL_WORK)
	cd $(FORMAL_DIR) && $(SBY) -f -j $(SBY_JOBS) --prefix $(FORMAL_WORK)/discard discard.sby \
	  decode bound row_from5 cover

# Design review R19's property as worded. It fails on the RTL (see the notes beside this file).
formal-discard-row:
	mkdir -p $(FORMAL_WORK)
	cd $(FORMAL_DIR) && $(SBY) -f -j $(SBY_JOBS) --prefix $(FORMAL_WORK)/discard discard.sby row view

# RESET HOLD TERMS
# Each reset bit's hold term is set whenever the bit is, which the reset assertion check
# (make check-reset-arcs) assumes, and clears one cycle after it; with a cover of each edge.
formal-reset-hold:
	mkdir -p $(FORMAL_WORK)
	cd $(FORMAL_DIR) && $(SBY) -f -j $(SBY_JOBS) --prefix $(FORMAL_WORK)/reset_hold reset_hold.sby prove cover

# NEGATIVE CASES
# Damaged RTL copies and narrowed assumptions, each of which its check must reject.
formal-negative:
	cd $(FORMAL_ROOT) && FORMAL_PYTHON=$(PYTHON) FORMAL_SBY=$(SBY) \
	  FORMAL_NEGATIVE_WORK=$(FORMAL_WORK)/negative sh tests/formal/negative.sh
