HANDOFF_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/handoff
HANDOFF_ROOT := $(abspath $(HANDOFF_DIR)/../..)
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build
HANDOFF_OUT ?= $(HANDOFF_BUILD)/handoff
HANDOFF_VARIANT ?= eco
HANDOFF_RESULTS ?= $(HANDOFF_BUILD)/flow/results/ihp-sg13g2/ruffe_c2c/$(HANDOFF_VARIANT)
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/ruffe_c2c
HANDOFF_THREADS ?= 4
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_TOP = ruffe_c2c
OPENROAD ?= openroad
STA ?= sta
YOSYS ?= yosys
PYTHON ?= python3
PYTHON_EXE ?= python3

# CORNERS AND MODES
# The corners and modes of the sign-off configuration, with the kit's
# Liberty for each corner.
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func bist shift capture
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
corner_libs = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach sram,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_$(3).lib)
LIBS_slow_1p08V_125C = $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
LIBS_typ_1p20V_25C = $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
LIBS_fast_1p32V_m40C = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
HANDOFF_TECH_LEF = $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef

# The views come from the variant that the sign-off run judged (eco, or
# base should the ECO stage fail), its extraction and the SDC that it wrote
# for each mode.
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final_filled.gds
HANDOFF_PARASITICS ?= $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_TIMING ?= $(HANDOFF_SIGNOFF)/timing
# The sign-off run writes its effective SDCs with capacitance in fF; the
# hand-off SDCs are written again in the Liberty's units (pF).
HANDOFF_SDC_CAP_UNIT ?= fF
# The specification's figures that each mode's SDC must hold, and one port
# of each interface whose budgets the read-back compares with them.
HANDOFF_LIMITS ?= $(HANDOFF_ROOT)/signoff/ruffe_c2c.limits.toml
HANDOFF_SDC_PORTS ?= link_data[0] link_pause ofs_data[0] spi_mosi spi_miso

HANDOFF_OPENROAD = $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV = cd $(HANDOFF_ROOT) && HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK)

.PHONY: handoff handoff-views handoff-readback handoff-negative pinout pinout-negative checklist

# HAND-OFF VIEWS
# The steps run one after another at HANDOFF_THREADS, whatever -j says.
handoff:
	$(MAKE) -C $(HANDOFF_ROOT) -f Makefile --no-print-directory handoff-views
	$(MAKE) -C $(HANDOFF_ROOT) -f Makefile --no-print-directory handoff-readback
	$(PYTHON) $(HANDOFF_DIR)/summary.py --out $(HANDOFF_OUT) --top $(HANDOFF_TOP) \
	  --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  --report $(HANDOFF_SIGNOFF)/report.json --sources $(HANDOFF_ODB) $(HANDOFF_GDS) \
	  --limits $(HANDOFF_LIMITS)

handoff-views:
	rm -rf $(HANDOFF_WORK) $(HANDOFF_OUT)/$(HANDOFF_TOP)* $(HANDOFF_OUT)/handoff.txt
	mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/$(HANDOFF_TOP).gds
	$(HANDOFF_ENV) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$(LIBS_typ_1p20V_25C)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/views.tcl > $(HANDOFF_WORK)/views.log 2>&1
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_OUT)/$(HANDOFF_TOP)_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  first=$(HANDOFF_TIMING)/$$mode/$(firstword $(HANDOFF_CORNERS))/effective.sdc; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cmp $$first $(HANDOFF_TIMING)/$$mode/$$corner/effective.sdc || exit 1; \
	  done; \
	  $(call sdc_convert,$$first,$$mode) || exit 1; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),$(call model_run,$(corner)) &&) true

# The effective SDC, read in its own unit and written in the Liberty's, then
# compared with it statement by statement before it becomes the hand-off SDC.
sdc_convert = $(HANDOFF_ENV) HANDOFF_LIBS="$(LIBS_typ_1p20V_25C)" HANDOFF_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_TOP).v \
  HANDOFF_SDC_CAP_UNIT=$(HANDOFF_SDC_CAP_UNIT) HANDOFF_SDC_IN=$(1) HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$(2).converted.sdc \
  $(STA) -no_splash -exit $(HANDOFF_DIR)/convert_sdc.tcl > $(HANDOFF_WORK)/convert_sdc_$(2).log 2>&1 && \
  $(PYTHON) $(HANDOFF_DIR)/sdc_units.py --mode $(2) --effective $(1) --effective-unit $(HANDOFF_SDC_CAP_UNIT) \
  --converted $(HANDOFF_WORK)/$(2).converted.sdc --out $(HANDOFF_OUT)/$(HANDOFF_TOP)_$(2).sdc

