// ==========================================================================
// fcu_reset_sync.sv : synchronous reset register with copies
// ==========================================================================

module fcu_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [COPIES-1:0] reset_n
);

  logic stage_n;

  // two stages, then one register per copy
  always_ff @(posedge clk) begin
    stage_n <= reset_in_n;
  end

  always_ff @(posedge clk) begin
    reset_n <= {COPIES{stage_n}};
  end

endmodule
