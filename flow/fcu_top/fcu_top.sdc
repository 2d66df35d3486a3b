# ==========================================================================
# fcu_top.sdc : functional mode constraints of the top
# ==========================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk -period 943 [get_ports core_clk]

# cfg_clk is declared on the output of the divider's clock gate, which
# passes every second high phase of core_clk. Edges 1, 2 and 5 of core_clk
# give a 471.5 ps pulse every 1,886 ps.
set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cfg_gate*]
create_generated_clock -name cfg_clk \
  -source [get_ports core_clk] \
  -edges {1 2 5} \
  [get_pins -of_objects $cfg_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan shift is off in this mode.
  set_case_analysis 0 [get_ports scan_en]

  # With scan_en low, a scan flop takes D and never SI, so scan_in reaches
  # no flop in this mode. Its setup is timed in shift mode, against the
  # 10 ns scan clock; the hold check stays. The bench asserts that scan_en
  # stays low in every functional run (scan_held_low).
  set_false_path -setup -from [get_ports scan_in*]
} else {
  # The flow leaves scan_en free, so that the shift paths between scan
  # flops also get hold repair. scan_en switches only at the 10 ns scan
  # clock, so it must reach every scan flop and slice within half of that
  # period, and not within one core_clk cycle. Sign-off and flat timing
  # hold scan_en constant in both modes (0 above, 1 in fcu_top_shift.sdc)
  # and time none of its paths, so this bound, which only the flow and its
  # ECOs read, is the only one it has.
  set_max_delay 5000 -from [get_ports scan_en]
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

# The cells' own 320 ps is set for the whole design. The slices' views
# carry a tighter limit on each input pin but the clock (60 ps), because
# their setup and hold values are single values taken at one input slew;
# the slow view is written at that slew.
set_max_transition 320 [current_design]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Delays count from the mean clock arrival at the top's own registers.
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# Clear command and completion
set command_in  [get_ports {cmd_valid cmd_data* cpl_ready}]
set command_out [get_ports {cmd_ready cpl_valid cpl_data*}]
set_input_delay  {*}$core -max 470 $command_in
set_input_delay  {*}$core -min 0   $command_in
set_output_delay {*}$core -max 470 $command_out
set_output_delay {*}$core -min 0   $command_out

# L2 partial write and lookup, straight to the slices
set slice_in  [get_ports {l2w_valid* l2w_data* lkp_valid* lkp_addr*}]
set slice_out [get_ports {l2w_ready* lkp_state*}]
set_input_delay  {*}$core -max 380 $slice_in
set_input_delay  {*}$core -min 0   $slice_in
set_output_delay {*}$core -max 380 $slice_out
set_output_delay {*}$core -min 0   $slice_out

# AXI4-Lite on cfg_clk
set axi_in  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$cfg -max 1040 $axi_in
set_input_delay  {*}$cfg -min 0    $axi_in
set_output_delay {*}$cfg -max 1040 $axi_out
set_output_delay {*}$cfg -min 0    $axi_out

# Resets and clock phase
set_input_delay  {*}$core -max 470 [get_ports core_rst_n]
set_input_delay  {*}$core -min 0   [get_ports core_rst_n]
set_input_delay  {*}$cfg  -max 470 [get_ports cfg_rst_n]
set_input_delay  {*}$cfg  -min 0   [get_ports cfg_rst_n]
set_output_delay {*}$core -max 470 [get_ports cfg_phase]
set_output_delay {*}$core -min 0   [get_ports cfg_phase]

# The flow alone (not sign-off, which sets SIGNOFF_MODE, nor flat timing)
# gives the inputs into the top's own logic TOP_FLOW_INPUT_MARGIN ps less
# than their budget. Flat timing of the die counts port delays from the
# register nearest the mean arrival of all the die's registers, the
# slices' among them, which came 41.5 ps after the top's own reference at
# SS (run T13). The top's repairs then leave that much room on these
# paths. The budget that sign-off reads is the one above.
if {![info exists ::env(SIGNOFF_MODE)] && [info exists ::env(TOP_FLOW_INPUT_MARGIN)]} {
  set_input_delay {*}$core -max [expr {470 + $::env(TOP_FLOW_INPUT_MARGIN)}] \
    [get_ports {cmd_valid cmd_data* cpl_ready core_rst_n}]
}

# Scan
set scan_in  [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core -max 470 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 470 $scan_out
set_output_delay {*}$core -min 0   $scan_out
