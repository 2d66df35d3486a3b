# ==========================================================================
# supply_connect.tcl : tie new cells to the supply nets
# ==========================================================================

# Buffers from repair_design come without supply connections. The rules
# stored by the power grid step are applied again.
global_connect
