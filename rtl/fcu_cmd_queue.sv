// ==========================================================================
// fcu_cmd_queue.sv : slice boundary register and reservation count
// ==========================================================================

module fcu_cmd_queue #(
  parameter int SB_DEPTH = 12
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        early_reset_n,

  input  logic        reserve,
  output logic        room,
  output logic        room_for_two,
  output logic        room_for_three,
  output logic        released,

  input  logic        split_valid,
  input  logic        split_empty,
  input  logic [13:0] split_first,
  input  logic [13:0] split_last,
  input  logic [2:0]  split_index,
  input  logic [4:0]  split_slot,
  input  logic        ret_valid,

  output logic        sub_valid,
  output logic [13:0] sub_first,
  output logic [13:0] sub_last,
  output logic [3:0]  sub_code,
  output logic [4:0]  sub_slot
);

  localparam int COUNT_BITS = $clog2(SB_DEPTH + 1);

  logic                  reset_n;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] kept;
  logic                  load;
  logic                  boundary_clk;
  logic [2:0]            sub_index;

  always_ff @(posedge clk) begin
    reset_n <= early_reset_n;
  end

  // --------------------------------------------------------------------------
  // Reservation count
  // --------------------------------------------------------------------------

  // Every accepted clear reserves one scoreboard entry. An empty subrange
  // gives it back in cycle 3, any other when the slice retires the range.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released <= 1'b0;
    end else begin
      released <= split_valid & split_empty;
    end
  end

  // The count takes a clear from the intake's command register, one cycle
  // after acceptance, so that the port's late acceptance does not travel
  // along the spine. The intake adds the two clears not yet counted.
  assign kept = reserved - COUNT_BITS'(released) - COUNT_BITS'(ret_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else if (reserve) begin
      reserved <= kept + COUNT_BITS'(1);
    end else begin
      reserved <= kept;
    end
  end

  assign room           = (reserved < COUNT_BITS'(SB_DEPTH));
  assign room_for_two   = (reserved < COUNT_BITS'(SB_DEPTH - 1));
  assign room_for_three = (reserved < COUNT_BITS'(SB_DEPTH - 2));

  // --------------------------------------------------------------------------
  // Boundary register, cycle 3
  // --------------------------------------------------------------------------

  // The gate opens for every clear, empty or not, so that its enable comes
  // straight from a register and not through the splitter.
  assign load = split_valid & !split_empty;

  fcu_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (split_valid),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    sub_first <= split_first;
    sub_last  <= split_last;
    sub_index <= split_index;
    sub_slot  <= split_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= load;
    end
  end

  // clear codes are 8 to 15
  assign sub_code = {1'b1, sub_index};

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

  reserve_within_depth: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    reserved <= COUNT_BITS'(SB_DEPTH));

  release_of_reserved: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    (COUNT_BITS'(released) + COUNT_BITS'(ret_valid)) <= reserved);

endmodule
