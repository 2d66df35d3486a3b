// ==========================================================================
// fcu_splitter.sv : per-slice local subranges of a clipped clear
// ==========================================================================

module fcu_splitter (
  input  logic             cfg_unit,
  input  logic [17:0]      first,
  input  logic [17:0]      last,
  input  logic             range_empty,
  output logic [7:0][13:0] sub_first,
  output logic [7:0][13:0] sub_last,
  output logic [7:0]       sub_empty
);

  logic [9:0] first_block;
  logic [3:0] first_key;
  logic [3:0] first_tile;
  logic [9:0] next_block;
  logic [9:0] last_block;
  logic [3:0] last_key;
  logic [3:0] last_tile;
  logic [9:0] previous_block;
  logic       same_block;
  logic       adjacent_block;

  assign first_block = first[17:8];
  assign first_key   = first[7:4];
  assign first_tile  = first[3:0];
  assign last_block  = last[17:8];
  assign last_key    = last[7:4];
  assign last_tile   = last[3:0];

  // shared by every slice
  assign next_block     = first_block + 10'd1;
  assign previous_block = last_block - 10'd1;

  // A clipped range that is not empty has first <= last, so a slice misses
  // it only when the range lies within one or two blocks of 256 tiles. The
  // emptiness is found from the keys alone, without comparing local tiles.
  assign same_block     = (last_block == first_block);
  assign adjacent_block = (last_block == next_block);

  always_comb begin
    logic [3:0] slice_key;
    logic       after_first;
    logic       before_last;

    for (int s = 0; s < 8; s++) begin
      slice_key   = {cfg_unit, 3'(s)};
      after_first = (slice_key >= first_key);
      before_last = (slice_key <= last_key);

      // first local tile
      if (first_key == slice_key) begin
        sub_first[s] = {first_block, first_tile};
      end else if (first_key < slice_key) begin
        sub_first[s] = {first_block, 4'h0};
      end else begin
        sub_first[s] = {next_block, 4'h0};
      end

      // last local tile
      if (last_key == slice_key) begin
        sub_last[s] = {last_block, last_tile};
      end else if (last_key > slice_key) begin
        sub_last[s] = {last_block, 4'hf};
      end else begin
        sub_last[s] = {previous_block, 4'hf};
      end

      sub_empty[s] = range_empty | (same_block & !(after_first & before_last)) | (adjacent_block & !(after_first | before_last));
    end
  end

endmodule
