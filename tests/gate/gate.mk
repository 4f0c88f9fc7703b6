GATE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GATE_ROOT := $(abspath $(GATE_DIR)/../..)
PYTHON ?= python3
OPENROAD ?= openroad
NETLIST ?= $(GATE_ROOT)/build/flow/results/ihp-sg13g2/ruffe_c2c/base/6_final.v
GATE_WORK ?= $(GATE_ROOT)/build/gate
GATE_SIM = cd $(GATE_ROOT) && $(PYTHON) tests/gate/gate_sim.py

.PHONY: gate gate-scan gate-reset gate-negative gate-stage-netlist
.PHONY: bist-faults-rtl gate-bist-faults gate-bist-faults-negative

# GATE-LEVEL CHECKS
gate: gate-scan gate-reset

gate-scan:
	$(GATE_SIM) scan --netlist $(abspath $(NETLIST)) --work $(GATE_WORK)/scan

gate-reset:
	$(GATE_SIM) reset --netlist $(abspath $(NETLIST)) --work $(GATE_WORK)/reset

# Each case damages a copy of the netlist, and the matching check must fail on it.
gate-negative:
	cd $(GATE_ROOT) && GATE_PYTHON=$(PYTHON) GATE_NETLIST=$(abspath $(NETLIST)) \
	  GATE_NEGATIVE_WORK=$(GATE_WORK)/negative sh tests/cases/gate_checks/run.sh

# BIST FAULT RUNS
# Every macro in turn gets a stuck read-data bit while BIST runs, and only its
# own bist_fail bit may set. The RTL build uses Verilator, the netlist Icarus.
BIST_FAULTS = cd $(GATE_ROOT) && $(PYTHON) tests/gate/bist_faults.py
BIST_JOBS ?= 2

bist-faults-rtl:
	$(BIST_FAULTS) rtl --work $(GATE_WORK)/bist_rtl --jobs $(BIST_JOBS)

gate-bist-faults:
	$(BIST_FAULTS) gate --netlist $(abspath $(NETLIST)) --work $(GATE_WORK)/bist --jobs $(BIST_JOBS)

gate-bist-faults-negative:
	cd $(GATE_ROOT) && GATE_PYTHON=$(PYTHON) GATE_NETLIST=$(abspath $(NETLIST)) \
	  GATE_NEGATIVE_WORK=$(GATE_WORK)/bist_negative sh tests/cases/gate_checks/bist_faults.sh

# NETLIST OF AN EARLIER STAGE
# The placed database already holds the stitched chains, so the landing
# checks run both simulations on it.
GATE_STAGE ?= 3_place
gate-stage-netlist:
	mkdir -p $(GATE_WORK)
	GATE_ODB=$(GATE_ROOT)/build/flow/results/ihp-sg13g2/ruffe_c2c/base/$(GATE_STAGE).odb \
	  GATE_VERILOG=$(GATE_WORK)/$(GATE_STAGE).v $(OPENROAD) -no_splash -threads 4 -exit $(GATE_DIR)/write_netlist.tcl
