REV2_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REV2_ROOT := $(abspath $(REV2_DIR)/../..)
REV2_CONFIG = eco/rev2/signoff/ruffe_c2c.toml
REV2_FLOW_WORK = $(REV2_ROOT)/build/flow
REV2_RESULTS = $(REV2_FLOW_WORK)/results/ihp-sg13g2/ruffe_c2c/rev2
REV2_REPORTS = $(REV2_FLOW_WORK)/reports/ihp-sg13g2/ruffe_c2c/rev2
REV2_BASE = $(REV2_FLOW_WORK)/results/ihp-sg13g2/ruffe_c2c/eco
REV2_NUM_CORES ?= 4
REV2_ORFS = $(MAKE) --no-print-directory -C $(REV2_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REV2_ROOT)/flow/config.mk WORK_HOME=$(REV2_FLOW_WORK) \
  FLOW_GENERATED=$(REV2_FLOW_WORK)/generated NUM_CORES=$(REV2_NUM_CORES) FLOW_VARIANT=rev2

.PHONY: rev2-src rev2-function rev2-synth rev2-layout rev2-finish

# REVISION 2 SOURCES
# The frozen RTL and bench stay as they are; revision 2 is their copy in
# build/rev2/src with the patches of eco/rev2 applied.
rev2-src:
	bash $(REV2_DIR)/apply.sh

rev2-function: rev2-src
	cd $(REV2_ROOT) && signoff run $(REV2_CONFIG) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/rev2_function

# SYNTHESIS OF REVISION 2
# Its netlist is what equivalence compares the patched layout with.
rev2-synth: rev2-src
	$(REV2_ORFS) VERILOG_FILES="$(sort $(wildcard $(REV2_ROOT)/build/rev2/src/rtl/*.sv))" synth

