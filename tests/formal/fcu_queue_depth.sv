// ==========================================================================
// fcu_queue_depth.sv : queue depth of fcu_top for formal runs
// ==========================================================================

// fcu_top fixes SB_DEPTH as a local parameter and passes it only to its
// command queues, so a run at another depth sets the queues from here. The
// slices are black boxes in these runs.
module fcu_queue_depth;

  defparam fcu_top.g_queue[0].u_queue.SB_DEPTH = `FCU_SB_DEPTH;
  defparam fcu_top.g_queue[1].u_queue.SB_DEPTH = `FCU_SB_DEPTH;
  defparam fcu_top.g_queue[2].u_queue.SB_DEPTH = `FCU_SB_DEPTH;
  defparam fcu_top.g_queue[3].u_queue.SB_DEPTH = `FCU_SB_DEPTH;
  defparam fcu_top.g_queue[4].u_queue.SB_DEPTH = `FCU_SB_DEPTH;
  defparam fcu_top.g_queue[5].u_queue.SB_DEPTH = `FCU_SB_DEPTH;
  defparam fcu_top.g_queue[6].u_queue.SB_DEPTH = `FCU_SB_DEPTH;
  defparam fcu_top.g_queue[7].u_queue.SB_DEPTH = `FCU_SB_DEPTH;

endmodule
