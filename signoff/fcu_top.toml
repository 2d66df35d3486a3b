# ==========================================================================
# fcu_top.toml : sign-off configuration of the top level
# ==========================================================================

include = "signoff/fcu_top.limits.toml"
design  = "designs/fcu_top.json"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"
