# ==========================================================================
# eco.mk : post-route repair of the slice as its own flow variant
# ==========================================================================

# The ECO starts from a routed database with its SDC and SPEF beside it,
# and writes the flow variant 'eco' in the same work area. ORFS's final
# report and GDS steps then run on that variant as on the base run.
ECO_SOURCE  ?= $(SLICE_WORK)/results/asap7/fcu_slice/vt/6_final.odb
ECO_CORES   ?= 6
ECO_VARIANT  = eco
ECO_RUN      = $(SLICE_WORK)/results/asap7/fcu_slice/$(ECO_VARIANT)
ECO_REPORTS  = $(SLICE_WORK)/reports/asap7/fcu_slice/$(ECO_VARIANT)

# --------------------------------------------------------------------------
# Repair margins
# --------------------------------------------------------------------------
# Unchanged nets keep their extracted parasitics, so the margins only cover
# the estimate of the nets that the ECO routes again. Hold keeps 8 ps,
# more than the 4 to 6 ps by which flat timing of the top reads hold
# inside a slice worse than the slice alone; flat timing of run S3 read
# hold 11.4 ps worse inside each slice than the slice alone, so hold keeps 12.
# A pin swap changes which net a pin takes without changing the cell, so
# the routing ECO would not see it: pin swaps are off (run S6 made none).
# Routing misses left after the changed nets are routed are cleared by one
# round over the nets within 2 um of each, in a session of its own
# (eco_violations.tcl); the stage fails if any remain.
ECO_EXTRA   ?=
ECO_SETTINGS = FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) \
  SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=12 SLEW_MARGIN=10 CAP_MARGIN=10 \
  SKIP_PIN_SWAP=1 ECO_VIOLATION_RADIUS=2 ECO_VIOLATION_ROUNDS=1 $(ECO_EXTRA)
SLICE_ECO_ORFS = $(SLICE_BACK_ORFS) $(ECO_SETTINGS)

ECO_INPUTS = $(SLICE_DIR)/eco.tcl $(SLICE_DIR)/figures.tcl $(SLICE_DIR)/fcu_slice.sdc \
  flow/common/eco_route.tcl flow/common/eco_violations.tcl flow/eco.mk

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
# The base run is brought up to date first only when the ECO starts from it.
ECO_BASE = $(if $(filter $(SLICE_RUN)/6_final.odb,$(abspath $(ECO_SOURCE))),slice-final) \
  $(if $(filter $(SLICE_WORK)/results/asap7/fcu_slice/vt/6_final.odb,$(abspath $(ECO_SOURCE))),slice-eco-vt)

.PHONY: slice-eco
slice-eco: $(ECO_BASE)
	$(MAKE) --no-print-directory -f $(SLICE_MAKEFILE) $(ECO_RUN)/fcu_slice.lef $(ECO_REPORTS)/eco_figures.txt

# Source database, constraints and parasitics
$(ECO_RUN)/6_0_source.odb: $(ECO_SOURCE)
	mkdir -p $(ECO_RUN)
	cp $(ECO_SOURCE:.odb=.sdc) $(ECO_RUN)/6_0_source.sdc
	cp $(ECO_SOURCE:.odb=.spef) $(ECO_RUN)/6_0_source.spef
	cp $(ECO_SOURCE) $@

