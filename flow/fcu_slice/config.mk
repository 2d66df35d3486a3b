# ==========================================================================
# config.mk : ORFS settings for the fcu_slice partition
# ==========================================================================

SLICE_DIR   := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)
COMMON_DIR  := $(PROJECT_DIR)/flow/common

export DESIGN_NAME     = fcu_slice
export DESIGN_NICKNAME = fcu_slice
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------
# The slice's RTL files are those that its design description lists.
SLICE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' \
               < $(PROJECT_DIR)/designs/fcu_slice.json)
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(SLICE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(SLICE_DIR)/fcu_slice.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# LVT comes first because the first flavour gives the flops, ties and
# clock buffers. DFFHQx4 has no scan twin, so flow.mk adds it to
# DONT_USE_CELLS on the command line, where the platform cannot reset it.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =

# --------------------------------------------------------------------------
# Timing corners
# --------------------------------------------------------------------------
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN  = 10

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Trial outline for 54% starting utilization, from the synthesis of
# 24,877 cells with every flop counted as its scan twin (um2):
#   standard cells          2906.7   incl. 2763 DFFHQNx1
#   scan swap                201.4   2763 x (0.3645 - 0.2916)
#   taps and end caps         54     measured at the floorplan
#   SRAMs                   2809.0   4 x 16.72 x 42.0
#   total                   5971     / 0.54 = 11058 um2 of core
# Core 125.28 x 89.10 um (2320 sites, 330 rows) = 11162 um2, 1.4:1 with the
# 1.08 um margin. The die is 295 x 0.432 um wide, a common multiple of the
# site and the M5 pitch, and 169 x 0.54 um high, a whole number of row
# pairs, so that a mirrored copy keeps its rails.
export DIE_AREA  = 0 0 127.44 91.26
export CORE_AREA = 1.08 1.08 126.36 90.18

export POST_FLOORPLAN_TCL  = $(SLICE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL        = $(SLICE_DIR)/pdn_sram.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.55
export PRE_IO_PLACEMENT_TCL          = $(SLICE_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_DIR)/supply_connect.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
export SCAN_CHAINS      = 2
export SCAN_RESET_PORTS = core_rst_n
