# ==========================================================================
# fcu_slice.toml : sign-off configuration of the slice
# ==========================================================================

include = "signoff/fcu_slice.limits.toml"
design  = "designs/fcu_slice.json"

# --------------------------------------------------------------------------
# Layout: synthesis netlist of the flow and the final database after the
# second pass of the routed timing and clock ECO (make slice-eco2), which
# starts from the first (make slice-eco) on the threshold-swap ECO (make
# slice-eco-vt)
# --------------------------------------------------------------------------

[vars]
synth_run = "build/orfs/results/asap7/fcu_slice/base"
final_run = "build/orfs/results/asap7/fcu_slice/eco2"

[files]
synth = "$synth_run/1_2_yosys.v"
odb   = "$final_run/6_final.odb"
gds   = "$final_run/6_final.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Power counts each bank at the specification's 3.5 mW, so sign-off reads
# a copy of the view without power tables (make sram-views).

[[macro]]
name = "fakeram_256x64"
lib  = "build/views/fakeram_256x64_nopower.lib"

# --------------------------------------------------------------------------
# Benches
# --------------------------------------------------------------------------

# The top ANDs the slice's idle with the tracker's own, so a bare slice is run
[[extra_bench]]
top   = "fcu_slice_tb"
files = ["tb/fcu_tb_pkg.sv", "tb/fcu_slice_tb.sv"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The slice's L2 write and lookup pins lie within 30 um of their die-edge
# ports, so they get the top's 380 ps plus 30 ps of top wire. Every other
# port is driven or read by a top register in the spine.

[[timing.port]]
name      = ["l2w_*", "lkp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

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
sdc  = ["flow/fcu_slice/fcu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/fcu_slice/fcu_slice_shift.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