# METAL-ONLY ECO
# eco/rev2/spare_eco.tcl wires eco/rev2/gates.tcl into free spare cells of
# the release 1.3.1 database (the eco variant) and writes it as DEF without
# the wires of the nets it touched. eco/rev2/route.tcl routes those nets in
# a session of its own, with every other wire held (see the specification,
# section Revision 2), and eco/rev2/splice.py puts their wires back into the
# DEF. The final report, GDS, fill and seal ring follow
# as for the base.
REV2_WORK = $(REV2_ROOT)/build/rev2/layout
REV2_FAST_LIBS = $(shell $(REV2_ORFS) print-FAST_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z_]*: //p')
REV2_LEFS = $(shell $(REV2_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>/dev/null | sed -n 's/^[A-Z_]*: //p')
REV2_ENV = cd $(REV2_ROOT) && set -o pipefail && REV2_WORK=$(REV2_WORK) REV2_REPORTS=$(REV2_REPORTS) \
  REV2_LEFS="$(REV2_LEFS)" REV2_FASTROUTE=$(REV2_ROOT)/flow/fastroute.tcl
REV2_LOGS = $(REV2_FLOW_WORK)/logs/ihp-sg13g2/ruffe_c2c/rev2
REV2_RUN = openroad -no_splash -threads $(REV2_NUM_CORES) -exit

rev2-layout: rev2-synth
	rm -rf $(REV2_WORK)
	mkdir -p $(REV2_WORK) $(REV2_RESULTS) $(REV2_REPORTS) $(REV2_LOGS)
	$(REV2_ENV) REV2_BASE_ODB=$(REV2_BASE)/6_final.odb REV2_PATCH=$(REV2_DIR)/gates.tcl \
	  REV2_TIMING_LIBS="$(REV2_FAST_LIBS)" REV2_BASE_SDC=$(REV2_BASE)/6_final.sdc REV2_BASE_SPEF=$(REV2_BASE)/6_final.spef \
	  $(REV2_RUN) $(REV2_DIR)/spare_eco.tcl 2>&1 | tee $(REV2_LOGS)/spare_eco.log
	$(REV2_ENV) REV2_THREADS=$(REV2_NUM_CORES) bash $(REV2_DIR)/route_passes.sh 2>&1 | tee $(REV2_LOGS)/route.log
	$(MAKE) -f $(REV2_ROOT)/Makefile rev2-finish

rev2-finish:
	python3 $(REV2_DIR)/splice.py $(REV2_WORK)/patched.def $(REV2_WORK)/routed_sources.txt \
	  $(REV2_WORK)/spliced.def $(REV2_REPORTS)/rev2_wire.txt
	python3 $(REV2_DIR)/frozen_except.py $(REV2_WORK)/routed.txt $(REV2_WORK)/cleared.txt $(REV2_WORK)/released.txt $(REV2_BASE)/6_final.def \
	  $(REV2_WORK)/spliced.def $(REV2_ROOT)/$(REV2_CONFIG) > $(REV2_REPORTS)/rev2_except.txt
	$(REV2_ENV) REV2_OUT_ODB=$(REV2_RESULTS)/6_1_fill.odb $(REV2_RUN) $(REV2_DIR)/finish.tcl 2>&1 | tee $(REV2_LOGS)/finish.log
	cp $(REV2_BASE)/6_final.sdc $(REV2_RESULTS)/6_1_fill.sdc
	cp $(REV2_RESULTS)/6_1_fill.sdc $(REV2_RESULTS)/6_final.sdc
	$(REV2_ORFS) do-6_report do-gds
	$(MAKE) -f $(REV2_ROOT)/Makefile gds-finish GDS_IN=$(REV2_RESULTS)/6_final.gds GDS_OUT=$(REV2_RESULTS)/6_final_filled.gds
	python3 $(REV2_DIR)/picture.py $(REV2_WORK)/spliced.def $(REV2_WORK)/routed.txt $(REV2_WORK)/cleared.txt \
	  $(REV2_REPORTS)/rev2_eco.txt $(REV2_REPORTS)/rev2_change.png

# OWN CHECKS OF REVISION 2
# The frozen checks run from the copy in build/rev2/src, with the patches of
# eco/rev2 applied (checks.patch: the scan check counts only the tied spare
# flops as outside the chains; layout.patch: the spare rules judge the spares
# left, and the record of the change names the used ones).
REV2_SRC = $(REV2_ROOT)/build/rev2/src
REV2_NETLIST = $(REV2_RESULTS)/6_final.v
REV2_USED = $(REV2_REPORTS)/rev2_eco.txt
REV2_GATE_WORK = $(REV2_ROOT)/build/rev2/gate
REV2_CHECKS_WORK = $(REV2_ROOT)/build/rev2/checks
.PHONY: rev2-gate rev2-gate-negative rev2-bist-faults rev2-bist-negative rev2-layout-checks rev2-layout-negative

rev2-gate:
	$(MAKE) --no-print-directory -f $(REV2_SRC)/tests/gate/gate.mk gate NETLIST=$(REV2_NETLIST) GATE_WORK=$(REV2_GATE_WORK)

rev2-gate-negative:
	$(MAKE) --no-print-directory -f $(REV2_SRC)/tests/gate/gate.mk gate-negative NETLIST=$(REV2_NETLIST) GATE_WORK=$(REV2_GATE_WORK)

rev2-bist-faults:
	$(MAKE) --no-print-directory -f $(REV2_SRC)/tests/gate/gate.mk gate-bist-faults NETLIST=$(REV2_NETLIST) GATE_WORK=$(REV2_GATE_WORK)

rev2-bist-negative:
	$(MAKE) --no-print-directory -f $(REV2_SRC)/tests/gate/gate.mk gate-bist-faults-negative NETLIST=$(REV2_NETLIST) \
	  GATE_WORK=$(REV2_GATE_WORK)

rev2-layout-checks:
	REV2_SPARES_USED=$(REV2_USED) $(MAKE) --no-print-directory -k -f $(REV2_SRC)/flow/checks.mk check-final \
	  CHECKS_ROOT=$(REV2_ROOT) CHECKS_RESULTS=$(REV2_RESULTS) CHECKS_WORK=$(REV2_CHECKS_WORK) NUM_CORES=4

# The frozen layout cases on the revision 2 database with the patched check,
# and one of its own: a record that names a free spare as used.
rev2-layout-negative:
	mkdir -p $(REV2_CHECKS_WORK)/negative
	cd $(REV2_SRC) && REV2_SPARES_USED=$(REV2_USED) LAYOUT_ODB=$(REV2_RESULTS)/6_final.odb \
	  FLOW_OPENROAD="openroad -no_splash -threads 4 -exit" FLOW_NEGATIVE_WORK=$(REV2_CHECKS_WORK)/negative \
	  sh tests/cases/flow_checks/run.sh layout antenna
	python3 $(REV2_DIR)/free_spare_record.py $(REV2_USED) $(REV2_RESULTS)/6_final.def \
	  $(REV2_CHECKS_WORK)/negative/free_spare_record.txt
	cd $(REV2_SRC) && if REV2_SPARES_USED=$(REV2_CHECKS_WORK)/negative/free_spare_record.txt \
	  LAYOUT_ODB=$(REV2_RESULTS)/6_final.odb openroad -python -exit flow/check_layout.py \
	  > $(REV2_CHECKS_WORK)/negative/free_spare_record.log 2>&1; then \
	  echo "NOT CAUGHT free_spare_record: the check passed"; exit 1; \
	elif grep -q "is named as used by revision 2 but is still a free spare" $(REV2_CHECKS_WORK)/negative/free_spare_record.log; then \
	  echo "caught free_spare_record: $$(grep -m1 'still a free spare' $(REV2_CHECKS_WORK)/negative/free_spare_record.log)"; \
	else echo "NOT CAUGHT free_spare_record: failed without the message"; exit 1; fi

# TIMING OF THE NEW PATHS
# At the slow and fast corners in the functional and shift modes, from the
# sign-off run's endpoint tables (build/signoff/ruffe_c2c/timing).
REV2_SIGNOFF = $(REV2_ROOT)/build/signoff/ruffe_c2c
.PHONY: rev2-new-paths
rev2-new-paths:
	python3 $(REV2_DIR)/new_paths.py $(REV2_SIGNOFF) $(REV2_WORK)/pins.txt $(REV2_USED) $(REV2_REPORTS)/rev2_paths.txt

# ECO RECORD
# runs/rev2_record.rst from the build of a release run (RECORD_COMMIT names
# its commit), with the layout check's log of that run.
RECORD_COMMIT ?= $(shell git -C $(REV2_ROOT) rev-parse --short HEAD)
RECORD_LAYOUT_LOG ?= $(REV2_ROOT)/build/signoff_log/layout_checks.log
.PHONY: rev2-record
rev2-record:
	cd $(REV2_DIR) && python3 record.py $(REV2_ROOT)/build $(RECORD_COMMIT) $(REV2_ROOT)/runs/rev2_record.rst $(RECORD_LAYOUT_LOG)
