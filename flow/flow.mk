# ==========================================================================
# flow.mk : slice physical flow targets, included by the root Makefile
# ==========================================================================

SLICE_MAKEFILE := $(firstword $(MAKEFILE_LIST))

FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= /opt/eda/bin/python3
SLICE_WORK  := $(abspath build/orfs)
SLICE_OUT   := $(abspath build/flow_slice)
SLICE_DIR   := flow/fcu_slice
SLICE_STAMP := $(SLICE_WORK)/stamps/fcu_slice
SLICE_RUN   := $(SLICE_WORK)/results/asap7/fcu_slice/base

# One run at a time on 8 threads, so that runs repeat exactly. ORFS runs
# its stages one by one, because its side files (2_1_floorplan.sdc) have
# no rule of their own under a parallel make.
# The platform sets DONT_USE_CELLS in its own config, so DFFHQx4, which has
# no scan twin, is added here on the command line.
SLICE_SETTINGS = NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
SLICE_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_DIR)/config.mk) \
  WORK_HOME=$(SLICE_WORK) $(SLICE_SETTINGS)

# --------------------------------------------------------------------------
# Stage inputs
# --------------------------------------------------------------------------
# ORFS rebuilds from file times. A stage is also started again when the
# content of its own inputs changed, by removing its first result. Of
# config.mk, synthesis reads only the settings named in SLICE_SYNTH_KEYS,
# and of this file only SLICE_SETTINGS.
SLICE_SYNTH_KEYS = DESIGN|VERILOG|SYNTH|SDC|ASAP7|CORNER|ADDER|ADDITIONAL|ABC
SLICE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' \
               < designs/fcu_slice.json)
SLICE_SYNTH_INPUTS = designs/fcu_slice.json $(SLICE_RTL) $(SLICE_DIR)/fcu_slice.sdc
SLICE_FLOORPLAN_INPUTS = $(SLICE_DIR)/config.mk $(SLICE_DIR)/floorplan.tcl \
  flow/common/scan_swap.tcl $(SLICE_DIR)/macro_place.tcl $(SLICE_DIR)/pdn.tcl \
  $(SLICE_DIR)/pdn_sram.tcl
SLICE_PLACE_INPUTS = $(SLICE_DIR)/pins.tcl flow/common/scan_stitch.tcl \
  flow/common/supply_connect.tcl

define slice_stamp
	@mkdir -p $(SLICE_STAMP)
	@sum=$$({ sha256sum $(2); $(4); } | sha256sum | cut -c1-64); \
	if [ "$$sum" != "$$(cat $(SLICE_STAMP)/$(1) 2>/dev/null)" ]; then \
	  echo "fcu_slice: $(1) inputs changed"; \
	  rm -f $(3); \
	  echo "$$sum" > $(SLICE_STAMP)/$(1); \
	fi
endef

.PHONY: slice-stamps
slice-stamps:
	$(call slice_stamp,synth,$(SLICE_SYNTH_INPUTS),$(SLICE_RUN)/1_1_yosys_canonicalize.rtlil,grep -E '^export ($(SLICE_SYNTH_KEYS))' $(SLICE_DIR)/config.mk; echo "$(SLICE_SETTINGS)")
	$(call slice_stamp,floorplan,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_RUN)/2_1_floorplan.odb,true)
	$(call slice_stamp,place,$(SLICE_PLACE_INPUTS),$(SLICE_RUN)/3_1_place_gp_skip_io.odb,true)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
.PHONY: slice-synth slice-floorplan slice-place
slice-synth: slice-stamps
	$(SLICE_ORFS) synth

slice-floorplan: slice-stamps
	$(SLICE_ORFS) floorplan

slice-place: slice-stamps
	$(SLICE_ORFS) place

# --------------------------------------------------------------------------
# Checks on the placed slice
# --------------------------------------------------------------------------
# CHECK_FAULT injects one fault into the loaded database (macro_overlap,
# supply_open) to show that a check fails.
SLICE_CHECK_ENV = CHECK_ODB=$(SLICE_RUN)/3_place.odb \
  CHECK_LIBS="$$($(SLICE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"

.PHONY: slice-check slice-check-func slice-check-shift slice-check-floorplan
slice-check: slice-check-func slice-check-shift slice-check-floorplan

slice-check-func:
	$(SLICE_CHECK_ENV) CHECK_MODE=func CHECK_SDC=$(SLICE_DIR)/fcu_slice.sdc \
	  openroad -no_init -no_splash -exit flow/common/check_placed.tcl

