# ==========================================================================
# backend.mk : slice clock tree, routing, views and sign-off targets
# ==========================================================================

# The later stages read config_backend.mk, which includes config.mk. They
# run in the same work area as flow.mk's stages and on the same 8 threads.
SLICE_BACK_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_DIR)/config_backend.mk) \
  WORK_HOME=$(SLICE_WORK) $(SLICE_SETTINGS)

# --------------------------------------------------------------------------
# Stage inputs
# --------------------------------------------------------------------------
# As in flow.mk, a stage starts again when one of its own inputs changed.
SLICE_CTS_INPUTS = $(SLICE_DIR)/config_backend.mk $(SLICE_DIR)/fcu_slice.sdc \
  $(SLICE_DIR)/cts_pre.tcl $(SLICE_DIR)/cts_post.tcl $(SLICE_DIR)/figures.tcl
SLICE_ROUTE_INPUTS = $(SLICE_DIR)/route_pre.tcl $(SLICE_DIR)/route_figures.tcl
SLICE_FINAL_INPUTS = $(SLICE_DIR)/final_figures.tcl

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
.PHONY: slice-cts slice-route slice-final
slice-cts: slice-place
	$(call slice_stamp,cts,$(SLICE_CTS_INPUTS),$(SLICE_RUN)/4_1_cts.odb,true)
	$(SLICE_BACK_ORFS) cts

slice-route: slice-cts
	$(call slice_stamp,route,$(SLICE_ROUTE_INPUTS),$(SLICE_RUN)/5_1_grt.odb,true)
	$(SLICE_BACK_ORFS) route

slice-final: slice-route
	$(call slice_stamp,final,$(SLICE_FINAL_INPUTS),$(SLICE_WORK)/logs/asap7/fcu_slice/base/6_report.log,true)
	$(SLICE_BACK_ORFS) finish

# --------------------------------------------------------------------------
# Views for the top: LEF, Liberty at each corner, netlist
# --------------------------------------------------------------------------
# Each Liberty view is written in a session that loads only its corner.
SLICE_VIEW_CORNERS = slow typ fast

.PHONY: slice-views
slice-views: slice-final
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(SLICE_BACK_ORFS) run RUN_SCRIPT=$(abspath $(SLICE_DIR)/views.tcl) \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	openroad -python -no_splash -exit $(SLICE_DIR)/check_abstract.py \
	  --lef $(SLICE_RUN)/fcu_slice.lef --odb $(SLICE_RUN)/6_final.odb

# --------------------------------------------------------------------------
# Sign-off and run record of the routed slice
# --------------------------------------------------------------------------
.PHONY: slice-signoff slice-route-record
slice-signoff: slice-views
	signoff run signoff/fcu_slice.toml -j 8 --out $(SLICE_OUT)/signoff

slice_setting = $$($(SLICE_BACK_ORFS) print-$(1) | sed -n 's/^$(1): //p')

slice-route-record:
	klayout -zz -r $(SLICE_DIR)/route_png.py -rd design=$(SLICE_FINAL_RUN)/6_final.def \
	  -rd lefs="$(call slice_setting,TECH_LEF) $(call slice_setting,SC_LEF) $(call slice_setting,ADDITIONAL_LEFS)" \
	  -rd png=runs/fcu_slice_route.png

# --------------------------------------------------------------------------
# Faults: the abstract check must fail on a bad view
# --------------------------------------------------------------------------
SLICE_ABSTRACT_FAULTS = keepout_m9 m7_closed supply_m5 pin_lost

.PHONY: slice-abstract-faults
slice-abstract-faults:
	@mkdir -p $(SLICE_FAULT_LOG)
	@for fault in $(SLICE_ABSTRACT_FAULTS); do \
	  if openroad -python -no_splash -exit $(SLICE_DIR)/check_abstract.py \
	     --lef $(SLICE_RUN)/fcu_slice.lef --odb $(SLICE_RUN)/6_final.odb --fault $$fault \
	     > $(SLICE_FAULT_LOG)/abstract_$$fault.log 2>&1; then \
	    echo "check_abstract passed with fault $$fault"; exit 1; fi; \
	  grep '^FAIL' $(SLICE_FAULT_LOG)/abstract_$$fault.log | head -3; \
	done
	@echo "every fault was caught"
