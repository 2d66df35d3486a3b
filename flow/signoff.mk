# ==========================================================================
# signoff.mk : both levels to GDS, sign-off and the project's scripts
# ==========================================================================

# The final slice is the routed base run after its threshold-swap ECO
# (make slice-eco-vt) and two passes of its routed ECO of new cells and
# changed nets (make slice-eco, make slice-eco2); the second repairs hold
# on the routed and extracted result of the first. Its views are copied to one
# folder, which the top's flow, the top's sign-off and the project's
# scripts read. The final top is the routed variant 'route' after its
# threshold-swap ECO (make top-eco-vt), two passes of its routed timing
# ECO (make top-eco, make top-eco2) and a last threshold swap (make
# top-vt2), in the variant 'vt2'.
SLICE_FINAL_RUN   = $(ECO2_RUN)
SLICE_VIEWS_FINAL = $(abspath build/slice_views)
TOP_FINAL_VARIANT = route
TOP_FINAL_RUN     = $(TOP_VT2_RUN)
SIGNOFF_LOG       = build/signoff_make

SLICE_PUBLISHED = fcu_slice.lef fcu_slice_slow.lib fcu_slice_typ.lib fcu_slice_fast.lib \
  6_final.gds 6_final.v 6_final.spef 6_final.odb 6_final.sdc

TOP_FINAL = TOP_VARIANT=$(TOP_FINAL_VARIANT) SLICE_VIEWS=$(SLICE_VIEWS_FINAL)

# --------------------------------------------------------------------------
# Slice views for the top
# --------------------------------------------------------------------------
# A view is copied only when its content changed, because ORFS starts the
# top again from synthesis on a newer Liberty file, and make signoff run a
# second time must find the top's stages done.
.PHONY: slice-publish
slice-publish: slice-eco2
	@mkdir -p $(SLICE_VIEWS_FINAL)
	@for view in $(addprefix $(SLICE_FINAL_RUN)/,$(SLICE_PUBLISHED)) $(SLICE_RUN)/1_2_yosys.v $(SLICE_RUN)/2_floorplan.odb; do \
	  cmp -s $$view $(SLICE_VIEWS_FINAL)/$$(basename $$view) || cp -v $$view $(SLICE_VIEWS_FINAL)/; \
	done

# Mean register latency of the final slice at SS, which the top's
# config_backend.mk takes as SLICE_CLOCK_LATENCY.
.PHONY: slice-latency
slice-latency:
	$(MAKE) --no-print-directory -f $(SLICE_MAKEFILE) $(ECO2_SETTINGS) slice-latency-run

.PHONY: slice-latency-run
slice-latency-run:
	$(SLICE_ECO_ORFS) run CORNERS=slow RUN_SCRIPT=$(abspath $(SLICE_DIR)/latency.tcl) \
	  RUN_LOG_NAME_STEM=latency_slow
	grep -h 'FLW-0622' $(SLICE_WORK)/logs/asap7/fcu_slice/$(ECO_VARIANT)/latency_slow.log

# --------------------------------------------------------------------------
# Sign-off of both levels and the project's scripts
# --------------------------------------------------------------------------
# Each step runs to its end whatever the verdict of the one before, and
# its exit status is kept. The target fails at the end if any step failed.
# The slice's sign-off writes to build/signoff/fcu_slice, where the top's
# check of its levels reads it.
signoff_step = { $(2); } > $(SIGNOFF_LOG)/$(1).log 2>&1; \
  echo "$(1) $$?" >> $(SIGNOFF_LOG)/status; tail -1 $(SIGNOFF_LOG)/$(1).log

.PHONY: signoff
signoff: sram-views
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory slice-publish
	$(MAKE) --no-print-directory $(TOP_FINAL) top-vt2
	@$(call signoff_step,fcu_slice,signoff run signoff/fcu_slice.toml -j $(SIGNOFF_JOBS))
	@$(call signoff_step,fcu_top,signoff run signoff/fcu_top.toml -j $(SIGNOFF_JOBS))
	@$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing)
	@$(call signoff_step,flat_ir,$(MAKE) --no-print-directory flat-ir flat-ir-record \
	  IR_SLICE=$(SLICE_VIEWS_FINAL) IR_TOP_ODB=$(TOP_FINAL_RUN)/6_final.odb IR_TOP_SPEF=$(TOP_FINAL_RUN)/6_final.spef)
	@$(call signoff_step,sram_power,$(MAKE) --no-print-directory sram-power IR_SLICE=$(SLICE_VIEWS_FINAL))
	@$(call signoff_step,xcheck,scripts/xcheck $(SLICE_VIEWS_FINAL)/6_final.odb $(TOP_FINAL_RUN)/6_final.odb \
	  --out $(SIGNOFF_LOG)/xcheck)
	@$(call signoff_step,scan_shift,scripts/scan_shift $(TOP_FINAL_RUN)/6_final.odb \
	  --block $(SLICE_VIEWS_FINAL)/6_final.odb --out $(SIGNOFF_LOG)/scan_shift)
	@$(call signoff_step,scan_shift_slice,scripts/scan_shift $(SLICE_VIEWS_FINAL)/6_final.odb \
	  --out $(SIGNOFF_LOG)/scan_shift_slice)
	@$(call signoff_step,vt_share,scripts/vt_share.py $(SLICE_VIEWS_FINAL)/6_final.odb $(TOP_FINAL_RUN)/6_final.odb)
	@$(call signoff_step,slice_floorplan,$(MAKE) --no-print-directory slice-check-floorplan)
	@$(call signoff_step,top_floorplan,$(MAKE) --no-print-directory $(TOP_FINAL) top-check-floorplan)
	@$(call signoff_step,top_bumps,$(MAKE) --no-print-directory $(TOP_FINAL) top-check-bumps)
	@echo "make signoff, exit status of each step (0 passed):"
	@column -t $(SIGNOFF_LOG)/status
	@! grep -qv ' 0$$' $(SIGNOFF_LOG)/status
