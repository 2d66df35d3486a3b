# ==========================================================================
# fcu_slice.sdc : slice constraints, functional mode (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan shift is off in this mode. The flow reads this file with scan_en
  # free, so that the paths between scan flops also get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its delays carry 10% each way and
# its setup checks 10% more. An early check derate below 1 would shrink
# its hold checks, so there is none.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Subrange, retirement, configuration, BIST, reset and scan: from and to
# registers of the top in the spine
set spine_inputs [get_ports {core_rst_n slice_id[*] cfg_window[*] cfg_unit
                             sub_valid sub_first[*] sub_last[*] sub_code[*]
                             sub_slot[*] bist_start scan_en scan_in[*]}]
set spine_outputs [get_ports {ret_valid ret_slot[*] idle bist_busy
                              bist_fail[*] scan_out[*]}]
set_input_delay  {*}$outside -max 470 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 470 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# L2 write and lookup: from and to the die edge, 30 um away
set edge_inputs  [get_ports {l2w_valid l2w_data[*] lkp_valid lkp_addr[*]}]
set edge_outputs [get_ports {l2w_ready lkp_state[*] lkp_state_valid}]
set_input_delay  {*}$outside -max 410 $edge_inputs
set_input_delay  {*}$outside -min 0   $edge_inputs
set_output_delay {*}$outside -max 410 $edge_outputs

# The top wires every L2 output pin straight to its die port, with no cell
# on the net, and counts the port's hold from a top register. At FF the
# top's tree reaches that register up to 56 ps after this slice's mean
# register latency (flat timing of slice run S10 in top run T12), because
# the top is balanced at SS. The slice therefore gives its L2 outputs 60 ps
# of hold beyond its own mean clock, which its own hold repair adds.
set_output_delay {*}$outside -min -60 $edge_outputs
