// ==========================================================================
// fcu_tracker.sv : outstanding clears and in-order completion
// ==========================================================================

module fcu_tracker (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            early_reset_n,

  input  logic            accept,
  output logic            room,
  output logic            room_for_two,
  output logic            idle_next,

  input  logic            alloc_valid,
  input  logic [7:0]      alloc_tag,
  input  logic            alloc_miss,
  output logic [4:0]      alloc_slot,

  input  logic [4:0]      split_slot,
  input  logic [7:0]      released,

  input  logic [7:0]      ret_valid,
  input  logic [7:0][4:0] ret_slot,

  output logic            cpl_valid,
  input  logic            cpl_ready,
  output logic [15:0]     cpl_data
);

  localparam int TRACK_DEPTH = 32;
  localparam int COUNT_BITS  = $clog2(TRACK_DEPTH + 1);

  logic                             reset_n;
  logic [COUNT_BITS-1:0]            outstanding;
  logic                             taken;
  logic                             taken_q;
  logic [COUNT_BITS-1:0]            counted;

  logic [4:0]                       tail;
  logic [4:0]                       head;
  logic [TRACK_DEPTH-1:0]           entry_clk;
  logic [TRACK_DEPTH-1:0][7:0]      entry_tag;
  logic [TRACK_DEPTH-1:0]           entry_miss;
  logic [TRACK_DEPTH-1:0]           entry_valid;
  logic [TRACK_DEPTH-1:0][7:0]      entry_pending;
  logic [TRACK_DEPTH-1:0]           entry_write;
  logic [TRACK_DEPTH-1:0]           entry_pop;
  logic [4:0]                       released_slot;
  logic [TRACK_DEPTH-1:0]           head_select;
  logic [TRACK_DEPTH-1:0]           release_hit;
  logic [7:0][TRACK_DEPTH-1:0]      ret_hit;
  logic [TRACK_DEPTH-1:0]           entry_done;

  logic                             pop;
  logic                             completion_clk;
  logic [7:0]                       cpl_tag;
  logic                             cpl_miss;

  always_ff @(posedge clk) begin
    reset_n <= early_reset_n;
  end

  // --------------------------------------------------------------------------
  // Outstanding count
  // --------------------------------------------------------------------------

  // A command is outstanding from its acceptance until its completion is
  // taken at the port, so the one held in the completion register counts.
  assign taken = cpl_valid & cpl_ready;

  // accept and taken arrive late from the ports. The count register
  // therefore follows their registered copies, alloc_valid (the command
  // register's valid, one cycle after acceptance) and taken_q, and the
  // outstanding count adds the one and takes off the other. The count
  // register then takes no port in the cycle in which it arrives, and
  // outstanding equals acceptances less completions taken before this
  // cycle, as if the register followed accept and taken themselves.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted <= '0;
    end else if (alloc_valid && !taken_q) begin
      counted <= counted + COUNT_BITS'(1);
    end else if (taken_q && !alloc_valid) begin
      counted <= counted - COUNT_BITS'(1);
    end
  end

  assign outstanding = counted + COUNT_BITS'(alloc_valid) - COUNT_BITS'(taken_q);

  assign room         = (outstanding < COUNT_BITS'(TRACK_DEPTH));
  assign room_for_two = (outstanding < COUNT_BITS'(TRACK_DEPTH - 1));
  assign idle_next    = !accept & ((outstanding == '0) | ((outstanding == COUNT_BITS'(1)) & taken));

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Slots are given in acceptance order when the command register holds the
  // clear, one cycle after acceptance.
  assign alloc_slot = tail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= 5'd0;
    end else if (alloc_valid) begin
      tail <= tail + 5'd1;
    end
  end

  // The queues register the empty subranges of cycle 2, so their slot is
  // registered here alongside.
  always_ff @(posedge clk) begin
    released_slot <= split_slot;
  end

  // slot decoders
  assign entry_write = TRACK_DEPTH'(alloc_valid) << tail;
  assign head_select = TRACK_DEPTH'(1) << head;
  assign entry_pop   = head_select & {TRACK_DEPTH{pop}};
  assign release_hit = TRACK_DEPTH'(1) << released_slot;

  for (genvar s = 0; s < 8; s++) begin : g_retire
    assign ret_hit[s] = TRACK_DEPTH'(ret_valid[s]) << ret_slot[s];
  end

  for (genvar e = 0; e < TRACK_DEPTH; e++) begin : g_entry
    logic [7:0] tag;
    logic       miss;
    logic       valid;
    logic [7:0] pending;
    logic [7:0] clear;

    fcu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      tag  <= alloc_tag;
      miss <= alloc_miss;
    end

    // pending bits, cleared by empty subranges and retirements
    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign clear[s] = ret_hit[s][e] | (release_hit[e] & released[s]);
    end

    always_ff @(posedge clk) begin
      if (entry_write[e]) begin
        pending <= 8'hff;
      end else begin
        pending <= pending & ~clear;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else if (entry_write[e]) begin
        valid <= 1'b1;
      end else if (entry_pop[e]) begin
        valid <= 1'b0;
      end
    end

    assign entry_tag[e]     = tag;
    assign entry_miss[e]    = miss;
    assign entry_valid[e]   = valid;
    assign entry_pending[e] = pending;
    assign entry_done[e]    = valid & ~|pending;
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  assign pop = entry_done[head] & (!cpl_valid | cpl_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 5'd0;
    end else if (pop) begin
      head <= head + 5'd1;
    end
  end

  // The gate stays open during reset so that cpl_data clears.
  fcu_clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (pop | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    if (!reset_n) begin
      cpl_tag  <= 8'd0;
      cpl_miss <= 1'b0;
    end else begin
      cpl_tag  <= entry_tag[head];
      cpl_miss <= entry_miss[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid <= 1'b0;
    end else if (pop) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  // status 0x00 done, 0x01 clear value not in the table
  assign cpl_data = {cpl_tag, 7'd0, cpl_miss};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks start once the reset has been seen for eight cycles in a row.
  // In a simulation that powers up at random values, the reset copies can
  // read asserted for a few cycles before the reset arrives, and the state
  // behind them is not valid until it has acted.
  logic [3:0] reset_seen = '0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_seen <= checks_armed ? reset_seen : '0;
    end else if (!checks_armed) begin
      reset_seen <= reset_seen + 4'd1;
    end
  end

  assign checks_armed = reset_seen[3];

  outstanding_within_depth: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    outstanding <= COUNT_BITS'(TRACK_DEPTH));

  alloc_to_free_entry: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    !alloc_valid || !entry_valid[tail]);

  for (genvar s = 0; s < 8; s++) begin : g_check
    retire_of_pending: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      !ret_valid[s] || (entry_valid[ret_slot[s]] && entry_pending[ret_slot[s]][s]));
  end

endmodule
