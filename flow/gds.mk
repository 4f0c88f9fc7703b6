GDS_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GDS_ROOT := $(abspath $(GDS_FLOW_DIR)/..)
GDS_RESULTS ?= $(GDS_ROOT)/build/flow/results/ihp-sg13g2/ruffe_c2c/base
GDS_IN ?= $(GDS_RESULTS)/6_final.gds
GDS_OUT ?= $(GDS_RESULTS)/6_final_filled.gds
GDS_WORK ?= $(GDS_ROOT)/build/gds_finish
NUM_CORES ?= 4
PYTHON_EXE ?= python3

.PHONY: gds-finish

# FILL AND SEAL RING
# The kit's seal ring is made for the die and merged into the top cell, and
# density fill is added to it. Every shape of the routed GDS stays as it is.
gds-finish: $(GDS_OUT)

$(GDS_OUT): $(GDS_IN) $(GDS_FLOW_DIR)/gds_finish.py
	mkdir -p $(GDS_WORK)
	$(PYTHON_EXE) $(GDS_FLOW_DIR)/gds_finish.py $(GDS_IN) $(GDS_WORK)/filled.gds --work $(GDS_WORK) --threads $(NUM_CORES)
	mv $(GDS_WORK)/filled.gds $@
