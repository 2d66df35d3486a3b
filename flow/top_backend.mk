# ==========================================================================
# top_backend.mk : top clock tree, routing, GDS and sign-off targets
# ==========================================================================

# The later stages read config_backend.mk, which includes config.mk. They
# run in the work area and variant of top.mk, on the same four threads but
# for detailed routing (TOP_DRT_CORES).
SLICE_GDS ?= $(SLICE_VIEWS)/6_final.gds

TOP_BACK_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_DIR)/config_backend.mk) $(TOP_SETTINGS) \
  SLICE_GDS=$(SLICE_GDS)

TOP_BACK_OUT = $(abspath build/top_back)
TOP_LOG      = $(TOP_WORK)/logs/asap7/fcu_top/$(TOP_VARIANT)

# --------------------------------------------------------------------------
# Stage inputs
# --------------------------------------------------------------------------
# As in top.mk, a stage starts again when one of its own inputs changed.
# The slice's Liberty and LEF restart synthesis and floorplan (top.mk), and
# its GDS only the merge.
TOP_CTS_INPUTS = $(TOP_DIR)/config_backend.mk $(TOP_DIR)/fcu_top.sdc \
  $(TOP_DIR)/cts_pre.tcl $(TOP_DIR)/slice_ports.tcl $(TOP_DIR)/cts_post.tcl \
  $(TOP_DIR)/figures.tcl
TOP_ROUTE_INPUTS = $(TOP_DIR)/route_pre.tcl $(TOP_DIR)/route_figures.tcl
TOP_FINAL_INPUTS = $(TOP_DIR)/final_pre.tcl $(TOP_DIR)/final_figures.tcl
TOP_GDS_INPUTS   = $(SLICE_GDS)

.PHONY: top-back-stamps
top-back-stamps: top-stamps
	@test -f $(SLICE_GDS) || { echo "fcu_top: no slice GDS at $(SLICE_GDS)"; exit 1; }
	$(call top_stamp,cts,$(TOP_CTS_INPUTS),$(TOP_RUN)/4_1_cts.odb)
	$(call top_stamp,route,$(TOP_ROUTE_INPUTS),$(TOP_RUN)/5_1_grt.odb)
	$(call top_stamp,final,$(TOP_FINAL_INPUTS),$(TOP_LOG)/6_report.log)
	$(call top_stamp,gds,$(TOP_GDS_INPUTS),$(TOP_RUN)/6_1_merged.gds)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
.PHONY: top-cts top-route top-final
top-cts: top-back-stamps
	$(TOP_ORFS) place
	$(TOP_BACK_ORFS) cts

# Global routing keeps the four threads of the stages before it. Detailed
# routing, most of a top's run time, takes eight (run T6: 76 minutes).
TOP_DRT_CORES ?= 8

top-route: top-cts
	$(TOP_BACK_ORFS) grt
	$(TOP_BACK_ORFS) NUM_CORES=$(TOP_DRT_CORES) route

top-final: top-route
	$(TOP_BACK_ORFS) finish

# --------------------------------------------------------------------------
# Sign-off and run record of the routed top
# --------------------------------------------------------------------------
# The configuration in signoff/ names the committed paths. The run reads a
# copy under build/ that points at this variant and at SLICE_VIEWS.
.PHONY: top-signoff top-route-record
top-signoff: top-final
	signoff run $(TOP_BACK_OUT)/fcu_top.toml -j 4 --out $(TOP_BACK_OUT)/signoff

top_back_setting = $$($(TOP_BACK_ORFS) print-$(1) | sed -n 's/^$(1): //p')

top-route-record:
	klayout -zz -r $(TOP_DIR)/route_png.py -rd design=$(TOP_FINAL_RUN)/6_final.def \
	  -rd lefs="$(call top_back_setting,TECH_LEF) $(call top_back_setting,SC_LEF) $(call top_back_setting,ADDITIONAL_LEFS)" \
	  -rd png=runs/fcu_top_route.png

# --------------------------------------------------------------------------
# Threshold-swap ECO on the routed top: variant 'vt'
# --------------------------------------------------------------------------
# flow/fcu_top/eco_vt.tcl swaps flavours in two sessions of one corner
# each. A swap keeps footprint and pins, so no routing changes.
TOP_VT_RUN  = $(TOP_WORK)/results/asap7/fcu_top/vt
TOP_VT_ORFS = $(TOP_BACK_ORFS) FLOW_VARIANT=vt

.PHONY: top-eco-vt
top-eco-vt: top-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_VT_RUN)/6_final.gds

$(TOP_VT_RUN)/6_0_source.odb: $(TOP_RUN)/6_final.odb
	mkdir -p $(TOP_VT_RUN)
	cp $(TOP_RUN)/6_final.sdc $(TOP_VT_RUN)/6_0_source.sdc
	cp $(TOP_RUN)/6_final.spef $(TOP_VT_RUN)/6_0_source.spef
	cp $(TOP_RUN)/1_2_yosys.v $(TOP_VT_RUN)/1_2_yosys.v
	cp $(TOP_RUN)/6_final.odb $@

