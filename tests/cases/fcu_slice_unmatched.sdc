# ==========================================================================
# fcu_slice_unmatched.sdc : slice SDC with a query that matches nothing
# ==========================================================================

source flow/fcu_slice/fcu_slice.sdc

# lkp_adr is a misspelling of lkp_addr, so this names no port
set_input_delay -clock core_clk -max 410 [get_ports lkp_adr*]