slice-check-shift:
	$(SLICE_CHECK_ENV) CHECK_MODE=shift CHECK_SDC=$(SLICE_DIR)/fcu_slice_shift.sdc \
	  openroad -no_init -no_splash -exit flow/common/check_placed.tcl

slice-check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --placed $(SLICE_RUN)/3_place.odb --floorplan $(SLICE_RUN)/2_floorplan.odb \
	  --config $(SLICE_DIR)/config.mk

# --------------------------------------------------------------------------
# CI: synthesis through placement, then the checks
# --------------------------------------------------------------------------
.PHONY: slice-ci
slice-ci: slice-place
	$(MAKE) --no-print-directory -f $(SLICE_MAKEFILE) slice-check

# --------------------------------------------------------------------------
# Early sign-off on the placed database
# --------------------------------------------------------------------------
.PHONY: slice-early
slice-early:
	signoff run signoff/fcu_slice.toml --early $(SLICE_RUN)/3_place.odb --out $(SLICE_OUT)/early

# --------------------------------------------------------------------------
# Run record: figures, worst paths and picture of the placed slice
# --------------------------------------------------------------------------
.PHONY: slice-report
slice-report:
	@mkdir -p $(SLICE_OUT)
	PLACE_REPORT=$(SLICE_OUT)/place_report.txt $(SLICE_ORFS) run \
	  RUN_SCRIPT=$(abspath flow/common/place_report.tcl) RUN_LOG_NAME_STEM=place_report
	openroad -python -no_splash -exit flow/common/layout_png.py export \
	  $(SLICE_RUN)/3_place.odb $(SLICE_OUT)/place_shapes.json
	$(PYTHON_EXE) flow/common/layout_png.py render $(SLICE_OUT)/place_shapes.json \
	  $(SLICE_OUT)/place.png

# The run record under runs/ is committed. It is rewritten only on request.
.PHONY: slice-record
slice-record: slice-report
	cp $(SLICE_OUT)/place_report.txt runs/fcu_slice_place.txt
	cp $(SLICE_OUT)/place.png runs/fcu_slice_place.png

# --------------------------------------------------------------------------
# Faults: each check must fail on a bad input
# --------------------------------------------------------------------------
# Bad SDCs come from tests/cases, database faults are injected in memory.
SLICE_FAULT_LOG = $(SLICE_OUT)/faults

.PHONY: slice-check-faults
slice-check-faults:
	@mkdir -p $(SLICE_FAULT_LOG)
	@for case in unmatched unconstrained; do \
	  if $(SLICE_CHECK_ENV) CHECK_MODE=func CHECK_SDC=tests/cases/fcu_slice_$$case.sdc \
	     openroad -no_init -no_splash -exit flow/common/check_placed.tcl \
	     > $(SLICE_FAULT_LOG)/sdc_$$case.log 2>&1; then \
	    echo "check_placed passed tests/cases/fcu_slice_$$case.sdc"; exit 1; fi; \
	  grep '^FAIL' $(SLICE_FAULT_LOG)/sdc_$$case.log | head -3; \
	done
	@for fault in macro_overlap supply_open; do \
	  if $(SLICE_CHECK_ENV) CHECK_MODE=func CHECK_SDC=$(SLICE_DIR)/fcu_slice.sdc CHECK_FAULT=$$fault \
	     openroad -no_init -no_splash -exit flow/common/check_placed.tcl \
	     > $(SLICE_FAULT_LOG)/db_$$fault.log 2>&1; then \
	    echo "check_placed passed with fault $$fault"; exit 1; fi; \
	  grep '^FAIL' $(SLICE_FAULT_LOG)/db_$$fault.log | head -3; \
	done
	@for fault in pin_side macro_orient keepout chain_cut layers; do \
	  if openroad -python -no_splash -exit scripts/check_floorplan.py \
	     --placed $(SLICE_RUN)/3_place.odb --floorplan $(SLICE_RUN)/2_floorplan.odb \
	     --config $(SLICE_DIR)/config.mk --fault $$fault \
	     > $(SLICE_FAULT_LOG)/floorplan_$$fault.log 2>&1; then \
	    echo "check_floorplan passed with fault $$fault"; exit 1; fi; \
	  grep '^FAIL' $(SLICE_FAULT_LOG)/floorplan_$$fault.log | head -3; \
	done
	@echo "every fault was caught"
