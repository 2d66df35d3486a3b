// ==========================================================================
// fcu_scoreboard.sv : ring of open clear ranges
// ==========================================================================

module fcu_scoreboard #(
  parameter  int SB_DEPTH = 12,
  localparam int INDEX    = $clog2(SB_DEPTH)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // subrange port
  input  logic                         sub_valid,
  input  logic [13:0]                  sub_first,
  input  logic [13:0]                  sub_last,
  input  logic [3:0]                   sub_code,
  input  logic [4:0]                   sub_slot,

  // retirement port
  output logic                         ret_valid,
  output logic [4:0]                   ret_slot,

  // banks finished by the walker
  input  logic [3:0][SB_DEPTH-1:0]     finish,

  // entries
  output logic [SB_DEPTH-1:0]          entry_valid,
  output logic [SB_DEPTH-1:0][13:0]    entry_first,
  output logic [SB_DEPTH-1:0][13:0]    entry_last,
  output logic [SB_DEPTH-1:0][3:0]     entry_code,
  output logic [3:0][SB_DEPTH-1:0]     bank_flag,
  output logic [INDEX-1:0]             head,
  output logic [INDEX-1:0]             tail,
  output logic [SB_DEPTH-1:0]          valid_next,
  output logic [SB_DEPTH-1:0]          retire,

  // subrange register
  output logic                         range_valid,
  output logic [13:0]                  range_first,
  output logic [13:0]                  range_last,
  output logic [3:0]                   range_code
);

  logic [4:0]               range_slot;
  logic [SB_DEPTH-1:0][4:0] entry_slot;
  logic [SB_DEPTH-1:0]      allocate;
  logic [3:0]               range_empty;
  logic [SB_DEPTH-1:0]      finished;
  logic                     retire_head;

  // --------------------------------------------------------------------------
  // Subrange register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else begin
      range_valid <= sub_valid;
    end
  end

  always_ff @(posedge clk) begin
    range_first <= sub_first;
    range_last  <= sub_last;
    range_code  <= sub_code;
    range_slot  <= sub_slot;
  end

  // --------------------------------------------------------------------------
  // Banks without a word of the range
  // --------------------------------------------------------------------------

  logic [9:0] chunk_span;
  logic [1:0] first_bank;

  assign chunk_span = range_last[13:4] - range_first[13:4];
  assign first_bank = range_first[5:4];

  // A range of fewer than four chunks misses the banks beyond its last one.
  for (genvar b = 0; b < 4; b++) begin : g_empty
    logic [1:0] offset;

    assign offset         = 2'(b) - first_bank;
    assign range_empty[b] = (chunk_span < 10'd3) && (offset > chunk_span[1:0]);
  end

  // --------------------------------------------------------------------------
  // Allocation and retirement
  // --------------------------------------------------------------------------

  always_comb begin
    allocate = '0;
    retire   = '0;
    allocate[tail] = range_valid;
    retire[head]   = retire_head;
  end

  assign finished    = bank_flag[0] & bank_flag[1] & bank_flag[2] & bank_flag[3];
  assign retire_head = entry_valid[head] && finished[head];
  assign valid_next  = (entry_valid | allocate) & ~retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
    end else begin
      entry_valid <= valid_next;
      if (range_valid) begin
        tail <= (tail == INDEX'(SB_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (retire_head) begin
        head <= (head == INDEX'(SB_DEPTH - 1)) ? '0 : head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_slot  <= '0;
    end else begin
      ret_valid <= retire_head;
      ret_slot  <= retire_head ? entry_slot[head] : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < SB_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [13:0] first_q;
    logic [13:0] last_q;
    logic [3:0]  code_q;
    logic [4:0]  slot_q;

    fcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      first_q <= range_first;
      last_q  <= range_last;
      code_q  <= range_code;
      slot_q  <= range_slot;
    end

    assign entry_first[e] = first_q;
    assign entry_last[e]  = last_q;
    assign entry_code[e]  = code_q;
    assign entry_slot[e]  = slot_q;
  end

  // A bank with no word of the range is finished from the start.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_flag[b] <= ((bank_flag[b] | finish[b]) & ~allocate) | (allocate & {SB_DEPTH{range_empty[b]}});
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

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

  allocate_free_entry: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !range_valid || !entry_valid[tail]);

  subrange_not_empty: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !range_valid || (range_first <= range_last));

  for (genvar b = 0; b < 4; b++) begin : g_finish_check
    finish_one_valid_entry: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      ((finish[b] & (finish[b] - 1'b1)) == '0) && ((finish[b] & ~entry_valid) == '0));
  end

endmodule
