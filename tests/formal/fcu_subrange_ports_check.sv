// ==========================================================================
// fcu_subrange_ports_check.sv : subrange port rule at the top's slices
// ==========================================================================

module fcu_subrange_ports_check #(
  parameter  int SB_DEPTH    = 12,
  parameter  int QUEUE_DEPTH = 12,
  localparam int INDEX       = $clog2(SB_DEPTH),
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                       clk,

  // resets
  input  logic [18:0]                core_reset_n,
  input  logic [7:0]                 slice_rst_n,
  input  logic                       intake_rst_n,
  input  logic [7:0]                 queue_rst_n,

  // intake
  input  logic                       cmd_ready,
  input  logic                       command_valid,
  input  logic                       result_valid,

  // queues
  input  logic [7:0][COUNT_BITS-1:0] reserved,
  input  logic [7:0]                 released,

  // slice ports
  input  logic [7:0]                 sub_valid,
  input  logic [7:0]                 ret_valid
);

  // --------------------------------------------------------------------------
  // Start of the checks
  // --------------------------------------------------------------------------

  // Each slice registers its core_rst_n once before its scoreboard, and the
  // register is rebuilt here because the slices are black boxes. It equals
  // the slice's own copies from the first clock edge on.
  logic [7:0] scoreboard_rst_n;

  always_ff @(posedge clk) begin
    scoreboard_rst_n <= slice_rst_n;
  end

  // The checks start after a cycle, not the first, in which the intake, every
  // queue and every slice were in reset together. The power-up values of the
  // reset registers in the first cycle belong to no reset.
  logic started = 1'b0;
  logic armed   = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && !intake_rst_n && (queue_rst_n == '0) && (scoreboard_rst_n == '0)) begin
      armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Reset copies
  // --------------------------------------------------------------------------

  copies_equal: assert property (@(posedge clk)
    !started || (core_reset_n == {19{core_reset_n[0]}}));

  unit_resets_equal: assert property (@(posedge clk) disable iff (!armed)
    (queue_rst_n == {8{intake_rst_n}}) && (scoreboard_rst_n == {8{intake_rst_n}}));

  ready_outside_reset: assert property (@(posedge clk)
    !started || !cmd_ready || intake_rst_n);

  // --------------------------------------------------------------------------
  // Subrange port rule, one copy per slice
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 8; s++) begin : g_slice
    // count, reset and bound of the slice proof's assumption
    logic [INDEX:0] outstanding;

    always_ff @(posedge clk) begin
      if (!scoreboard_rst_n[s]) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + sub_valid[s] - ret_valid[s];
      end
    end

    subrange_within_depth: assert property (@(posedge clk) disable iff (!armed || !scoreboard_rst_n[s])
      (outstanding + sub_valid[s]) <= (SB_DEPTH + ret_valid[s]));

    // The slice's proof shows outstanding_counted, so it raises ret_valid
    // only while it holds a subrange that it was sent.
    retire_held: assume property (@(posedge clk) disable iff (!armed)
      !ret_valid[s] || (outstanding != '0));

    // invariants for induction
    reserve_counted: assert property (@(posedge clk) disable iff (!armed)
      int'(reserved[s]) == (int'(outstanding) + int'(result_valid) + int'(sub_valid[s]) + int'(released[s])));

    reserve_within_depth: assert property (@(posedge clk) disable iff (!armed)
      (int'(reserved[s]) + int'(command_valid)) <= QUEUE_DEPTH);

    ready_with_room: assert property (@(posedge clk) disable iff (!armed)
      !cmd_ready || ((int'(reserved[s]) + int'(command_valid)) < QUEUE_DEPTH));
  end

endmodule