$(TOP_VT_RUN)/6_0_vt_slow.odb: $(TOP_VT_RUN)/6_0_source.odb $(TOP_DIR)/eco_vt.tcl $(TOP_DIR)/fcu_top.sdc
	$(TOP_VT_ORFS) run CORNERS=slow ECO_STEP=slow \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_vt_slow

$(TOP_VT_RUN)/6_1_fill.odb: $(TOP_VT_RUN)/6_0_vt_slow.odb
	$(TOP_VT_ORFS) run CORNERS=fast ECO_STEP=fast \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_vt_fast

$(TOP_VT_RUN)/6_final.gds: $(TOP_VT_RUN)/6_1_fill.odb
	$(TOP_VT_ORFS) do-6_report do-gds
	cp $(TOP_VT_RUN)/6_1_fill.sdc $(TOP_VT_RUN)/6_final.sdc

# --------------------------------------------------------------------------
# Timing ECO on the routed top: variant 'eco'
# --------------------------------------------------------------------------
# flow/fcu_top/eco.tcl starts from the threshold-swap variant 'vt', repairs
# in three sessions of one corner each (clock pin slew at TT, setup and
# hold at SS, hold at FF), since with two corners loaded cfg_clk's latency
# mixes them, and routes only the nets that it changed. ORFS's final report
# and GDS then run on the variant.
SLICE_LIB_TYP ?= $(SLICE_VIEWS)/fcu_slice_typ.lib
TOP_ECO_RUN  = $(TOP_WORK)/results/asap7/fcu_top/eco
TOP_ECO_CORES ?= 6
TOP_ECO_ORFS = $(TOP_BACK_ORFS) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=10 \
  'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(SLICE_LIB_TYP)'
TOP_ECO_INPUTS = $(TOP_DIR)/eco.tcl flow/common/eco_route.tcl $(TOP_DIR)/fcu_top.sdc

.PHONY: top-eco
top-eco: top-eco-vt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_ECO_RUN)/6_final.gds

$(TOP_ECO_RUN)/6_0_source.odb: $(TOP_VT_RUN)/6_final.odb
	mkdir -p $(TOP_ECO_RUN)
	cp $(TOP_VT_RUN)/6_final.sdc $(TOP_ECO_RUN)/6_0_source.sdc
	cp $(TOP_VT_RUN)/6_final.spef $(TOP_ECO_RUN)/6_0_source.spef
	cp $(TOP_VT_RUN)/1_2_yosys.v $(TOP_ECO_RUN)/1_2_yosys.v
	cp $(TOP_VT_RUN)/6_final.odb $@

$(TOP_ECO_RUN)/6_0_eco_typ.odb: $(TOP_ECO_RUN)/6_0_source.odb $(TOP_ECO_INPUTS)
	$(TOP_ECO_ORFS) run CORNERS=typ ECO_STEP=typ \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_typ

$(TOP_ECO_RUN)/6_0_eco_slow.odb: $(TOP_ECO_RUN)/6_0_eco_typ.odb
	$(TOP_ECO_ORFS) run CORNERS=slow ECO_STEP=slow \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_slow

$(TOP_ECO_RUN)/6_1_fill.odb: $(TOP_ECO_RUN)/6_0_eco_slow.odb
	$(TOP_ECO_ORFS) run CORNERS=fast ECO_STEP=fast \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_fast

$(TOP_ECO_RUN)/6_final.gds: $(TOP_ECO_RUN)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_report do-gds
	cp $(TOP_ECO_RUN)/6_1_fill.sdc $(TOP_ECO_RUN)/6_final.sdc

# --------------------------------------------------------------------------
# Second pass of the timing ECO: variant 'eco2' from the routed variant 'eco'
# --------------------------------------------------------------------------
# The first pass routes its changed nets again, and held nets whose M1 or
# M2 wiring crosses a new cell with them. In run T6 one of those was a
# clock leaf net, whose new route raised one register's clock pin from
# 52.8 to 66.6 ps at TT; two hold endpoints into cfg_clk scan inputs also
# read 3.5 ps short once routed. The same script, run again on the routed
# result, reads both from the new extraction. Pinned to four threads.
TOP_ECO2_RUN  = $(TOP_WORK)/results/asap7/fcu_top/eco2
TOP_ECO2_ORFS = $(TOP_BACK_ORFS) FLOW_VARIANT=eco2 NUM_CORES=4 HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=10 \
  'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(SLICE_LIB_TYP)'

.PHONY: top-eco2
top-eco2: top-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_ECO2_RUN)/6_final.gds

