# ==========================================================================
# fcu_top_shift.sdc : scan shift mode constraints of the top
# ==========================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan_en opens every clock gate, so the divider's gate passes every edge
# and cfg_clk runs at the scan clock.
set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cfg_gate*]
create_generated_clock -name cfg_clk \
  -source [get_ports core_clk] \
  -divide_by 1 \
  [get_pins -of_objects $cfg_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan shift: every scan flop takes SI, and every clock gate passes
  # every edge through its test enable.
  set_case_analysis 1 [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
# The top has no typical-only view. The slices come with a view for each
# corner, and their SRAMs carry their 10% inside the slice's own timing.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The slices' input pins are held to the cells' slew limit, as in the
# functional mode.
set_max_transition 320 [current_design]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The tester takes half of the scan period on each side.
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

set core_in  [get_ports {cmd_valid cmd_data* cpl_ready l2w_valid* l2w_data* lkp_valid* lkp_addr* core_rst_n scan_en scan_in*}]
set core_out [get_ports {cmd_ready cpl_valid cpl_data* l2w_ready* lkp_state* cfg_phase scan_out*}]
set cfg_in   [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready cfg_rst_n}]
set cfg_out  [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

set_input_delay  {*}$core -max 5000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0    $core_out
set_input_delay  {*}$cfg  -max 5000 $cfg_in
set_input_delay  {*}$cfg  -min 0    $cfg_in
set_output_delay {*}$cfg  -max 5000 $cfg_out
set_output_delay {*}$cfg  -min 0    $cfg_out
