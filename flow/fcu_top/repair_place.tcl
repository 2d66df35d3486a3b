# ==========================================================================
# repair_place.tcl : setup repair of the placed top
# ==========================================================================

# The stock flow repairs setup only after the clock tree. The top's port
# paths cross the die, so they are repaired here already, on placement
# parasitics, and detailed placement then legalizes the new cells.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
