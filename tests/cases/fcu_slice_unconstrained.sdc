# ==========================================================================
# fcu_slice_unconstrained.sdc : slice SDC without output delays
# ==========================================================================

create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

set inputs [get_ports {core_rst_n slice_id[*] cfg_window[*] cfg_unit
                       sub_valid sub_first[*] sub_last[*] sub_code[*]
                       sub_slot[*] bist_start scan_en scan_in[*]
                       l2w_valid l2w_data[*] lkp_valid lkp_addr[*]}]
set_input_delay -clock core_clk -max 470 $inputs
set_input_delay -clock core_clk -min 0   $inputs
