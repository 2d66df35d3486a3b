# ==========================================================================
# top.mk : top physical flow targets, included by the root Makefile
# ==========================================================================

FLOW_HOME   ?= /opt/orfs/flow
TOP_WORK    ?= $(abspath build/orfs)
TOP_VARIANT ?= base
TOP_OUT     := $(abspath build/flow_top)
TOP_DIR     := flow/fcu_top
TOP_STAMP   := $(TOP_WORK)/stamps/fcu_top_$(TOP_VARIANT)
TOP_RUN     := $(TOP_WORK)/results/asap7/fcu_top/$(TOP_VARIANT)

# The slice abstract: LEF with the keep-out obstruction and M6 supply pins,
# Liberty at the slow and fast corners, and the slice's floorplan database
# for the bump scripts. Until the slice is routed, these are the views of
# its placed database (make slice-abstract-place).
SLICE_VIEWS    ?= $(abspath build/slice_abstract_place)
SLICE_LEF      ?= $(SLICE_VIEWS)/fcu_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/fcu_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/fcu_slice_fast.lib

# Four threads while the slice flow runs beside it. DFFHQx4 has no scan
# twin and goes on the command line, where the platform cannot reset it.
TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_DIR)/config.mk) $(TOP_SETTINGS)
TOP_SETTINGS = \
  WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(TOP_VARIANT) \
  NUM_CORES=4 \
  SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) \
  SLICE_LIB_FAST=$(SLICE_LIB_FAST) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# --------------------------------------------------------------------------
# Stage inputs
# --------------------------------------------------------------------------
# ORFS rebuilds from file times. A stage is also started again when the
# content of its own inputs changed, by removing its first result.
TOP_SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) $(SLICE_LIB_SLOW) \
  $(TOP_DIR)/config.mk $(TOP_DIR)/fcu_top.sdc flow/top.mk
TOP_FLOORPLAN_INPUTS = $(SLICE_LEF) $(SLICE_LIB_FAST) flow/common/scan_swap.tcl \
  $(TOP_DIR)/macro_place.tcl $(TOP_DIR)/pins.tcl $(TOP_DIR)/pdn.tcl
TOP_PLACE_INPUTS = $(TOP_DIR)/scan.tcl $(TOP_DIR)/repair_place.tcl $(TOP_DIR)/port_buffers.tcl \
  flow/common/scan_stitch.tcl flow/common/supply_connect.tcl

define top_stamp
	@mkdir -p $(TOP_STAMP)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ "$$sum" != "$$(cat $(TOP_STAMP)/$(1) 2>/dev/null)" ]; then \
	  echo "fcu_top: $(1) inputs changed"; \
	  rm -f $(3); \
	  echo "$$sum" > $(TOP_STAMP)/$(1); \
	fi
endef

.PHONY: top-stamps
top-stamps:
	@test -f $(SLICE_LEF) || { echo "fcu_top: no slice abstract at $(SLICE_LEF) (make slice-abstract-place)"; exit 1; }
	$(call top_stamp,synth,$(TOP_SYNTH_INPUTS),$(TOP_RUN)/1_1_yosys_canonicalize.rtlil)
	$(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_RUN)/2_1_floorplan.odb)
	$(call top_stamp,place,$(TOP_PLACE_INPUTS),$(TOP_RUN)/3_1_place_gp_skip_io.odb)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place
top-synth: top-stamps
	$(TOP_ORFS) synth

top-floorplan: top-stamps
	$(TOP_ORFS) floorplan

top-place: top-stamps
	$(TOP_ORFS) place

# --------------------------------------------------------------------------
# Checks on the placed top
# --------------------------------------------------------------------------
# CHECK_FAULT (macro_overlap, supply_open) and check_floorplan.py --fault
# inject one fault into the loaded database to show that a check fails.
top_setting = $$($(TOP_ORFS) print-$(1) | sed -n 's/^$(1): //p')
TOP_CHECK_ENV = CHECK_ODB=$(TOP_RUN)/3_place.odb CHECK_LIBS="$(call top_setting,SLOW_LIB_FILES)"

.PHONY: top-check top-check-func top-check-shift top-check-floorplan top-check-bumps
top-check: top-check-func top-check-shift top-check-floorplan top-check-bumps

top-check-func:
	$(TOP_CHECK_ENV) CHECK_MODE=func CHECK_SDC=$(TOP_DIR)/fcu_top.sdc \
	  openroad -no_init -no_splash -exit flow/common/check_placed.tcl

top-check-shift:
	$(TOP_CHECK_ENV) CHECK_MODE=shift CHECK_SDC=$(TOP_DIR)/fcu_top_shift.sdc \
	  openroad -no_init -no_splash -exit flow/common/check_placed.tcl

top-check-floorplan:
	openroad -python -no_splash -exit $(TOP_DIR)/check_floorplan.py \
	  --placed $(TOP_RUN)/3_place.odb --config $(TOP_DIR)/config.mk

top-check-bumps:
	openroad -python -no_splash -exit $(TOP_DIR)/check_bumps.py \
	  --top $(TOP_RUN)/2_floorplan.odb --slice $(SLICE_VIEWS)/2_floorplan.odb \
	  --bumps $(TOP_DIR)/bumps.csv --sources $(TOP_DIR)/bumps.toml

# --------------------------------------------------------------------------
# Bump list, and the report and picture of the placed top
# --------------------------------------------------------------------------
# The bump list is committed: write it again after a floorplan change.
.PHONY: top-bumps top-report
top-bumps:
	openroad -python -no_splash -exit $(TOP_DIR)/bumps.py \
	  --top $(TOP_RUN)/2_floorplan.odb --slice $(SLICE_VIEWS)/2_floorplan.odb \
	  --bumps $(TOP_DIR)/bumps.csv --sources $(TOP_DIR)/bumps.toml

top-report:
	@mkdir -p $(TOP_OUT) runs
	SLOW_LIBS="$(call top_setting,SLOW_LIB_FILES)" FAST_LIBS="$(call top_setting,FAST_LIB_FILES)" \
	  REPORT_ODB=$(TOP_RUN)/3_place.odb REPORT_SDC=$(TOP_DIR)/fcu_top.sdc SLICE_LEF=$(SLICE_LEF) \
	  REPORT_TXT=runs/fcu_top_place.txt REPORT_DEF=$(TOP_OUT)/3_place.def \
	  openroad -no_init -no_splash -exit $(TOP_DIR)/report_place.tcl > $(TOP_OUT)/report_place.log
	klayout -zz -r $(TOP_DIR)/picture.py -rd design=$(TOP_OUT)/3_place.def \
	  -rd lefs="$(call top_setting,TECH_LEF) $(call top_setting,SC_LEF) $(call top_setting,ADDITIONAL_LEFS)" \
	  -rd bumps=$(TOP_DIR)/bumps.csv -rd png=runs/fcu_top_place.png \
	  -rd caption="fcu_top placed; slice views: $$(cat $(SLICE_VIEWS)/source.txt 2>/dev/null || echo $(SLICE_VIEWS))"

# --------------------------------------------------------------------------
# CI: synthesis through placement, then the checks
# --------------------------------------------------------------------------
.PHONY: top-ci
top-ci: top-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-check

# --------------------------------------------------------------------------
# Early sign-off on the placed database
# --------------------------------------------------------------------------
.PHONY: top-early
top-early:
	signoff run signoff/fcu_top.toml --early $(TOP_RUN)/3_place.odb --out $(TOP_OUT)/early -j 4
