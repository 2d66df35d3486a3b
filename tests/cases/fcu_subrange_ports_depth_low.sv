// ==========================================================================
// fcu_subrange_ports_depth_low.sv : port rule stated one entry short
// ==========================================================================

// The rule is checked against SB_DEPTH - 1 while the queues keep their own
// depth, so a slice that is sent SB_DEPTH subranges gives a trace.
bind fcu_top fcu_subrange_ports_check #(
  .SB_DEPTH    (g_queue[0].u_queue.SB_DEPTH - 1),
  .QUEUE_DEPTH (g_queue[0].u_queue.SB_DEPTH)
) u_subrange_ports_check (
  .clk           (core_clk),
  .core_reset_n  (core_reset_n),
  .slice_rst_n   (slice_reset_n),
  .intake_rst_n  (u_intake.reset_n),
  .queue_rst_n   ({g_queue[7].u_queue.reset_n, g_queue[6].u_queue.reset_n,
                   g_queue[5].u_queue.reset_n, g_queue[4].u_queue.reset_n,
                   g_queue[3].u_queue.reset_n, g_queue[2].u_queue.reset_n,
                   g_queue[1].u_queue.reset_n, g_queue[0].u_queue.reset_n}),
  .cmd_ready     (cmd_ready),
  .command_valid (u_intake.command_valid),
  .result_valid  (result_valid),
  .reserved      ({g_queue[7].u_queue.reserved, g_queue[6].u_queue.reserved,
                   g_queue[5].u_queue.reserved, g_queue[4].u_queue.reserved,
                   g_queue[3].u_queue.reserved, g_queue[2].u_queue.reserved,
                   g_queue[1].u_queue.reserved, g_queue[0].u_queue.reserved}),
  .released      (released),
  .sub_valid     (sub_valid),
  .ret_valid     (ret_valid)
);
