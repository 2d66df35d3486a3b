# ==========================================================================
# config.mk : ORFS settings for the fcu_top partition
# ==========================================================================

TOP_DIR     := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
COMMON_DIR  := $(PROJECT_DIR)/flow/common

export DESIGN_NAME     = fcu_top
export DESIGN_NICKNAME = fcu_top
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------
# The top's own modules only. fcu_slice comes from its Liberty view as a
# black box, and slang would ask for the slice's units and SRAM if its RTL
# were read. SLICE_LEF and the SLICE_LIB_* views come from the slice flow.
TOP_MODULES = fcu_top fcu_axil_regs fcu_clock_divider fcu_clock_gate \
              fcu_cmd_intake fcu_cmd_queue fcu_reset_sync fcu_splitter fcu_tracker

export VERILOG_FILES      = $(foreach module,$(TOP_MODULES),$(PROJECT_DIR)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(TOP_DIR)/fcu_top.sdc
export ADDITIONAL_LEFS    = $(SLICE_LEF)
export ADDITIONAL_LIBS    = $(SLICE_LIB_SLOW)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# LVT first, so flops, ties and clock buffers are LVT. DFFHQx4 has no scan
# twin and is kept out on the make command line (top.mk).
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =

# --------------------------------------------------------------------------
# Timing corners
# --------------------------------------------------------------------------
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Two rows of four slices either side of the spine, for a slice outline of
# 127.44 x 91.26 um. macro_place.tcl stops if the slice has another size.
#   width  = 2 x 2.16 margin + 4 x 127.44 slice + 3 x 4.32 channel = 527.04
#   height = 2 x 2.16 margin + 2 x 91.26 slice + 21.6 spine       = 208.44
# The core leaves out the north and south margins, where only the L2 write
# and lookup wires run from the die pins to the slices.
export DIE_AREA  = 0 0 527.04 208.44
export CORE_AREA = 0 2.16 527.04 206.28

export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pins.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export PDN_TCL              = $(TOP_DIR)/pdn.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export PLACE_DENSITY         = 0.40
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan.tcl
export PRE_RESIZE_TCL        = $(TOP_DIR)/port_buffers.tcl
export POST_RESIZE_TCL       = $(TOP_DIR)/repair_place.tcl
# Input ports whose buffer stands at the port (port_buffers.tcl): the
# handshake inputs that feed control logic in the cycle they arrive.
export TOP_PORT_BUFFERS      = cmd_valid cpl_ready
# Room that the flow leaves on the inputs into the top's own logic, in ps
# (fcu_top.sdc): flat timing reads their budget from a later reference.
export TOP_FLOW_INPUT_MARGIN = 45
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# The top's own two chains are scan_in[1:0] to scan_out[1:0].
export SCAN_CHAINS      = 2
export SCAN_RESET_PORTS = core_rst_n cfg_rst_n
