// ==========================================================================
// fcu_write_waits.sv : why the plan of each slice waits in the power virus
// ==========================================================================

// Counts are taken while the bench counts accepted writes (test=workload),
// and printed at the end of the run, one line per slice and per bank.

module fcu_write_waits_unit (
  input logic                clk,
  input logic                queued,
  input logic                take,
  input logic                same_word,
  input logic                covered,
  input logic                plan_valid,
  input logic                complete
);

  int cycles;
  int takes;
  int empty;
  int same;
  int range;
  int plan;

  always @(posedge clk) begin
    if (fcu_tb.count_writes) begin
      cycles++;
      if (take) takes++;
      if (!queued) empty++;
      else if (!take && same_word) same++;
      else if (!take && covered) range++;
      else if (!take && plan_valid && !complete) plan++;
    end
  end

  final $display("WAITS %m cycles %0d placed %0d empty %0d same_word %0d older_range %0d plan_not_granted %0d",
                 cycles, takes, empty, same, range, plan);

endmodule

module fcu_write_waits_bank (
  input logic       clk,
  input logic       write_request,
  input logic       write_grant,
  input logic       lookup_request,
  input logic       held,
  input logic [1:0] phase,
  input logic       walk_first
);

  int denied;
  int lookup;
  int writeback;
  int hold;
  int walker;

  always @(posedge clk) begin
    if (fcu_tb.count_writes && write_request && !write_grant) begin
      denied++;
      if (lookup_request) lookup++;
      else if (phase == 2'd2) writeback++;
      else if (held) hold++;
      else if (walk_first) walker++;
    end
  end

  final $display("WAITS %m denied %0d lookup %0d write_back %0d read_in_flight %0d walker_turn %0d",
                 denied, lookup, writeback, hold, walker);

endmodule

bind fcu_l2_write fcu_write_waits_unit u_write_waits (
  .clk        (clk),
  .queued     (queue_valid[1]),
  .take       (take),
  .same_word  (same_word),
  .covered    ((|covering) && !only_active),
  .plan_valid (plan_valid),
  .complete   (complete)
);

bind fcu_bank_arbiter fcu_write_waits_bank u_write_waits (
  .clk            (clk),
  .write_request  (write_request),
  .write_grant    (write_grant),
  .lookup_request (lookup_request),
  .held           (held),
  .phase          (phase),
  .walk_first     (walk_first)
);
