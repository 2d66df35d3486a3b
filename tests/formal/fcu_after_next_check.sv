// ==========================================================================
// fcu_after_next_check.sv : walker next-range search with one stuck gate
// ==========================================================================

module fcu_after_next_check #(
  parameter  int SB_DEPTH    = 12,
  parameter  int STUCK_CALL  = 0,
  parameter  int STUCK_ENTRY = SB_DEPTH - 2,
  parameter  int STUCK_INPUT = 5,
  parameter  bit STUCK_VALUE = 1'b1,
  localparam int INDEX       = $clog2(SB_DEPTH)
) (
  input  logic                     clk,
  input  logic                     scoreboard_rst_n,
  input  logic                     walker_rst_n,

  // slice ports
  input  logic                     sub_valid,
  input  logic                     ret_valid,

  // scoreboard
  input  logic                     range_valid,
  input  logic [SB_DEPTH-1:0]      entry_valid,
  input  logic [3:0][SB_DEPTH-1:0] bank_flag,
  input  logic [INDEX-1:0]         head,
  input  logic [INDEX-1:0]         tail,

  // walker banks
  input  logic [3:0]               active,
  input  logic [3:0][SB_DEPTH-1:0] entry,
  input  logic [3:0]               next_valid,
  input  logic [3:0][SB_DEPTH-1:0] next,
  input  logic [3:0]               load,
  input  logic [3:0][SB_DEPTH-1:0] open_ranges,
  input  logic [3:0][SB_DEPTH-1:0] after_next
);

  // --------------------------------------------------------------------------
  // Search with the stuck gate
  // --------------------------------------------------------------------------

  // STUCK_CALL selects the call of above() inside oldest_after(): 0 for
  // above(start), 1 for above(later), 2 for above(bits). The gate is the OR
  // that adds bits[STUCK_INPUT] into above[STUCK_ENTRY], and its output is
  // held at STUCK_VALUE, so the rest of that OR chain still adds the higher
  // bits.
  function automatic logic [SB_DEPTH-1:0] above(input logic [SB_DEPTH-1:0] bits, input bit stuck);
    for (int e = 0; e < SB_DEPTH; e++) begin
      above[e] = 1'b0;
      for (int j = 0; j < e; j++) begin
        above[e] = above[e] | bits[j];
        if (stuck && (e == STUCK_ENTRY) && (j == STUCK_INPUT)) begin
          above[e] = STUCK_VALUE;
        end
      end
    end
  endfunction

  function automatic logic [SB_DEPTH-1:0] oldest_after_stuck(input logic [SB_DEPTH-1:0] bits, input logic [SB_DEPTH-1:0] start);
    logic [SB_DEPTH-1:0] later;
    later              = bits & above(start, STUCK_CALL == 0);
    oldest_after_stuck = (|later) ? (later & ~above(later, STUCK_CALL == 1)) : (bits & ~above(bits, STUCK_CALL == 2));
  endfunction

  // --------------------------------------------------------------------------
  // Start of the checks
  // --------------------------------------------------------------------------

  // The checks start after a cycle in which both reset copies were low. The
  // state before the first reset is arbitrary.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!scoreboard_rst_n && !walker_rst_n) begin
      armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Subrange port rule
  // --------------------------------------------------------------------------

  // At most SB_DEPTH subranges are sent and not yet reported retired,
  // counting this cycle's sub_valid and ret_valid (specification, section
  // 3.2, and interface description, section 4.2).
  logic [INDEX:0] outstanding;

  always_ff @(posedge clk) begin
    if (!scoreboard_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + sub_valid - ret_valid;
    end
  end

  subrange_within_depth: assume property (@(posedge clk) disable iff (!armed || !scoreboard_rst_n)
    (outstanding + sub_valid) <= (SB_DEPTH + ret_valid));

  // --------------------------------------------------------------------------
  // Age order of the ring
  // --------------------------------------------------------------------------

  function automatic logic [INDEX-1:0] index_of(input logic [SB_DEPTH-1:0] onehot);
    index_of = '0;
    for (int e = 0; e < SB_DEPTH; e++) begin
      if (onehot[e]) begin
        index_of = INDEX'(e);
      end
    end
  endfunction

  function automatic logic one_hot(input logic [SB_DEPTH-1:0] bits);
    one_hot = (bits != '0) && ((bits & (bits - 1'b1)) == '0);
  endfunction

  // place behind the head, 0 for the oldest entry
  function automatic logic [INDEX:0] age(input logic [INDEX-1:0] e, input logic [INDEX-1:0] first);
    age = (e >= first) ? ((INDEX+1)'(e) - (INDEX+1)'(first)) : ((INDEX+1)'(e) + (INDEX+1)'(SB_DEPTH) - (INDEX+1)'(first));
  endfunction

  function automatic logic [SB_DEPTH-1:0] younger(input logic [SB_DEPTH-1:0] onehot, input logic [INDEX-1:0] first);
    for (int e = 0; e < SB_DEPTH; e++) begin
      younger[e] = age(INDEX'(e), first) > age(index_of(onehot), first);
    end
  endfunction

  logic [SB_DEPTH-1:0] in_ring;
  logic [SB_DEPTH-1:0] youngest;
  logic [INDEX:0]      valid_count;

  always_comb begin
    valid_count = '0;
    for (int e = 0; e < SB_DEPTH; e++) begin
      in_ring[e]  = (head == tail) ? entry_valid[head] : (age(INDEX'(e), head) < age(tail, head));
      valid_count = valid_count + entry_valid[e];
    end
  end

  assign youngest = SB_DEPTH'(1) << ((tail == '0) ? INDEX'(SB_DEPTH - 1) : (tail - 1'b1));

  // --------------------------------------------------------------------------
  // Invariants for induction
  // --------------------------------------------------------------------------

  reset_copies_equal: assert property (@(posedge clk) disable iff (!armed)
    scoreboard_rst_n == walker_rst_n);

  ring_contiguous: assert property (@(posedge clk) disable iff (!armed)
    (int'(head) < SB_DEPTH) && (int'(tail) < SB_DEPTH) && (entry_valid == in_ring));

  outstanding_counted: assert property (@(posedge clk) disable iff (!armed)
    (outstanding == (valid_count + range_valid + ret_valid)) && (outstanding <= SB_DEPTH));

  for (genvar b = 0; b < 4; b++) begin : g_order
    entry_one_hot: assert property (@(posedge clk) disable iff (!armed)
      one_hot(entry[b]));

    active_entry_open: assert property (@(posedge clk) disable iff (!armed)
      !active[b] || (((entry[b] & entry_valid) != '0) && ((entry[b] & bank_flag[b]) == '0)));

    next_entry_open: assert property (@(posedge clk) disable iff (!armed)
      !next_valid[b] || (one_hot(next[b]) && ((next[b] & open_ranges[b]) != '0)));

    open_after_active: assert property (@(posedge clk) disable iff (!armed)
      !active[b] || ((open_ranges[b] & ~younger(entry[b], head)) == '0));

    open_after_next: assert property (@(posedge clk) disable iff (!armed)
      !next_valid[b] || ((open_ranges[b] & ~next[b] & ~younger(next[b], head)) == '0));

    // A bank takes an open range within two cycles of its allocation, so
    // without a next range, or while idle with one, only the youngest entry
    // can be open besides it.
    open_only_youngest: assert property (@(posedge clk) disable iff (!armed)
      next_valid[b] || ((open_ranges[b] & ~youngest) == '0));

    idle_open_only_youngest: assert property (@(posedge clk) disable iff (!armed)
      active[b] || !next_valid[b] || ((open_ranges[b] & ~next[b] & ~youngest) == '0));
  end

  // --------------------------------------------------------------------------
  // Reach of the rule
  // --------------------------------------------------------------------------

  // Bank 0 takes the last entry from a full ring with the entry below it at
  // its head, so the port rule leaves full and wrapped rings reachable.
  full_ring_load_last: cover property (@(posedge clk) disable iff (!armed)
    load[0] && next[0][SB_DEPTH-1] && (valid_count == SB_DEPTH) && (head == INDEX'(SB_DEPTH - 2)));

  // --------------------------------------------------------------------------
  // Stuck gate against the RTL
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    after_next_unchanged: assert property (@(posedge clk) disable iff (!armed)
      !load[b] || (oldest_after_stuck(open_ranges[b] & ~next[b], next[b]) == after_next[b]));
  end

endmodule
