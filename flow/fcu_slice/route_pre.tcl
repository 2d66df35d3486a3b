# ==========================================================================
# route_pre.tcl : global routing capacity by layer
# ==========================================================================

# With the stock 25% on every layer, global routing left M2 at 46% and M5
# and M6 near 12%, and detailed routing of run S3 met 11,269 violations in
# its first pass and took two hours. M2 and M3 carry the pin access of
# ASAP7 cells, so they are derated further and the long wires are pushed
# up to M4 to M6.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
