# ==========================================================================
# config_backend.mk : ORFS settings for slice clock tree to views
# ==========================================================================

# The stages up to placement read config.mk alone. This file adds the
# settings of the later stages, so that editing them does not restart the
# floorplan.
include $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))/config.mk

# ORFS unsets SDC_FILE before the hooks run.
export SLICE_SDC = $(SLICE_DIR)/fcu_slice.sdc

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Timing is repaired in POST_CTS_TCL, after the SDC is read again against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_DIR)/cts_post.tcl

# The stock choice was BUFx24 for every level. A BUFx12 tree, with wires
# estimated on M5, keeps the insertion near 300 ps at less current in the
# SRAM cluster, where the leaf buffers stay.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Extraction after detailed routing took 23 ps of setup slack from the
# global-route estimate in run S3, and one net left repair with its slew
# 9% over the limit. Both repairs before routing keep that much in hand.
export SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# Hold is repaired with margin at the fast corner because flat timing of
# the top reads hold inside a slice 4 to 6 ps worse than the slice alone.
export HOLD_SLACK_MARGIN = 15

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/route_figures.tcl

# --------------------------------------------------------------------------
# Final report
# --------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(SLICE_DIR)/final_figures.tcl

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
# views.tcl runs once for each corner, with CORNERS set to that one.
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SLICE_VIEWS_SDC = $(SLICE_DIR)/fcu_slice_views.sdc

# Every input pin of the views carries this slew limit, in ps, which the
# top's repair and sign-off hold the pins to. The slow view's arcs are
# written at this input slew, the typical and fast views' at none
# (views.tcl).
export SLICE_PIN_SLEW = 60