# Every corner gets a run of its own, because with several corners loaded
# the timer writes the slow delays into every model.
model_run = $(HANDOFF_ENV) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$(LIBS_$(1))" HANDOFF_CORNER=$(1) \
  HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(1).spef HANDOFF_SDC=$(HANDOFF_OUT)/$(HANDOFF_TOP)_func.sdc \
  HANDOFF_LIBERTY=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(1).lib \
  $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/timing_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1

# READ-BACK
# summary.py judges every log, so a read-back that stops early leaves its
# view unconfirmed and fails the target there.
handoff-readback:
	-$(HANDOFF_ENV) $(PYTHON_EXE) $(HANDOFF_DIR)/read_gds.py $(HANDOFF_OUT)/$(HANDOFF_TOP).gds \
	  > $(HANDOFF_WORK)/read_gds.log 2>&1
	-$(HANDOFF_ENV) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_OUT)/$(HANDOFF_TOP).lef \
	  HANDOFF_LIBERTIES="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(corner).lib)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/read_abstract.tcl > $(HANDOFF_WORK)/read_abstract.log 2>&1
	-$(HANDOFF_ENV) HANDOFF_LIBS="$(LIBS_typ_1p20V_25C)" HANDOFF_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_TOP).v \
	  HANDOFF_PG_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_TOP).pg.v \
	  $(YOSYS) -q -c $(HANDOFF_DIR)/read_netlist.tcl > $(HANDOFF_WORK)/read_netlist.log 2>&1
	-$(foreach corner,$(HANDOFF_CORNERS),$(call spef_read,$(corner));) true
	-$(foreach mode,$(HANDOFF_MODES),$(call sdc_read,$(mode));) true

spef_read = $(HANDOFF_ENV) HANDOFF_LIBS="$(LIBS_$(1))" HANDOFF_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_TOP).v \
  HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(1).spef \
  $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_DIR)/read_spef.tcl > $(HANDOFF_WORK)/read_spef_$(1).log 2>&1
sdc_read = $(HANDOFF_ENV) HANDOFF_LIBS="$(LIBS_typ_1p20V_25C)" HANDOFF_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_TOP).v \
  HANDOFF_SDC=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(1).sdc HANDOFF_SDC_PORTS="$(HANDOFF_SDC_PORTS)" \
  $(STA) -no_splash -exit $(HANDOFF_DIR)/read_sdc.tcl > $(HANDOFF_WORK)/read_sdc_$(1).log 2>&1

# NEGATIVE CASES
# A missing and an empty view and an SDC with its loads in fF must fail the
# summary, and a report without its IR section must leave the checklist with
# a missing figure.
handoff-negative:
	cd $(HANDOFF_ROOT) && HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_BUILD=$(HANDOFF_BUILD) \
	  HANDOFF_LIMITS=$(HANDOFF_LIMITS) HANDOFF_TIMING=$(HANDOFF_TIMING) HANDOFF_SDC_PORTS="$(HANDOFF_SDC_PORTS)" \
	  HANDOFF_NEGATIVE_LIBS="$(LIBS_typ_1p20V_25C)" HANDOFF_NEGATIVE_WORK=$(HANDOFF_OUT)/negative sh tests/cases/handoff/run.sh

# PINOUT
PINOUT_ODB ?= $(HANDOFF_ODB)
PINOUT_OUT ?= doc/pinout.rst

pinout:
	cd $(HANDOFF_ROOT) && $(OPENROAD) -python -exit scripts/pinout.py --odb $(PINOUT_ODB) --out $(PINOUT_OUT)

# Two pads trade places in a copy of the database, and two rows of the
# port table trade names in a copy of the interface. Both must fail.
pinout-negative:
	cd $(HANDOFF_ROOT) && PINOUT_ODB=$(PINOUT_ODB) PINOUT_NEGATIVE_WORK=$(HANDOFF_OUT)/pinout_negative \
	  sh tests/cases/pinout/run.sh

# CHECKLIST
# CHECKLIST_COMMIT names the commit of the run when the build does not sit
# inside the checkout that made it.
CHECKLIST_OUT ?= doc/checklist.rst
CHECKLIST_ARGS ?=

checklist:
	cd $(HANDOFF_ROOT) && $(PYTHON) scripts/checklist.py --build $(HANDOFF_BUILD) --out $(CHECKLIST_OUT) --variant $(HANDOFF_VARIANT) \
	  $(if $(CHECKLIST_COMMIT),--commit "$(CHECKLIST_COMMIT)") $(CHECKLIST_ARGS)