# Repair, legalization and routing. The typ corner is loaded for the
# clock pin slew.
$(ECO_RUN)/6_1_fill.odb: $(ECO_RUN)/6_0_source.odb $(ECO_INPUTS)
	$(SLICE_ECO_ORFS) run CORNERS="slow typ fast" \
	  RUN_SCRIPT=$(abspath $(SLICE_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(SLICE_ECO_ORFS) run CORNERS=slow \
	  RUN_SCRIPT=$(abspath flow/common/eco_violations.tcl) RUN_LOG_NAME_STEM=6_0_eco_violations

# Final report with extraction, netlist and GDS
$(ECO_RUN)/6_final.gds: $(ECO_RUN)/6_1_fill.odb
	$(SLICE_ECO_ORFS) do-6_report do-gds
	cp $(ECO_RUN)/6_1_fill.sdc $(ECO_RUN)/6_final.sdc

# Views for the top, as for the base run
$(ECO_RUN)/fcu_slice.lef: $(ECO_RUN)/6_final.gds
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(SLICE_ECO_ORFS) run RUN_SCRIPT=$(abspath $(SLICE_DIR)/views.tcl) \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	openroad -python -no_splash -exit $(SLICE_DIR)/check_abstract.py \
	  --lef $(ECO_RUN)/fcu_slice.lef --odb $(ECO_RUN)/6_final.odb

# Slack and slew before and after, each from the flow's own extraction
$(ECO_REPORTS)/eco_figures.txt: $(ECO_RUN)/6_0_source.odb $(ECO_RUN)/6_final.gds \
                                $(SLICE_DIR)/eco_figures.tcl
	$(SLICE_ECO_ORFS) run CORNERS="slow typ fast" \
	  RUN_SCRIPT=$(abspath $(SLICE_DIR)/eco_figures.tcl) RUN_LOG_NAME_STEM=eco_figures_before \
	  ECO_FIGURES_STEM=6_0_source ECO_FIGURES_TAG=before
	$(SLICE_ECO_ORFS) run CORNERS="slow typ fast" \
	  RUN_SCRIPT=$(abspath $(SLICE_DIR)/eco_figures.tcl) RUN_LOG_NAME_STEM=eco_figures_after \
	  ECO_FIGURES_STEM=6_final ECO_FIGURES_TAG=after
	cat $@

# --------------------------------------------------------------------------
# Second pass: variant 'eco2' from the routed variant 'eco'
# --------------------------------------------------------------------------
# The first pass routes its changed nets and then a round over the nets
# near any routing miss, with no timing repair after it. In run S12 that
# left an L2 lookup input's hold at +4.8 ps at FF, which flat timing of
# the die read at -0.2 ps. The same script and rules therefore run once
# more on the routed and extracted result, as run S10's final slice did
# (commit f37a28c). In such a pass repair_timing crashed (signal 11, run
# S11) while repairing one endpoint inside its setup margin, so the pass
# repairs setup only where it is missed and removes no buffers (eco.tcl).
# It buffers only clock pins over 58 ps at TT, so that it leaves the
# first pass's clock branches as they are unless a pin nears the limit.
ECO2_RUN     = $(SLICE_WORK)/results/asap7/fcu_slice/eco2
ECO2_REPORTS = $(SLICE_WORK)/reports/asap7/fcu_slice/eco2
ECO2_SETTINGS = ECO_VARIANT=eco2 ECO_SOURCE=$(ECO_RUN)/6_final.odb ECO_CORES=6 \
  ECO_EXTRA='SKIP_BUFFER_REMOVAL=1 ECO_SETUP_MISSED_ONLY=1 ECO_CLOCK_SLEW_TARGET=58'

.PHONY: slice-eco2
slice-eco2: slice-eco
	$(MAKE) --no-print-directory -f $(SLICE_MAKEFILE) $(ECO2_SETTINGS) \
	  $(ECO2_RUN)/fcu_slice.lef $(ECO2_REPORTS)/eco_figures.txt

# --------------------------------------------------------------------------
# Threshold-swap ECO: the last few misses, without new routing
# --------------------------------------------------------------------------
# A swap between flavours keeps the footprint, so the routed database only
# needs a new extraction, final report and GDS. Variant 'vt' of fcu_slice.
VT_SOURCE  ?= $(SLICE_RUN)/6_final.odb
VT_VARIANT  = vt
VT_RUN      = $(SLICE_WORK)/results/asap7/fcu_slice/$(VT_VARIANT)
SLICE_VT_ORFS = $(SLICE_BACK_ORFS) FLOW_VARIANT=$(VT_VARIANT)

VT_BASE = $(if $(filter $(SLICE_RUN)/6_final.odb,$(abspath $(VT_SOURCE))),slice-final)

.PHONY: slice-eco-vt
slice-eco-vt: $(VT_BASE)
	$(MAKE) --no-print-directory -f $(SLICE_MAKEFILE) $(VT_RUN)/fcu_slice.lef

$(VT_RUN)/6_0_source.odb: $(VT_SOURCE)
	mkdir -p $(VT_RUN)
	cp $(VT_SOURCE:.odb=.sdc) $(VT_RUN)/6_0_source.sdc
	cp $(VT_SOURCE:.odb=.spef) $(VT_RUN)/6_0_source.spef
	cp $(VT_SOURCE) $@

$(VT_RUN)/6_1_fill.odb: $(VT_RUN)/6_0_source.odb $(SLICE_DIR)/eco_vt.tcl
	$(SLICE_VT_ORFS) run CORNERS="slow fast" \
	  RUN_SCRIPT=$(abspath $(SLICE_DIR)/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_eco_vt

$(VT_RUN)/6_final.gds: $(VT_RUN)/6_1_fill.odb
	$(SLICE_VT_ORFS) do-6_report do-gds
	cp $(VT_RUN)/6_1_fill.sdc $(VT_RUN)/6_final.sdc

$(VT_RUN)/fcu_slice.lef: $(VT_RUN)/6_final.gds
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(SLICE_VT_ORFS) run RUN_SCRIPT=$(abspath $(SLICE_DIR)/views.tcl) \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	openroad -python -no_splash -exit $(SLICE_DIR)/check_abstract.py \
	  --lef $(VT_RUN)/fcu_slice.lef --odb $(VT_RUN)/6_final.odb
