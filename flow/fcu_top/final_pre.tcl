# ==========================================================================
# final_pre.tcl : M8 and M9 resistance for the drop analysis
# ==========================================================================

# The platform gives M8 and M9 no resistance, and the stock drop analysis
# stops on the grid's straps there (PSM-0021). They take the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
