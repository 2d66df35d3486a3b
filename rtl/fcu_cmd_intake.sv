// ==========================================================================
// fcu_cmd_intake.sv : clear command register, table match, window clip
// ==========================================================================

module fcu_cmd_intake (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             early_reset_n,
  input  logic             cfg_early_reset_n,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [95:0]      cmd_data,

  input  logic [7:0]       queue_room,
  input  logic [7:0]       queue_room_for_two,
  input  logic [7:0]       queue_room_for_three,
  input  logic             tracker_room,
  input  logic             tracker_room_for_two,
  input  logic             bist_block,

  input  logic [13:0]      cfg_window,
  input  logic [7:0][31:0] cfg_clear_value,

  output logic             accept,
  output logic             reserve,
  output logic             alloc_valid,
  output logic [7:0]       alloc_tag,
  output logic             alloc_miss,
  input  logic [4:0]       alloc_slot,

  output logic             result_valid,
  output logic [4:0]       result_slot,
  output logic [2:0]       result_index,
  output logic             result_empty,
  output logic [17:0]      result_first,
  output logic [17:0]      result_last
);

  logic        reset_n;
  logic        room_if_idle;
  logic        room_if_accepted;
  logic        room_next;

  logic        command_clk;
  logic        command_valid;
  logic [95:0] command;

  logic [7:0]  tag;
  logic [31:0] value;
  logic [31:0] base;
  logic [23:0] count;

  logic [7:0]  match;
  logic [2:0]  index;
  logic        miss;
  logic [19:0] low_last;
  logic [14:0] high_sum;
  logic        carry_up;
  logic        carry_down;
  logic [14:0] window_minus;
  logic [14:0] window_plus;
  logic        high_below;
  logic        high_equal;
  logic        high_above;
  logic        high_at_minus;
  logic        high_at_plus;
  logic        base_below;
  logic        base_above;
  logic        last_below;
  logic        last_above;
  logic        range_empty;
  logic [17:0] first;
  logic [17:0] last;

  logic        result_clk;

  always_ff @(posedge clk) begin
    reset_n <= early_reset_n;
  end

  // --------------------------------------------------------------------------
  // Acceptance, cycle 0
  // --------------------------------------------------------------------------

  // cmd_ready is registered, so it is computed for the next cycle with this
  // cycle's acceptance counted. The reservation counts lag acceptance by one
  // cycle, so the clear in the command register is added as well. Returns
  // of reservations and tracker slots are seen one cycle later.
  assign accept = cmd_valid & cmd_ready;

  assign room_if_idle     = command_valid ? (&queue_room_for_two) : (&queue_room);
  assign room_if_accepted = command_valid ? (&queue_room_for_three) : (&queue_room_for_two);

  assign room_next = accept ? (room_if_accepted & tracker_room_for_two) : (room_if_idle & tracker_room);

  always_ff @(posedge clk) begin
    cmd_ready <= early_reset_n & cfg_early_reset_n & !bist_block & room_next;
  end

  // --------------------------------------------------------------------------
  // Command register, cycle 1
  // --------------------------------------------------------------------------

  // The register takes cmd_data in every cycle in which the port is ready,
  // accepted or not: only a cycle after an acceptance (command_valid) reads
  // it. The gate's enable is then a register, and the port's cmd_valid,
  // which arrives half a cycle late, does not reach the gate, whose clock
  // pin is clocked ahead of the registers behind it.
  fcu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cmd_ready),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= accept;
    end
  end

  assign tag   = command[95:88];
  assign value = command[87:56];
  assign base  = command[55:24];
  assign count = command[23:0];

  // table match, lowest index first
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      match[i] = (value == cfg_clear_value[i]);
    end
  end

  always_comb begin
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (match[i]) begin
        index = 3'(i);
      end
    end
  end

  assign miss = !(|match);

  // last tile, base + count - 1 without wrap, split at bit 18
  // The high half is compared with the window beside the low adder, and the
  // low half's carry (-1, 0 or +1) then picks the outcome. This keeps the
  // 33-bit carry chain out of the compare and its wide select.
  assign low_last   = {2'b00, base[17:0]} + {2'b00, count[17:0]} - 20'd1;
  assign high_sum   = {1'b0, base[31:18]} + {9'd0, count[23:18]};
  assign carry_up   = (low_last[19:18] == 2'b01);
  assign carry_down = (low_last[19:18] == 2'b11);

  assign window_minus  = {1'b0, cfg_window} - 15'd1;
  assign window_plus   = {1'b0, cfg_window} + 15'd1;
  assign high_below    = (high_sum < {1'b0, cfg_window});
  assign high_equal    = (high_sum == {1'b0, cfg_window});
  assign high_above    = !high_below & !high_equal;
  assign high_at_minus = (high_sum == window_minus);
  assign high_at_plus  = (high_sum == window_plus);

  always_comb begin
    if (carry_up) begin
      last_below = high_below & !high_at_minus;
      last_above = high_above | high_equal;
    end else if (carry_down) begin
      last_below = high_below | high_equal;
      last_above = high_above & !high_at_plus;
    end else begin
      last_below = high_below;
      last_above = high_above;
    end
  end

  // clip to the window
  assign base_below = (base[31:18] < cfg_window);
  assign base_above = (base[31:18] > cfg_window);

  assign range_empty = (count == 24'd0) | base_above | last_below;

  assign first = base_below ? 18'd0 : base[17:0];
  assign last  = last_above ? 18'h3ffff : low_last[17:0];

  // tracker entry and reservations
  assign reserve     = command_valid;
  assign alloc_valid = command_valid;
  assign alloc_tag   = tag;
  assign alloc_miss  = miss;

  // --------------------------------------------------------------------------
  // Result register, cycle 2
  // --------------------------------------------------------------------------

  fcu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // A table miss is split as empty in every slice.
  always_ff @(posedge result_clk) begin
    result_slot  <= alloc_slot;
    result_index <= index;
    result_empty <= range_empty | miss;
    result_first <= first;
    result_last  <= last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= command_valid;
    end
  end

endmodule
