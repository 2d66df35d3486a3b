// ==========================================================================
// fcu_walker.sv : per-bank sweep of the open ranges
// ==========================================================================

module fcu_walker #(
  parameter  int SB_DEPTH   = 12,
  parameter  int WBUF_DEPTH = 6,
  localparam int INDEX      = $clog2(SB_DEPTH)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // scoreboard entries
  input  logic [SB_DEPTH-1:0]                 entry_valid,
  input  logic [SB_DEPTH-1:0][13:0]           entry_first,
  input  logic [SB_DEPTH-1:0][13:0]           entry_last,
  input  logic [SB_DEPTH-1:0][3:0]            entry_code,
  input  logic [3:0][SB_DEPTH-1:0]            bank_flag,
  output logic [3:0][SB_DEPTH-1:0]            finish,

  // buffered and planned writes
  input  logic [WBUF_DEPTH:0]                 buffer_valid,
  input  logic [WBUF_DEPTH:0][13:0]           buffer_tile,
  input  logic [WBUF_DEPTH:0][SB_DEPTH-1:0]   buffer_age,

  // done bits placed by the write unit
  input  logic [3:0]                          done_set,
  input  logic [3:0][7:0]                     done_word,

  // bank requests
  output logic [3:0]                          walk_active,
  output logic [3:0]                          walk_request,
  output logic [3:0]                          walk_read,
  output logic [3:0][15:0]                    walk_mask,
  input  logic [3:0]                          walk_grant,
  input  logic [3:0]                          walk_writeback,

  // active range of each bank
  output logic [3:0]                          active_valid,
  output logic [3:0][SB_DEPTH-1:0]            active_entry,
  output logic [3:0]                          active_change,
  output logic [3:0][3:0]                     active_code,
  output logic [3:0][7:0]                     pointer,
  output logic [3:0][7:0]                     first_word,
  output logic [3:0][7:0]                     last_word,
  output logic [3:0][3:0]                     low_tile,
  output logic [3:0][3:0]                     high_tile,
  output logic [3:0][255:0]                   done
);

  function automatic logic [15:0] tiles_from(input logic [3:0] tile);
    for (int t = 0; t < 16; t++) begin
      tiles_from[t] = (4'(t) >= tile);
    end
  endfunction

  function automatic logic [15:0] tiles_to(input logic [3:0] tile);
    for (int t = 0; t < 16; t++) begin
      tiles_to[t] = (4'(t) <= tile);
    end
  endfunction

  // bit e set when any bit below e is set, as flat OR trees
  function automatic logic [SB_DEPTH-1:0] above(input logic [SB_DEPTH-1:0] bits);
    for (int e = 0; e < SB_DEPTH; e++) begin
      above[e] = 1'b0;
      for (int j = 0; j < e; j++) begin
        above[e] = above[e] | bits[j];
      end
    end
  endfunction

  // oldest set bit in ring order behind the one-hot start
  function automatic logic [SB_DEPTH-1:0] oldest_after(input logic [SB_DEPTH-1:0] bits, input logic [SB_DEPTH-1:0] start);
    logic [SB_DEPTH-1:0] later;
    later        = bits & above(start);
    oldest_after = (|later) ? (later & ~above(later)) : (bits & ~above(bits));
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                active_q;
    logic [SB_DEPTH-1:0] entry_q;
    logic [7:0]          pointer_q;
    logic [7:0]          first_q;
    logic [7:0]          last_q;
    logic [3:0]          low_q;
    logic [3:0]          high_q;
    logic [3:0]          code_q;
    logic [255:0]        done_q;

    // ------------------------------------------------------------------------
    // Word under the pointer
    // ------------------------------------------------------------------------

    // The done bit, the last-word flag and the whole-word flag of the word
    // under the pointer are kept in registers, because the request feeds the
    // bank arbiter and its path into the SRAM pins is tight.
    logic                done_here;
    logic                at_last;
    logic                whole;
    logic                at_first;
    logic [15:0]         mask;
    logic [WBUF_DEPTH:0] older_write;
    logic                blocked;
    logic                advance;
    logic                finish_here;

    assign at_first = (pointer_q == first_q);
    assign mask     = (at_first ? tiles_from(low_q) : 16'hffff) & (at_last ? tiles_to(high_q) : 16'hffff);

    // older write to this word still buffered

    for (genvar k = 0; k <= WBUF_DEPTH; k++) begin : g_older
      logic [9:0]          chunk;
      logic [SB_DEPTH-1:0] age;

      assign chunk          = buffer_tile[k][13:4];
      assign age            = buffer_age[k];
      assign older_write[k] = buffer_valid[k] && (chunk == {pointer_q, 2'(b)}) && ((age & entry_q) == '0);
    end

    assign blocked = |older_write;

    assign walk_active[b]  = active_q && !done_here;
    assign walk_request[b] = active_q && !done_here && !blocked;
    assign walk_read[b]    = !whole;
    assign walk_mask[b]    = mask;

    assign advance     = active_q && (done_here || (walk_grant[b] && whole) || walk_writeback[b]);
    assign finish_here = advance && at_last;

    // ------------------------------------------------------------------------
    // Next range of this bank
    // ------------------------------------------------------------------------

    // The next range is searched one cycle ahead, behind the range that will
    // be active in the next cycle, so that a bank goes from the last word of
    // one range to the first word of the next without a gap.
    logic [SB_DEPTH-1:0] open_ranges;
    logic [SB_DEPTH-1:0] after_active;
    logic [SB_DEPTH-1:0] after_next;
    logic [SB_DEPTH-1:0] next_q;
    logic                next_valid;
    logic                load;
    logic [INDEX-1:0]    pick_index;
    logic [13:0]         pick_first;
    logic [13:0]         pick_last;
    logic [3:0]          pick_code;
    logic [7:0]          next_first;
    logic [7:0]          next_last;
    logic [3:0]          next_low;
    logic [3:0]          next_high;

    assign open_ranges  = entry_valid & ~bank_flag[b] & ~(active_q ? entry_q : '0);
    assign after_active = oldest_after(open_ranges, entry_q);
    assign after_next   = oldest_after(open_ranges & ~next_q, next_q);
    assign load         = next_valid && (!active_q || finish_here);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_valid <= 1'b0;
      end else begin
        next_valid <= load ? (|after_next) : (|after_active);
      end
    end

    always_ff @(posedge clk) begin
      next_q <= load ? after_next : after_active;
    end

    always_comb begin
      pick_index = '0;
      for (int e = 0; e < SB_DEPTH; e++) begin
        if (next_q[e]) begin
          pick_index = INDEX'(e);
        end
      end
    end

    assign pick_first = entry_first[pick_index];
    assign pick_last  = entry_last[pick_index];
    assign pick_code  = entry_code[pick_index];

    assign next_first = pick_first[13:6] + 8'(int'(pick_first[5:4]) > b);
    assign next_last  = pick_last[13:6] - 8'(int'(pick_last[5:4]) < b);
    assign next_low   = (pick_first[5:4] == 2'(b)) ? pick_first[3:0] : 4'h0;
    assign next_high  = (pick_last[5:4] == 2'(b)) ? pick_last[3:0] : 4'hf;

    // ------------------------------------------------------------------------
    // Walker state
    // ------------------------------------------------------------------------

    logic       walk_clk;
    logic [7:0] pointer_step;
    logic       load_last;
    logic       step_last;

    fcu_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (load || advance || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    // The entry register keeps the last range after it finishes, because the
    // search for the next range starts behind it.
    always_ff @(posedge walk_clk) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        entry_q  <= SB_DEPTH'(1) << (SB_DEPTH - 1);
      end else if (load) begin
        active_q <= 1'b1;
        entry_q  <= next_q;
      end else if (finish_here) begin
        active_q <= 1'b0;
      end
    end

    assign pointer_step = pointer_q + 1'b1;
    assign load_last    = (next_first == next_last);
    assign step_last    = (pointer_step == last_q);

    always_ff @(posedge walk_clk) begin
      if (load) begin
        pointer_q <= next_first;
        first_q   <= next_first;
        last_q    <= next_last;
        low_q     <= next_low;
        high_q    <= next_high;
        code_q    <= pick_code;
        at_last   <= load_last;
        whole     <= (next_low == 4'h0) && !(load_last && (next_high != 4'hf));
      end else if (advance) begin
        pointer_q <= pointer_step;
        at_last   <= step_last;
        whole     <= !(step_last && (high_q != 4'hf));
      end
    end

    // ------------------------------------------------------------------------
    // Done bits
    // ------------------------------------------------------------------------

    logic        set_here;
    logic [15:0] set_bits;

    assign set_here = done_set[b];
    assign set_bits = 16'd1 << done_word[b][3:0];

    for (genvar g = 0; g < 16; g++) begin : g_group
      logic        group_set;
      logic        group_clk;
      logic [15:0] group_q;

      assign group_set = set_here && (done_word[b][7:4] == 4'(g));

      fcu_clock_gate u_done_gate (
        .clk         (clk),
        .enable      (load || group_set),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      // A set in the cycle that loads a new range is dropped.
      always_ff @(posedge group_clk) begin
        group_q <= load ? '0 : (group_q | set_bits);
      end

      assign done_q[g*16 +: 16] = group_q;
    end

    // done bit under the pointer, with the set of this cycle
    always_ff @(posedge clk) begin
      if (load) begin
        done_here <= 1'b0;
      end else if (advance) begin
        done_here <= done_q[pointer_step] || (set_here && (done_word[b] == pointer_step));
      end else begin
        done_here <= done_here || (set_here && (done_word[b] == pointer_q));
      end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign finish[b]        = finish_here ? entry_q : '0;
    assign active_valid[b]  = active_q;
    assign active_entry[b]  = entry_q;
    assign active_change[b] = load || finish_here;
    assign active_code[b]   = code_q;
    assign pointer[b]       = pointer_q;
    assign first_word[b]    = first_q;
    assign last_word[b]     = last_q;
    assign low_tile[b]      = low_q;
    assign high_tile[b]     = high_q;
    assign done[b]          = done_q;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The checks start once the reset has been seen for eight cycles in a row.
    // In a simulation that powers up at random values, the reset copies can
    // read asserted for a few cycles before the reset arrives, and the state
    // behind them is not valid until it has acted.
    logic [3:0] reset_seen = '0;
    logic       checks_armed;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        reset_seen <= checks_armed ? reset_seen : '0;
      end else if (!checks_armed) begin
        reset_seen <= reset_seen + 4'd1;
      end
    end

    assign checks_armed = reset_seen[3];

    active_one_valid_entry: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !active_q || (((entry_q & (entry_q - 1'b1)) == '0) && ((entry_q & entry_valid) != '0)));

    grant_only_on_request: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !walk_grant[b] || (walk_request[b] && !blocked));

    done_set_on_clear_bit: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(active_q && set_here) || !done_q[done_word[b]]);

    done_here_matches: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !active_q || (done_here == done_q[pointer_q]));
  end

endmodule
