# ==========================================================================
# fcu_slice_views.sdc : slice constraints for its timing views (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk -period 943 [get_ports core_clk]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
# The top applies uncertainty and the 5% OCV derate to the slice's arcs
# itself, so only the SRAM's own 10% is kept here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
# No driving cell: the timing model would add its delay to every arc from
# core_clk, and the top drives the pin with its own tree.
set_load 4.0 [all_outputs]
