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
TOPMETAL2_GDS ?= $(CHECKS_RESULTS)/6_final_filled.gds
PYTHON_EXE ?= python3

.PHONY: check-final check-layout check-clock-insertion check-antenna-strict check-floorplan-final check-final-negative \
  check-topmetal2 check-topmetal2-negative

# FINAL LAYOUT
check-final: check-layout check-clock-insertion check-floorplan-final check-antenna-strict check-topmetal2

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

# The kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a
# run of more than 50 um), which the sign-off command's deck run does not report.
check-topmetal2:
	cd $(CHECKS_ROOT) && $(PYTHON_EXE) $(CHECKS_DIR)/check_topmetal2.py $(TOPMETAL2_GDS) ruffe_c2c

# NEGATIVE CASES
# Damaged copies of the final database and small drawn GDS cells, each of
# which its check must reject.
check-final-negative:
	cd $(CHECKS_ROOT) && LAYOUT_ODB=$(LAYOUT_ODB) FLOW_OPENROAD="$(CHECKS_OPENROAD)" \
	  FLOW_NEGATIVE_WORK=$(CHECKS_WORK)/negative sh tests/cases/flow_checks/run.sh layout antenna topmetal2

# Small drawn GDS cells only, so it runs without a layout.
check-topmetal2-negative:
	cd $(CHECKS_ROOT) && PYTHON_EXE=$(PYTHON_EXE) FLOW_NEGATIVE_WORK=$(CHECKS_WORK)/topmetal2_negative \
	  sh tests/cases/flow_checks/run.sh topmetal2

# RESET ASSERTION PATHS
# The assertion of link_reset and pipe_reset through the reset synchronizers'
# clear arcs, on the sign-off run's extraction: setup at slow and typical,
# hold at fast and typical, in the modes func and bist. The verdict judges
# the registers of other reset domains, and the endpoint table lists the rest.
RESET_ARCS_VARIANT ?= eco
RESET_ARCS_ODB ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/ruffe_c2c/$(RESET_ARCS_VARIANT)/6_final.odb
RESET_ARCS_PARASITICS ?= $(CHECKS_ROOT)/build/signoff/ruffe_c2c/parasitics
RESET_ARCS_WORK ?= $(CHECKS_WORK)/reset_arcs
RESET_ARCS_JOBS ?= 2
RESET_ARCS_ARGS ?=
RESET_ARCS = cd $(CHECKS_ROOT) && python3 $(CHECKS_DIR)/reset_arcs.py --odb $(RESET_ARCS_ODB) \
  --parasitics $(RESET_ARCS_PARASITICS) --jobs $(RESET_ARCS_JOBS) --threads $(NUM_CORES) --openroad "$(OPENROAD)"

.PHONY: check-reset-arcs check-reset-arcs-negative
check-reset-arcs:
	$(RESET_ARCS) --work $(RESET_ARCS_WORK) $(RESET_ARCS_ARGS)

# A cut clk_core period, a hold margin, a false path over the synchronizer
# clears and a missing extraction, each of which the check must reject.
check-reset-arcs-negative:
	cd $(CHECKS_ROOT) && RESET_ARCS_ODB=$(RESET_ARCS_ODB) RESET_ARCS_PARASITICS=$(RESET_ARCS_PARASITICS) \
	  RESET_ARCS_WORK=$(RESET_ARCS_WORK)/negative RESET_ARCS_THREADS=$(NUM_CORES) OPENROAD="$(OPENROAD)" \
	  RESET_ARCS_ARGS="$(RESET_ARCS_ARGS)" sh tests/cases/reset_arcs/run.sh
