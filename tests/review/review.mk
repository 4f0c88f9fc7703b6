REVIEW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REVIEW_ROOT := $(abspath $(REVIEW_DIR)/../..)
PYTHON ?= python3
REVIEW_WORK ?= $(REVIEW_ROOT)/build/review
REVIEW_JOBS ?= 2

.PHONY: bist-window-rtl bist-window-negative cut-read-negative

# BIST END AND ENABLE
# A CONTROL write that sets enable is decoded at each core cycle from 4 before
# to 6 after the rise of bist_done, one BIST run each.
bist-window-rtl:
	cd $(REVIEW_ROOT) && $(PYTHON) tests/review/bist_window.py --work $(REVIEW_WORK)/bist_window --jobs $(REVIEW_JOBS)

# Each case damages a copy of the central register part, and the test must fail on it.
bist-window-negative:
	cd $(REVIEW_ROOT) && REVIEW_PYTHON=$(PYTHON) REVIEW_NEGATIVE_WORK=$(REVIEW_WORK)/bist_window_negative \
	  REVIEW_JOBS=$(REVIEW_JOBS) sh tests/cases/review/bist_window.sh

# CUT READS
# The bench run cut_read must fail on a copy of the SPI slave whose read
# request leaves the 8th edge.
cut-read-negative:
	cd $(REVIEW_ROOT) && REVIEW_PYTHON=$(PYTHON) REVIEW_NEGATIVE_WORK=$(REVIEW_WORK)/cut_read_negative \
	  REVIEW_JOBS=$(REVIEW_JOBS) sh tests/cases/review/cut_read.sh
