.. ==========================================================================
.. design_review.rst : review findings against the plan
.. ==========================================================================

=========================
Ashuelot-FCU plan review
=========================

1 Findings
==========

The plan was reviewed against the statement of work before design work, by
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix taken into the specification, and the bench run, model
or flow run that covers it. Bench runs are named by their plusargs.

====  ================================================  ========  ================================================  ==============================
id    failing case                                      severity  fix                                               covered by
====  ================================================  ========  ================================================  ==============================
R1    Writes accepted in the cycles around a clear's    serious   Order by position: subranges reach the            test=order (writes and lookups
      acceptance reach the slice before the clear's               scoreboard at a fixed latency, and writes pass    in cycles 0 to 3 after a
      subrange, land, and are then overwritten by the             the same number of stages to the order point      clear), pipeline model
      walker                                                      (specification 4.3)
R2    A write held behind range R1 is still held by a   serious   Age mask taken at the order point, and a write    test=order (two overlapping
      younger range R2 and lands after it                         is compared only with older ranges (4.3, 4.6)     clears, write between),
                                                                                                                    pipeline model
R3    Read-modify-writes of one word by the walker and  serious   Word hold between read and write-back, and the    test=partial, pipeline model
      a write interleave and undo each other                      walker waits for older writes to the word (4.5,
                                                                  4.6)
R4    A walker that writes four banks in lockstep       serious   One pointer per bank, write unit and walker       test=workload (every virus
      never advances while lookups take one bank                  alternating after lookups (4.5, 4.7)              clear completes), pipeline
                                                                                                                    model
R5    Writes cost a sweeping bank two cycles, so the    serious   Writes to whole words of the active range are     test=workload
      power virus cannot run writes at full rate                  placed in one access with done bits (4.6). Other  (virus_write_accept_rate);
                                                                  writes are read and written back, an open item    open item 6.4
                                                                  with its measured cost (6.4)
R6    With TRACK_DEPTH at 16 a scoreboard of 16 can     minor     TRACK_DEPTH = 32                                  test=full_scoreboard
      never fill
R7    A registered ready accepts in the cycle its       serious   Readies cleared one stage ahead, core-backed      test=reset_core, test=reset_cfg,
      logic enters reset, BIST starts during a core               registers refused during core reset, divider      test=reset_both, four-state
      reset, and a one-domain reset can stop cfg_clk              reset only while both resets are asserted (2.2)   simulation
R8    BIST takes the banks from live traffic            serious   BIST start refused unless idle, ports held while  test=bist
                                                                  it runs (interface 4.4)
R9    Count 0 and ranges past 2^32 had no outcome       minor     Rules in specification 3.3 and interface 1.2      test=window
R10   The IR split and its measurement can miss 3% at   serious   0.8% slice and 1.6% top at the virus load, a      signoff ir at both levels,
      the SRAM cluster                                            flat IR script at 1.25 times load, cluster away   flat IR script
                                                                  from the keep-out (specification 10)
R11   IR analysed at the typical corner                 minor     Power and IR at SS                                signoff power and ir
R12   An outline from the first synthesis misses scan   minor     Trial outline from the scan-swapped netlist,      floorplan check script
      flops, so utilization starts near 58%                       fixed at RTL freeze (8.1)
S1    A write that waits before the scoreboard check    serious   No write waits before the order point:            test=order (stalled write and
      is stamped after a later clear, and its state               ``l2w_ready`` reserves buffer room for every      a later clear), pipeline model
      is applied on top of that clear                             write in the four stages, and the age mask is
                                                                  fixed there (4.3)
S2    A lookup cannot see an accepted clear whose       serious   A clear is accepted only with an entry reserved   test=full_scoreboard,
      subrange waits in the per-slice queue for a                 in every slice, so subranges never wait, and the  test=order
      free scoreboard entry                                       lookup compares in cycles 3 and 4 with the
                                                                  subrange register (3.2, 4.8)
S3    A lookup returns old state while an older write   serious   The lookup merges every buffered older write and  test=order (lookups every cycle
      waits in the buffer behind lookups or a clear               the write in the last stage (4.8)                 to a bank while a write waits),
                                                                                                                    pipeline model
S4    cfg_clk does not toggle while both resets are     serious   Both internal resets held for 12 core cycles      test=reset_both; the
      asserted, so the register block is not reset                after the divider's toggle leaves reset (2.2)     four-state run of D3, in which
      when both are released together                                                                               the register block takes its
                                                                                                                    reset after the release
D1    The plan's four-entry subrange queue and clear    minor     Replaced by the reservation count and the fixed   test=order, message model
      strobe let a clear's subrange arrive at any                 order point (S1, S2)
      time, which the strobe and placeholder had to
      track
D2    A stream of lookups to one bank in every cycle    minor     None: lookups have a fixed latency and take       stated in interface 4.2
      stops that bank's sweep and writes                          priority. The stall ends with the stream
M1    Ranges can finish out of order. A write held in   serious   Only the head entry retires, and a finished       pipeline model, test=order
      bank 0 delays a clear's word there while bank 1             younger entry waits (specification 4.4)           (finish out of order)
      finishes that clear and a younger one with no
      word in bank 0, and retiring any finished entry
      breaks the ring
M2    A write checked in the cycle in which its bank    serious   Such a write is placed as decided but sets no     pipeline model, test=order
      finishes a range lands after the next range has             done bit (specification 4.5)                      (done bit handover)
      become active, and its done bit makes that range
      skip the word
D3    The divider's toggle waited for a cfg_clk reset   serious   The toggle resets from a register of both reset   test=reset_both; four-state
      copy, which has no clock while the toggle is                pins once both were sampled at nine edges, so     run (xcheck) of the top's
      held, so a gate-level power-up never left X                 the register block has its reset before cfg_clk   final netlist with the
                                                                  stops (specification 2.2)                         slice's in make signoff,
                                                                                                                    which fails (open): the
                                                                                                                    divider's enable starts
                                                                                                                    unknown, and the register
                                                                                                                    block sees only unknown
                                                                                                                    cfg_clk edges before the
                                                                                                                    clock stops. CI runs xcheck
                                                                                                                    on the RTL and the placed
                                                                                                                    slice only
====  ================================================  ========  ================================================  ==============================

Rows R1 to R12 come from the review of the plan, rows S1 to S4 from a second
review, rows D1 to D3 from writing and checking this specification, and rows
M1 and M2 from the model checker.
