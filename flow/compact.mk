# COMPACT DERIVATIVE
# Revision 2's function on the 2,600 um die: its RTL (build/rev2/src, make
# rev2-src) synthesized and laid out afresh by the chip's flow with
# RUFFE_VARIANT=compact, in a work folder of its own.
COMPACT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
COMPACT_WORK ?= $(COMPACT_ROOT)/build/compact/flow
COMPACT_NUM_CORES ?= 4
COMPACT_FLOW = $(MAKE) --no-print-directory -C $(COMPACT_ROOT) -f $(COMPACT_ROOT)/flow/flow.mk \
  FLOW_WORK=$(COMPACT_WORK) RUFFE_VARIANT=compact NUM_CORES=$(COMPACT_NUM_CORES) \
  VERILOG_FILES="$$(echo $(COMPACT_ROOT)/build/rev2/src/rtl/*.sv)"
COMPACT_RESULTS = $(COMPACT_WORK)/results/ihp-sg13g2/ruffe_c2c/base
COMPACT_REPORTS = $(COMPACT_WORK)/reports/ihp-sg13g2/ruffe_c2c/base

.PHONY: compact-place compact-grt compact-congestion

# PLACEMENT, WITH THE FLOORPLAN CHECK
compact-place: rev2-src
	$(COMPACT_FLOW) place check-floorplan

# GLOBAL ROUTE, WITH CONGESTION BY REGION
compact-grt: compact-place
	$(COMPACT_FLOW) grt
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile compact-congestion

compact-congestion:
	python3 $(COMPACT_ROOT)/flow/congestion_regions.py $(COMPACT_WORK)/images/congestion.csv \
	  $(COMPACT_WORK)/generated/plan.json | tee $(COMPACT_REPORTS)/congestion_regions.txt
