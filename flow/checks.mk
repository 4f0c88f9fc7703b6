CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/ruffe_c2c/base
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
NUM_CORES ?= 4
OPENROAD ?= openroad
CHECKS_OPENROAD = $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit

# INPUTS
LAYOUT_ODB ?= $(CHECKS_RESULTS)/6_final.odb
LAYOUT_SPEF ?= $(LAYOUT_ODB:.odb=.spef)
ANTENNA_GDS ?= $(CHECKS_RESULTS)/6_final_filled.gds
ANTENNA_MINUTES ?= 60

.PHONY: check-final check-layout check-clock-insertion check-antenna-strict check-floorplan-final check-final-negative

# FINAL LAYOUT
check-final: check-layout check-clock-insertion check-floorplan-final check-antenna-strict

check-layout:
	cd $(CHECKS_ROOT) && LAYOUT_ODB=$(LAYOUT_ODB) $(OPENROAD) -python -exit $(CHECKS_DIR)/check_layout.py

# Without a SPEF beside the database the check extracts its own.
check-clock-insertion:
	cd $(CHECKS_ROOT) && LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(LAYOUT_SPEF) CHECK_WORK=$(CHECKS_WORK) \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_clock_insertion.tcl

CHECKS_GENERATED ?= $(CHECKS_ROOT)/build/flow/generated
CHECKS_PLACE_DENSITY ?=
check-floorplan-final:
	cd $(CHECKS_ROOT) && FLOW_GENERATED=$(CHECKS_GENERATED) FLOW_CONFIG=$(CHECKS_DIR)/config.mk \
	  PLACE_DENSITY=$(CHECKS_PLACE_DENSITY) $(OPENROAD) -python -exit $(CHECKS_DIR)/check_floorplan.py $(LAYOUT_ODB)

check-antenna-strict:
	cd $(CHECKS_ROOT) && ANTENNA_GDS=$(ANTENNA_GDS) ANTENNA_WORK=$(CHECKS_WORK)/antenna \
	  ANTENNA_MINUTES=$(ANTENNA_MINUTES) sh $(CHECKS_DIR)/check_antenna_strict.sh

# NEGATIVE CASES
# Damaged copies of the final database and small drawn GDS cells, each of
# which its check must reject.
check-final-negative:
	cd $(CHECKS_ROOT) && LAYOUT_ODB=$(LAYOUT_ODB) FLOW_OPENROAD="$(CHECKS_OPENROAD)" \
	  FLOW_NEGATIVE_WORK=$(CHECKS_WORK)/negative sh tests/cases/flow_checks/run.sh layout antenna
