# ==========================================================================
# fcu_top.toml : sign-off configuration of the top level
# ==========================================================================

include = ["signoff/fcu_top.limits.toml", "flow/fcu_top/bumps.toml"]
design  = "designs/fcu_top.json"

# --------------------------------------------------------------------------
# Layout: the routed top and the slice views it was built against
# --------------------------------------------------------------------------
# The supplies are fed at the bump points of the bump list (bumps.toml).

[vars]
top_run      = "build/orfs/results/asap7/fcu_top/vt2"
slice_views  = "build/slice_views"
slice_report = "build/signoff/fcu_slice/report.json"

[files]
synth = "$top_run/1_2_yosys.v"
odb   = "$top_run/6_final.odb"
gds   = "$top_run/6_final.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Power counts each bank at the specification's 3.5 mW, so sign-off reads
# a copy of the view without power tables (make sram-views).

[[macro]]
name = "fakeram_256x64"
lib  = "build/views/fakeram_256x64_nopower.lib"

# --------------------------------------------------------------------------
# Port budgets in scan shift
# --------------------------------------------------------------------------
# In shift only the scan ports and resets carry data, at the 10 ns scan
# clock, and every port is given half of that period.

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# --------------------------------------------------------------------------
# Power: the power-virus window of the workload run
# --------------------------------------------------------------------------
# Every slice sweeps a full-window clear while writes and lookups run at
# full rate between the two figures that the workload run prints. Averaged
# over the whole run, power would include the idle start and the drain.

[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/fcu_top/fcu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/fcu_top/fcu_top_shift.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# --------------------------------------------------------------------------
# Hardened slice
# --------------------------------------------------------------------------
# Views of the routed slice (make slice-publish). Its own sign-off report
# stands for its layout and netlist.

[[macro]]
name   = "fcu_slice"
lef    = "$slice_views/fcu_slice.lef"
lib    = { slow = "$slice_views/fcu_slice_slow.lib", fast = "$slice_views/fcu_slice_fast.lib", typical = "$slice_views/fcu_slice_typ.lib" }
gds    = "$slice_views/6_final.gds"
report = "$slice_report"

# --------------------------------------------------------------------------
# Ports wired straight to the slices
# --------------------------------------------------------------------------
# Each slice's L2 write and lookup pins face the die edge 2.16 um from
# their ports, with no row between. The slice's own port buffers drive and
# read them, and the slice's budgets of 410 ps hold the top's 380 ps and
# 30 ps of wire.

[[timing.analog_port]]
name   = ["l2w_*", "lkp_*"]
reason = "wired straight to the slice pins 2.16 um away; the slice's own port buffers drive and read them, within its 410 ps budgets"

# --------------------------------------------------------------------------
# Constant outputs and functional-mode scan inputs
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cpl_data[1]", "cpl_data[2]", "cpl_data[3]", "cpl_data[4]", "cpl_data[5]", "cpl_data[6]", "cpl_data[7]"]
reason = "completion status codes are 0x00 and 0x01 only (interface description, 1.2 Completion), so status bits 7 to 1 are 0"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only (interface description, 3 Registers), so bit 0 of each is 0"

# In the functional mode scan_en is held low, so every scan flop of the
# slices takes D and scan_in carries no data; its setup has a false path
# there (fcu_top.sdc) and the bench asserts scan_en low (scan_held_low).
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
modes  = ["func"]
reason = "scan_in carries no data in the functional mode: scan_en is held low, so the slices' scan flops take D; the bench asserts it (scan_held_low)"
