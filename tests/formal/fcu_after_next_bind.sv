// ==========================================================================
// fcu_after_next_bind.sv : surviving mutant's stuck gate bound into fcu_slice
// ==========================================================================

// The slice's surviving mutant (16 of run S9's draw, 17 of run S10's)
// holds the OR that adds next_q[5] into above(next_q)[10] at 1 in bank 0's
// after_next. The same gate is checked in all four banks. Held at 1, the
// gate sets that bit whatever its input, so at other depths the entry is
// taken as SB_DEPTH - 2, the same place below the last entry, and input 5
// is kept.
bind fcu_slice fcu_after_next_check #(
  .SB_DEPTH    (SB_DEPTH),
  .STUCK_CALL  (0),
  .STUCK_ENTRY (SB_DEPTH - 2),
  .STUCK_INPUT (5),
  .STUCK_VALUE (1'b1)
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
