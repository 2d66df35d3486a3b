# ==========================================================================
# fcu_slice.limits.toml : Ashuelot-FCU slice limits
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 48000

# --------------------------------------------------------------------------
# IR drop, power and layers
# --------------------------------------------------------------------------
# The slice's share of the 2.4% allowed at the virus load is 0.8%, from its
# M6 supply pins to its cells. Each SRAM counts as 3.5 mW, an estimate.

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

[power]
mode                    = "func"
corner                  = "SS"
macro_mw.fakeram_256x64 = 3.5

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]
