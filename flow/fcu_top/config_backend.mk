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

# The slice pins are clocked ahead of the top registers by the slice
# view's longest clock tree path at SS (336.7 ps for run S12), so that no
# slice register is clocked after the top's. The L2 write and lookup pins
# run straight from die ports, and their nets take no cell (slice_ports.tcl).
# The slice gives its L2 outputs 60 ps of hold beyond its mean clock
# (fcu_slice.sdc), and the hold of its L2 inputs rests on this balance:
# their input registers lie at the late end of the slice's tree, later
# than the port registers' mean (make slice-latency).
export SLICE_CLOCK_LATENCY = 337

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