$(TOP_ECO2_RUN)/6_0_source.odb: $(TOP_ECO_RUN)/6_final.odb
	mkdir -p $(TOP_ECO2_RUN)
	cp $(TOP_ECO_RUN)/6_final.sdc $(TOP_ECO2_RUN)/6_0_source.sdc
	cp $(TOP_ECO_RUN)/6_final.spef $(TOP_ECO2_RUN)/6_0_source.spef
	cp $(TOP_ECO_RUN)/1_2_yosys.v $(TOP_ECO2_RUN)/1_2_yosys.v
	cp $(TOP_ECO_RUN)/6_final.odb $@

$(TOP_ECO2_RUN)/6_0_eco_typ.odb: $(TOP_ECO2_RUN)/6_0_source.odb $(TOP_ECO_INPUTS)
	$(TOP_ECO2_ORFS) run CORNERS=typ ECO_STEP=typ \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_typ

$(TOP_ECO2_RUN)/6_0_eco_slow.odb: $(TOP_ECO2_RUN)/6_0_eco_typ.odb
	$(TOP_ECO2_ORFS) run CORNERS=slow ECO_STEP=slow \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_slow

$(TOP_ECO2_RUN)/6_1_fill.odb: $(TOP_ECO2_RUN)/6_0_eco_slow.odb
	$(TOP_ECO2_ORFS) run CORNERS=fast ECO_STEP=fast \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_fast

$(TOP_ECO2_RUN)/6_final.gds: $(TOP_ECO2_RUN)/6_1_fill.odb
	$(TOP_ECO2_ORFS) do-6_report do-gds
	cp $(TOP_ECO2_RUN)/6_1_fill.sdc $(TOP_ECO2_RUN)/6_final.sdc

# --------------------------------------------------------------------------
# Last threshold swaps on the routed timing ECO: variant 'vt2'
# --------------------------------------------------------------------------
# Run T13's sign-off read setup 1.5 ps short (cmd_valid into the command
# clock gate) where the ECO's own timing read +4.5 ps, so the gates of
# every path within 10 ps of a miss go one flavour faster, without new
# routing (eco_vt.tcl).
TOP_VT2_RUN  = $(TOP_WORK)/results/asap7/fcu_top/vt2
TOP_VT2_ORFS = $(TOP_BACK_ORFS) FLOW_VARIANT=vt2 VT_SETUP_MARGIN=10

.PHONY: top-vt2
top-vt2: top-eco2
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_VT2_RUN)/6_final.gds

$(TOP_VT2_RUN)/6_0_source.odb: $(TOP_ECO2_RUN)/6_final.odb
	mkdir -p $(TOP_VT2_RUN)
	cp $(TOP_ECO2_RUN)/6_final.sdc $(TOP_VT2_RUN)/6_0_source.sdc
	cp $(TOP_ECO2_RUN)/6_final.spef $(TOP_VT2_RUN)/6_0_source.spef
	cp $(TOP_ECO2_RUN)/1_2_yosys.v $(TOP_VT2_RUN)/1_2_yosys.v
	cp $(TOP_ECO2_RUN)/6_final.odb $@

$(TOP_VT2_RUN)/6_0_vt_slow.odb: $(TOP_VT2_RUN)/6_0_source.odb $(TOP_DIR)/eco_vt.tcl $(TOP_DIR)/fcu_top.sdc
	$(TOP_VT2_ORFS) run CORNERS=slow ECO_STEP=slow \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_vt_slow

# The routing misses that sign-off found and the router's report did not
# (route_misses.rpt) are routed again last, with the nets around them.
TOP_ROUTE_MISSES = $(TOP_DIR)/route_misses.rpt
TOP_VT2_REPORTS  = $(TOP_WORK)/reports/asap7/fcu_top/vt2

$(TOP_VT2_RUN)/6_1_fill.odb: $(TOP_VT2_RUN)/6_0_vt_slow.odb $(TOP_ROUTE_MISSES) \
                             flow/common/eco_violations.tcl flow/common/eco_route.tcl
	$(TOP_VT2_ORFS) run CORNERS=fast ECO_STEP=fast \
	  RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_vt_fast
	mkdir -p $(TOP_VT2_REPORTS)
	grep -v '^#' $(TOP_ROUTE_MISSES) > $(TOP_VT2_REPORTS)/5_route_drc_eco.rpt
	$(TOP_VT2_ORFS) run CORNERS=slow ECO_VIOLATION_RADIUS=2 ECO_VIOLATION_ROUNDS=1 \
	  RUN_SCRIPT=$(abspath flow/common/eco_violations.tcl) RUN_LOG_NAME_STEM=6_0_route_misses \
	  || { rm -f $@; exit 1; }

$(TOP_VT2_RUN)/6_final.gds: $(TOP_VT2_RUN)/6_1_fill.odb
	$(TOP_VT2_ORFS) do-6_report do-gds
	cp $(TOP_VT2_RUN)/6_1_fill.sdc $(TOP_VT2_RUN)/6_final.sdc
