export DESIGN_NAME = ruffe_c2c
export DESIGN_NICKNAME = ruffe_c2c
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_GENERATED ?= $(WORK_HOME)/generated
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
# Pads are placed by the floorplan only. ABC would otherwise use input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# LIBRARIES
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The die, the pad ring and the macro rows come from flow/floorplan.py, which
# runs on the synthesized netlist.
-include $(FLOW_GENERATED)/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_GENERATED)/pads.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_GENERATED)/macros.tcl
export DONT_BUFFER_PORTS = 1
# Every tied pin gets a tie cell of its own beside it, so that no constant
# net pulls cells together in global placement. flow/ties.tcl shares them
# out once cells are placed.
export TIE_SEPARATION = 0
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_keep.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# The compact derivative's core is 67% full at placement, so its cells
# spread to a higher density (the specification's section Compact
# derivative).
export RUFFE_VARIANT ?= chip
ifeq ($(RUFFE_VARIANT),compact)
export PLACE_DENSITY = 0.72
export POST_MACRO_PLACE_TCL = $(FLOW_GENERATED)/blockages.tcl
endif
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PROJECT_FLOW_DIR = $(PROJECT_ROOT)/flow
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/regs_region.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
# Design repair aims 20% inside the slew and capacitance limits. The second
# sign-off run measured up to 592 fF against 300 on nets that the
# global-route estimate had passed, once detailed routing and extraction
# had their say.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The tree as the specification's clock section plans it: leaves of
# sg13g2_buf_2 for at most eight sinks each (the Liberty fanout limit),
# branch and repeater buffers of sg13g2_buf_2 and sg13g2_buf_4 every 100 um,
# a sg13g2_buf_8 at the root of each tree and no dummy loads. Release 1.2
# let the tree builder choose, and it took sg13g2_buf_16 for every buffer
# (2,843 of them, 27.4 mW of the 58.6 mW on the workload). CTS_ARGS
# replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so all flags are given.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
  -sink_clustering_buffer sg13g2_buf_2 -root_buf sg13g2_buf_8 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# GLOBAL ROUTE
# Wires that go round a macro row are seen only from global routing on, so
# timing is repaired again there. Diodes go beside the SRAM pins first, and
# the ECO stage mends what detailed routing leaves. The repair is made by
# flow/grt_repair.tcl, with a full global route after each round, instead
# of the flow's incremental one, whose incremental route stopped on
# GRT-0116 in the first attempt of the fifth sign-off run.
export SKIP_INCREMENTAL_REPAIR = 1
# The antenna repair follows the timing repair in flow/grt_repair.tcl, as in
# the flow's own order: run before it, on the first route, it left the
# parasitics inconsistent for the repair (EST-0104).
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/macro_antenna.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_repair.tcl

# DETAILED ROUTE AND FILL
# Decap is placed before detailed routing. Fill cells are plain, since the
# kit's decap cells placed after routing break Metal1 spacing.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/decap.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
