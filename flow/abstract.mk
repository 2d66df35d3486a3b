# ==========================================================================
# abstract.mk : slice abstract from the placed database
# ==========================================================================

# The top is placed against this abstract until the routed slice has its
# own views. The floorplan database goes with it, because the bump scripts
# read the SRAM positions there. Sign-off asks a macro for a typical view
# as well as the slow and fast ones.
SLICE_ABSTRACT_PLACE := $(abspath build/slice_abstract_place)
slice_setting = $$($(SLICE_ORFS) print-$(1) | sed -n 's/^$(1): //p')

ABSTRACT_ENV = ABSTRACT_ODB=$(SLICE_RUN)/3_place.odb \
  ABSTRACT_SDC=$(SLICE_DIR)/fcu_slice.sdc \
  ABSTRACT_DIR=$(SLICE_ABSTRACT_PLACE) \
  FLOW_HOME=$(FLOW_HOME) PLATFORM=asap7

.PHONY: slice-abstract-place
slice-abstract-place:
	@test -f $(SLICE_RUN)/3_place.odb || { echo "fcu_slice: no placed database in $(SLICE_RUN)"; exit 1; }
	@mkdir -p $(SLICE_ABSTRACT_PLACE)
	cp $(SLICE_RUN)/2_floorplan.odb $(SLICE_ABSTRACT_PLACE)/2_floorplan.odb
	$(ABSTRACT_ENV) ABSTRACT_CORNER=slow ABSTRACT_LIBS="$(call slice_setting,SLOW_LIB_FILES)" \
	  ABSTRACT_LEF=$(SLICE_ABSTRACT_PLACE)/fcu_slice.lef \
	  openroad -no_init -no_splash -exit $(SLICE_DIR)/abstract.tcl > $(SLICE_ABSTRACT_PLACE)/slow.log
	$(ABSTRACT_ENV) ABSTRACT_CORNER=fast ABSTRACT_LIBS="$(call slice_setting,FAST_LIB_FILES)" \
	  openroad -no_init -no_splash -exit $(SLICE_DIR)/abstract.tcl > $(SLICE_ABSTRACT_PLACE)/fast.log
	$(ABSTRACT_ENV) ABSTRACT_CORNER=typ \
	  ABSTRACT_LIBS="$(call slice_setting,TC_NLDM_LIB_FILES) $(call slice_setting,ADDITIONAL_LIBS)" \
	  openroad -no_init -no_splash -exit $(SLICE_DIR)/abstract.tcl > $(SLICE_ABSTRACT_PLACE)/typ.log
	@grep -h "FLW\|worst slack" $(SLICE_ABSTRACT_PLACE)/*.log
