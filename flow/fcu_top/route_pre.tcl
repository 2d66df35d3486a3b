# ==========================================================================
# route_pre.tcl : slice ports cleared of repair buffers
# ==========================================================================

source [file join [file dirname [info script]] slice_ports.tcl]
