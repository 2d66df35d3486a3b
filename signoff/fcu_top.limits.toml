# ==========================================================================
# fcu_top.limits.toml : Ashuelot-FCU top level limits
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 30000                       # top logic alone, slices excluded

# --------------------------------------------------------------------------
# IR drop and layers
# --------------------------------------------------------------------------
# The static IR limit is 3% per rail at 1.25 times the power-virus load.
# Drop is linear in load, so 2.4% applies at the virus load itself, shared
# as 1.6% for the top (bumps to slice pins) and 0.8% for the slice.

[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
mode   = "func"
corner = "SS"

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.886
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# --------------------------------------------------------------------------
# Port budgets, functional mode
# --------------------------------------------------------------------------

[[timing.port]]
name      = ["cmd_*", "cpl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["l2w_*", "lkp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 1.040]
output_ns = [0.0, 1.040]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# --------------------------------------------------------------------------
# Port drivers and loads, every mode
# --------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# --------------------------------------------------------------------------
# Throughput and lookup latency
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_sweep_tiles_per_cycle"
min    = 64

[[goal]]
figure = "bench_lookup_latency"
max    = 7
