# ==========================================================================
# config_backend.mk : ORFS settings for top clock tree to GDS
# ==========================================================================

# The stages up to placement read config.mk alone, so that editing the
# settings below does not restart the floorplan.
include $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))/config.mk

# ORFS unsets SDC_FILE before the hooks run.
export TOP_SDC = $(TOP_DIR)/fcu_top.sdc

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Timing is repaired in POST_CTS_TCL, after the SDC is read again against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_DIR)/cts_post.tcl

# Mean latency of the slice's port registers at SS in its final run, which
# its views count into every arc at its pins (make slice-latency, run S10:
# 256.8 ps, 239.1 to 279.5 ps over 150 registers). The views' clock tree
# path (332.5 ps) is that of its latest register. Balanced to 333 ps, the
# top needed more hold buffers after its tree than repair_timing allowed
# (RSZ-0060, run T10).
export SLICE_CLOCK_LATENCY = 257

# Hold is repaired with margin at the fast corner, because flat timing
# reads hold at the slice pins 4 to 6 ps worse than the slice views do.
export HOLD_SLACK_MARGIN = 15

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_figures.tcl

# --------------------------------------------------------------------------
# Final report and GDS
# --------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(TOP_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final_figures.tcl

# The slice GDS holds the SRAM cells as empty references, as the platform
# ships no SRAM layout.
export ADDITIONAL_GDS = $(SLICE_GDS)
