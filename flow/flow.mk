FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
# chip, or compact for the derivative on the 2,600 um die (flow/compact.mk)
RUFFE_VARIANT ?= chip

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ruffe_c2c/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ruffe_c2c/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/ruffe_c2c/base
FLOW_GENERATED = $(FLOW_WORK)/generated
ORFS = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_GENERATED=$(FLOW_GENERATED) \
  NUM_CORES=$(NUM_CORES)
FLOW_ENV = cd $(PROJECT_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
  FLOW_GENERATED=$(FLOW_GENERATED) FLOW_CONFIG=$(FLOW_DIR)/config.mk
OPENROAD_RUN = $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place place-timing grt route final eco-parasitics eco eco-pass eco-finish eco-check eco-pick-cases gds check-floorplan check-flow check-negative flow-images tree-report

# SYNTHESIS
synth:
	$(ORFS) synth

$(FLOW_GENERATED)/floorplan.mk: $(FLOW_RESULTS)/1_synth.odb $(FLOW_DIR)/floorplan.py
	SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb FLOORPLAN_OUT=$(FLOW_GENERATED) FLOORPLAN_VARIANT=$(RUFFE_VARIANT) \
	  $(OPENROAD) -python -exit $(FLOW_DIR)/floorplan.py

# FLOORPLAN, SCAN AND POWER GRID
floorplan: synth
	$(MAKE) -f $(FLOW_DIR)/flow.mk $(FLOW_GENERATED)/floorplan.mk
	$(ORFS) floorplan

# PLACEMENT AND REPAIR
place: floorplan
	$(ORFS) place
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-flow place-timing

# Placed timing in the functional mode, setup at slow and hold at fast.
place-timing:
	$(FLOW_ENV) FLOW_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=constraints/func.sdc \
	  $(OPENROAD_RUN) $(FLOW_DIR)/place_timing.tcl
	python3 $(FLOW_DIR)/timing_triage.py $(FLOW_REPORTS)/place_timing_func.txt

# CHECKS
# The placed design must be legal and fully supplied, and every SDC must
# match the design and leave no endpoint unconstrained.
check-flow:
	$(FLOW_ENV) FLOW_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_RUN) $(FLOW_DIR)/check_flow.tcl
	for sdc in flow func bist; do \
	  $(FLOW_ENV) FLOW_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=constraints/$$sdc.sdc \
	    $(OPENROAD_RUN) $(FLOW_DIR)/check_sdc.tcl || exit 1; \
	done
	for mode in shift capture; do \
	  $(FLOW_ENV) FLOW_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=constraints/test.sdc SIGNOFF_MODE=$$mode \
	    $(OPENROAD_RUN) $(FLOW_DIR)/check_sdc.tcl || exit 1; \
	done

check-floorplan:
	$(FLOW_ENV) PLACE_DENSITY=$$($(ORFS) print-PLACE_DENSITY | sed -n 's/^PLACE_DENSITY: //p') \
	  $(OPENROAD) -python -exit $(FLOW_DIR)/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

# Each case damages a copy of the placed design or its constraints, and the
# matching check must fail on it.
check-negative:
	$(FLOW_ENV) FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_OPENROAD="$(OPENROAD_RUN)" \
	  FLOW_NEGATIVE_WORK=$(FLOW_WORK)/negative sh $(PROJECT_ROOT)/tests/cases/flow_checks/run.sh

# GLOBAL ROUTE AND CONGESTION
grt: place
	$(ORFS) grt
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-images

# DETAILED ROUTE, FILL CELLS AND FINAL REPORT
route: grt
	$(ORFS) route

final: route
	$(ORFS) finish

# ECO ON THE ROUTED DATABASE
# The sign-off extraction of the routed database times the nets that the ECO
# leaves alone, and the resizer mends slew, capacitance, setup and hold with
# its own estimates for the nets it changes. Touched nets are routed again.
# Its result is the eco variant, which gets the flow's final report, GDS,
# fill and seal ring, and which the sign-off run reads.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ruffe_c2c/eco
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ruffe_c2c/eco
# The compact derivative passes its own configuration and folder.
FLOW_SIGNOFF_CONFIG ?= signoff/ruffe_c2c.toml
FLOW_SIGNOFF_OUT ?= build/signoff
ECO_PARASITICS = $(PROJECT_ROOT)/$(FLOW_SIGNOFF_OUT)/eco_input/parasitics

eco-parasitics: final
	cd $(PROJECT_ROOT) && signoff run $(FLOW_SIGNOFF_CONFIG) -D variant=base --only parasitics \
	  --out $(FLOW_SIGNOFF_OUT)/eco_input

