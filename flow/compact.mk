# COMPACT DERIVATIVE
# The chip's RTL on the 2,600 um die, synthesized and laid out afresh by the
# chip's flow with RUFFE_VARIANT=compact, in a work folder of its own.
COMPACT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
COMPACT_WORK ?= $(COMPACT_ROOT)/build/compact/flow
COMPACT_NUM_CORES ?= 4
COMPACT_FLOW = $(MAKE) --no-print-directory -C $(COMPACT_ROOT) -f $(COMPACT_ROOT)/flow/flow.mk \
  FLOW_WORK=$(COMPACT_WORK) RUFFE_VARIANT=compact NUM_CORES=$(COMPACT_NUM_CORES)
COMPACT_RESULTS = $(COMPACT_WORK)/results/ihp-sg13g2/ruffe_c2c/base
COMPACT_REPORTS = $(COMPACT_WORK)/reports/ihp-sg13g2/ruffe_c2c/base

.PHONY: compact-place compact-grt compact-congestion

# PLACEMENT, WITH THE FLOORPLAN CHECK
compact-place:
	$(COMPACT_FLOW) place check-floorplan

# GLOBAL ROUTE, WITH CONGESTION BY REGION
compact-grt: compact-place
	$(COMPACT_FLOW) grt
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile compact-congestion

compact-congestion:
	python3 $(COMPACT_ROOT)/flow/congestion_regions.py $(COMPACT_WORK)/images/congestion.csv \
	  $(COMPACT_WORK)/generated/plan.json | tee $(COMPACT_REPORTS)/congestion_regions.txt

# LAYOUT TO THE FILLED GDS AND THE ECO STAGE
# The ECO stage reads the derivative's own sign-off configuration.
COMPACT_SIGNOFF_OUT = build/compact/signoff
COMPACT_LAYOUT = $(COMPACT_FLOW) FLOW_SIGNOFF_CONFIG=signoff/ruffe_c2c_compact.toml FLOW_SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT)
COMPACT_FINAL = $(COMPACT_WORK)/results/ihp-sg13g2/ruffe_c2c/eco
.PHONY: compact-gds compact-eco compact-gate compact-gate-negative compact-bist-faults compact-bist-negative \
  compact-layout-checks compact-layout-negative

compact-gds:
	$(COMPACT_LAYOUT) gds

compact-eco: compact-gds
	$(COMPACT_LAYOUT) eco

# OWN CHECKS ON THE FINAL LAYOUT
# The chip's gate-level benches and layout checks, on the derivative's final
# netlist and layout.
COMPACT_GATE = $(MAKE) --no-print-directory -f $(COMPACT_ROOT)/tests/gate/gate.mk \
  NETLIST=$(COMPACT_FINAL)/6_final.v GATE_WORK=$(COMPACT_ROOT)/build/compact/gate
compact-gate:
	$(COMPACT_GATE) gate

compact-gate-negative:
	$(COMPACT_GATE) gate-negative

compact-bist-faults:
	$(COMPACT_GATE) gate-bist-faults

compact-bist-negative:
	$(COMPACT_GATE) gate-bist-faults-negative

compact-layout-checks:
	$(MAKE) --no-print-directory -k -f $(COMPACT_ROOT)/flow/checks.mk check-final CHECKS_RESULTS=$(COMPACT_FINAL) \
	  CHECKS_WORK=$(COMPACT_ROOT)/build/compact/checks CHECKS_GENERATED=$(COMPACT_WORK)/generated \
	  CHECKS_PLACE_DENSITY=$$($(MAKE) --no-print-directory -C $(COMPACT_ROOT) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(COMPACT_ROOT)/flow/config.mk RUFFE_VARIANT=compact print-PLACE_DENSITY | sed -n 's/^PLACE_DENSITY: //p') \
	  NUM_CORES=4

compact-layout-negative:
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/flow/checks.mk check-final-negative CHECKS_RESULTS=$(COMPACT_FINAL) \
	  CHECKS_WORK=$(COMPACT_ROOT)/build/compact/checks NUM_CORES=4
