// ==========================================================================
// fcu_sram.sv : metadata bank with the BIST multiplexer
// ==========================================================================

module fcu_sram (
  input  logic        clk,

  // functional access
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // BIST access
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data
);

  // The macro keeps its output between accesses, so read data needs no
  // register here.
  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (bist_select ? bist_address : address),
    .we_in   (bist_select ? bist_write : write),
    .wd_in   (bist_select ? {64{bist_data}} : write_data),
    .clk     (clk),
    .ce_in   (bist_select ? bist_enable : enable)
  );

endmodule