ECO_CHECK_PARASITICS = $(PROJECT_ROOT)/$(FLOW_SIGNOFF_OUT)/eco_check/parasitics
ECO_ENV = cd $(PROJECT_ROOT) && set -o pipefail && ECO_SDC=constraints/flow.sdc ECO_REPORTS=$(ECO_REPORTS) \
  DONT_USE_CELLS="$$($(ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')" \
  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"
ECO_SPEFS = ECO_SPEF_SLOW=$(1)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(1)/fast_1p32V_m40C.spef \
  ECO_SPEF_TYP=$(1)/typ_1p20V_25C.spef

# Pass 1 on the routed database, then the check of its result on its own
# sign-off extraction; each further pass, up to ECO_MAX_PASSES, starts from
# the pass before and its check's extraction, until a check is clean. Each
# pass's results are kept in eco_pass<N>, and flow/eco_pick.py picks the one
# that the sign-off run reads: the first clean pass, or else the one with the
# fewest hold and electrical misses and the best setup slack, since a pass
# can leave the layout worse than the one before. A pass that fails is
# repeated once without pin swaps (flow/eco.tcl); one that fails again stops
# the passes, and the step fails only when no pass gave a checked result.
ECO_MAX_PASSES ?= 3
ECO_PASS_RESULTS = $(ECO_RESULTS)_pass
eco: eco-parasitics
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_WORK)/logs/ihp-sg13g2/ruffe_c2c/eco
	rm -rf $(ECO_REPORTS)/eco_check_*.txt $(ECO_PASS_RESULTS)* $(ECO_REPORTS)/eco_pick.txt
	checks=""; failed=""; \
	for pass in $$(seq 1 $(ECO_MAX_PASSES)); do \
	  $(MAKE) -f $(FLOW_DIR)/flow.mk eco-pass ECO_PASS=$$pass || \
	  { echo "ECO pass $$pass failed, repeated without pin swaps"; $(MAKE) -f $(FLOW_DIR)/flow.mk eco-pass ECO_PASS=$$pass ECO_SKIP_PIN_SWAP=1; } || \
	  { failed="; pass $$pass failed twice and was left out"; echo "ECO pass $$pass failed"; break; }; \
	  checks="$$checks $(ECO_REPORTS)/eco_check_$$pass.txt"; \
	  echo "ECO pass $$pass: $$(cat $(ECO_REPORTS)/eco_check_$$pass.txt)"; \
	  grep -q "^ECO CHECK CLEAN" $(ECO_REPORTS)/eco_check_$$pass.txt && break; \
	done; \
	test -n "$$checks" || { echo "no ECO pass gave a checked result"; exit 1; }; \
	pick=$$(python3 $(FLOW_DIR)/eco_pick.py $$checks) || exit 1; \
	rm -rf $(ECO_RESULTS) && cp -a $(ECO_PASS_RESULTS)$$pick $(ECO_RESULTS) && \
	echo "pass $$pick: $$(cat $(ECO_REPORTS)/eco_check_$$pick.txt)$$failed" | tee $(ECO_REPORTS)/eco_pick.txt

# One pass: pass 1 reads the routed database and its sign-off extraction,
# pass N the result of pass N-1 and the extraction of its check.
eco-pass:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	$(ECO_ENV) ECO_PASS=$(ECO_PASS) \
	  ECO_IN_ODB=$(if $(filter 1,$(ECO_PASS)),$(FLOW_RESULTS)/6_final.odb,$(ECO_PASS_RESULTS)$(shell expr $(ECO_PASS) - 1)/6_final.odb) \
	  ECO_OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(call ECO_SPEFS,$(if $(filter 1,$(ECO_PASS)),$(ECO_PARASITICS),$(ECO_CHECK_PARASITICS))) \
	  $(OPENROAD_RUN) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(FLOW_WORK)/logs/ihp-sg13g2/ruffe_c2c/eco/eco_$(ECO_PASS).log
	$(MAKE) -f $(FLOW_DIR)/flow.mk eco-finish
	$(MAKE) -f $(FLOW_DIR)/flow.mk eco-check ECO_CHECK_PASS=$(ECO_PASS)
	rm -rf $(ECO_PASS_RESULTS)$(ECO_PASS) && cp -a $(ECO_RESULTS) $(ECO_PASS_RESULTS)$(ECO_PASS)

eco-finish:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) -f $(PROJECT_ROOT)/Makefile gds-finish GDS_IN=$(ECO_RESULTS)/6_final.gds GDS_OUT=$(ECO_RESULTS)/6_final_filled.gds

