# ==========================================================================
# scan.tcl : top scan chains and supplies after global placement
# ==========================================================================

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Port buffers from global placement come without supply connections.
source [file join [file dirname [info script]] .. common supply_connect.tcl]
