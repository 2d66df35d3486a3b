// ==========================================================================
// fcu_after_next_stuck_low.sv : stuck-low gate that changes the search order
// ==========================================================================

// The OR that adds next_q[1] into above(next_q)[3], held at 0, drops entry 3
// from the search behind entry 1, so entry 4 is taken ahead of it.
bind fcu_slice fcu_after_next_check #(
  .SB_DEPTH    (SB_DEPTH),
  .STUCK_CALL  (0),
  .STUCK_ENTRY (3),
  .STUCK_INPUT (1),
  .STUCK_VALUE (1'b0)
) u_after_next_check (
  .clk              (core_clk),
  .scoreboard_rst_n (reset_n[SCOREBOARD]),
  .walker_rst_n     (reset_n[WALKER]),
  .sub_valid        (sub_valid),
  .ret_valid        (ret_valid),
  .range_valid      (range_valid),
  .entry_valid      (entry_valid),
  .bank_flag        (bank_flag),
  .head             (head),
  .tail             (tail),
  .active           (active_valid),
  .entry            (active_entry),
  .next_valid       ({u_walker.g_bank[3].next_valid, u_walker.g_bank[2].next_valid,
                      u_walker.g_bank[1].next_valid, u_walker.g_bank[0].next_valid}),
  .next             ({u_walker.g_bank[3].next_q, u_walker.g_bank[2].next_q,
                      u_walker.g_bank[1].next_q, u_walker.g_bank[0].next_q}),
  .load             ({u_walker.g_bank[3].load, u_walker.g_bank[2].load,
                      u_walker.g_bank[1].load, u_walker.g_bank[0].load}),
  .open_ranges      ({u_walker.g_bank[3].open_ranges, u_walker.g_bank[2].open_ranges,
                      u_walker.g_bank[1].open_ranges, u_walker.g_bank[0].open_ranges}),
  .after_next       ({u_walker.g_bank[3].after_next, u_walker.g_bank[2].after_next,
                      u_walker.g_bank[1].after_next, u_walker.g_bank[0].after_next})
);
