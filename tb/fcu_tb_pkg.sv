// ==========================================================================
// fcu_tb_pkg.sv : constants and helpers of the Ashuelot-FCU testbench
// ==========================================================================

package fcu_tb_pkg;

  // --------------------------------------------------------------------------
  // Unit parameters
  // --------------------------------------------------------------------------
  localparam int SLICES         = 8;
  localparam int SLICE_TILES    = 16384;
  localparam int WINDOW_TILES   = 262144;
  localparam int LOOKUP_LATENCY = 5;
  localparam int SB_DEPTH       = 12;
  localparam int TRACK_DEPTH    = 32;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_WINDOW      = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h010;
  localparam logic [11:0] REG_CLEAR_VALUE = 12'h020;

  localparam int STATUS_IDLE         = 0;
  localparam int STATUS_BIST_BUSY    = 1;
  localparam int STATUS_BIST_DONE    = 2;
  localparam int STATUS_BIST_REFUSED = 3;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Completion status
  // --------------------------------------------------------------------------
  localparam logic [7:0] CPL_DONE     = 8'h00;
  localparam logic [7:0] CPL_NO_VALUE = 8'h01;

  // --------------------------------------------------------------------------
  // Field packing
  // --------------------------------------------------------------------------
  // Local tile number {T[17:8], T[3:0]}: chunk c = word * 4 + bank, then tile.
  function automatic logic [31:0] tile_address(logic [13:0] window, logic unit, int slice, int local_tile);
    logic [13:0] local_bits;
    logic [2:0]  slice_bits;
    local_bits = local_tile[13:0];
    slice_bits = slice[2:0];
    return {window, local_bits[13:4], unit, slice_bits, local_bits[3:0]};
  endfunction

  function automatic int local_tile_of(logic [31:0] address);
    return int'({address[17:8], address[3:0]});
  endfunction

  function automatic logic [95:0] clear_command(logic [7:0] tag, logic [31:0] value, logic [31:0] base, logic [23:0] count);
    return {tag, value, base, count};
  endfunction

  function automatic logic [39:0] l2_write(logic [31:0] address, logic [3:0] state, logic [3:0] mask);
    return {address, state, mask};
  endfunction

  function automatic bit register_mapped(logic [11:0] address);
    return address inside {REG_CTRL, REG_WINDOW, REG_STATUS, REG_BIST_CTRL, REG_BIST_FAIL}
           || (address >= REG_CLEAR_VALUE && address <= 12'h03C && address[1:0] == 2'b00);
  endfunction

endpackage