# The eco variant on its own sign-off extraction (flow/eco_check.tcl)
eco-check:
	cd $(PROJECT_ROOT) && signoff run $(FLOW_SIGNOFF_CONFIG) -D variant=eco --only parasitics \
	  --out $(FLOW_SIGNOFF_OUT)/eco_check
	$(ECO_ENV) ECO_IN_ODB=$(ECO_RESULTS)/6_final.odb $(call ECO_SPEFS,$(ECO_CHECK_PARASITICS)) \
	  ECO_CHECK_OUT=$(ECO_REPORTS)/eco_check_$(ECO_CHECK_PASS).txt \
	  $(OPENROAD_RUN) $(FLOW_DIR)/eco_check.tcl 2>&1 | tee $(FLOW_WORK)/logs/ihp-sg13g2/ruffe_c2c/eco/eco_check_$(ECO_CHECK_PASS).log

# The picker's cases (tests/cases/eco_pick), among them inputs it must refuse.
eco-pick-cases:
	bash $(PROJECT_ROOT)/tests/cases/eco_pick/run.sh

# Fill and seal ring go into the GDS alone. The base variant's GDS stands in
# for the eco variant's only when the ECO stage fails.
gds: final
	$(MAKE) -f $(PROJECT_ROOT)/Makefile gds-finish GDS_IN=$(FLOW_RESULTS)/6_final.gds GDS_OUT=$(FLOW_RESULTS)/6_final_filled.gds

# CLOCK TREE FIGURES
# flow/tree_report.tcl on the tree stage (placement parasitics) and on the
# signed-off layout (the sign-off run's extraction), at slow and typical.
# The typical reports give the power by group on the sign-off run's
# activity, which must exist: run after make signoff.
TREE_ACTIVITY ?= $(PROJECT_ROOT)/build/signoff/ruffe_c2c/activity/activity.tcl
TREE_SPEFS = $(PROJECT_ROOT)/build/signoff/ruffe_c2c/parasitics
TREE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ruffe_c2c/tree
tree-report:
	mkdir -p $(TREE_REPORTS)
	cd $(PROJECT_ROOT) && TREE_ODB=$(FLOW_RESULTS)/4_cts.odb TREE_SDC=$(FLOW_RESULTS)/4_cts.sdc TREE_CORNER=slow \
	  TREE_OUT=$(TREE_REPORTS)/cts_slow.txt $(OPENROAD_RUN) $(FLOW_DIR)/tree_report.tcl
	cd $(PROJECT_ROOT) && TREE_ODB=$(FLOW_RESULTS)/4_cts.odb TREE_SDC=$(FLOW_RESULTS)/4_cts.sdc TREE_CORNER=typical \
	  TREE_ACTIVITY=$(TREE_ACTIVITY) TREE_OUT=$(TREE_REPORTS)/cts_typical.txt $(OPENROAD_RUN) $(FLOW_DIR)/tree_report.tcl
	cd $(PROJECT_ROOT) && TREE_ODB=$(ECO_RESULTS)/6_final.odb TREE_SDC=$(ECO_RESULTS)/6_final.sdc TREE_CORNER=slow \
	  TREE_SPEF=$(TREE_SPEFS)/slow_1p08V_125C.spef TREE_OUT=$(TREE_REPORTS)/final_slow.txt $(OPENROAD_RUN) $(FLOW_DIR)/tree_report.tcl
	cd $(PROJECT_ROOT) && TREE_ODB=$(ECO_RESULTS)/6_final.odb TREE_SDC=$(ECO_RESULTS)/6_final.sdc TREE_CORNER=typical \
	  TREE_SPEF=$(TREE_SPEFS)/typ_1p20V_25C.spef TREE_ACTIVITY=$(TREE_ACTIVITY) TREE_OUT=$(TREE_REPORTS)/final_typical.txt \
	  $(OPENROAD_RUN) $(FLOW_DIR)/tree_report.tcl
	cat $(TREE_REPORTS)/*.txt

# Placed layout from a DEF through KLayout, and the global-route heat map.
flow-images:
	$(FLOW_ENV) FLOW_DIR=$(FLOW_DIR) FLOW_ODB=$(FLOW_RESULTS)/5_1_grt.odb FLOW_IMAGES=$(FLOW_WORK)/images \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(NUM_CORES) -gui -exit $(FLOW_DIR)/images.tcl
	$(FLOW_ENV) FLOW_IMAGES=$(FLOW_WORK)/images $(PYTHON_EXE) $(FLOW_DIR)/images.py $(FLOW_GENERATED)/plan.json
	grep -A10 "Final congestion report" $(FLOW_LOGS)/5_1_grt.log
