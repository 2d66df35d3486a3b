// ==========================================================================
// fcu_lookup.sv : fixed-latency tile state lookup
// ==========================================================================

module fcu_lookup #(
  parameter  int SB_DEPTH   = 12,
  parameter  int WBUF_DEPTH = 6,
  localparam int INDEX      = $clog2(SB_DEPTH)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                bist_busy,

  // configuration
  input  logic [13:0]                         cfg_window,
  input  logic                                cfg_unit,
  input  logic [2:0]                          slice_id,

  // lookup port
  input  logic                                lkp_valid,
  input  logic [31:0]                         lkp_addr,
  output logic [3:0]                          lkp_state,
  output logic                                lkp_state_valid,

  // scoreboard entries and subrange register
  input  logic [SB_DEPTH-1:0]                 entry_valid,
  input  logic [SB_DEPTH-1:0][13:0]           entry_first,
  input  logic [SB_DEPTH-1:0][13:0]           entry_last,
  input  logic [SB_DEPTH-1:0][3:0]            entry_code,
  input  logic [3:0][SB_DEPTH-1:0]            bank_flag,
  input  logic [INDEX-1:0]                    head,
  input  logic [INDEX-1:0]                    tail,
  input  logic                                range_valid,
  input  logic [13:0]                         range_first,
  input  logic [13:0]                         range_last,
  input  logic [3:0]                          range_code,

  // active range of each bank
  input  logic [3:0]                          active_valid,
  input  logic [3:0][SB_DEPTH-1:0]            active_entry,
  input  logic [3:0][7:0]                     pointer,
  input  logic [3:0][255:0]                   done,

  // writes after the order point, oldest first, and the last stage before it
  input  logic [WBUF_DEPTH+4:0]               buffer_valid,
  input  logic [WBUF_DEPTH+4:0][13:0]         buffer_tile,
  input  logic [WBUF_DEPTH+4:0][3:0]          buffer_state,
  input  logic [WBUF_DEPTH+4:0][3:0]          buffer_bits,
  input  logic [WBUF_DEPTH+4:0][SB_DEPTH-1:0] buffer_age,
  input  logic                                stage_valid,
  input  logic [13:0]                         stage_tile,
  input  logic [3:0]                          stage_state,
  input  logic [3:0]                          stage_bits,

  // bank access
  output logic [3:0]                          lookup_request,
  output logic [7:0]                          lookup_word,
  input  logic [3:0][63:0]                    bank_data
);

  // --------------------------------------------------------------------------
  // Cycle 1: input register
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic [31:0] input_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lkp_valid && !bist_busy;
    end
  end

  always_ff @(posedge clk) begin
    input_address <= lkp_addr;
  end

  // --------------------------------------------------------------------------
  // Cycle 2: address decode
  // --------------------------------------------------------------------------

  logic        decode_valid;
  logic [31:0] decode_address;
  logic        decode_hit;
  logic        decode_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= input_valid && !bist_busy;
    end
  end

  fcu_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_address <= input_address;
  end

  assign decode_hit = (decode_address[31:18] == cfg_window) && (decode_address[7] == cfg_unit) && (decode_address[6:4] == slice_id);

  // --------------------------------------------------------------------------
  // Cycle 3: bank access and range compare
  // --------------------------------------------------------------------------

  logic        access_valid;
  logic [13:0] access_tile;
  logic        access_clk;
  logic [1:0]  access_bank;
  logic [7:0]  access_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= decode_valid && decode_hit && !bist_busy;
    end
  end

  fcu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_tile <= {decode_address[17:8], decode_address[3:0]};
  end

  assign access_bank = access_tile[5:4];
  assign access_word = access_tile[13:6];

  always_comb begin
    lookup_request = '0;
    lookup_request[access_bank] = access_valid;
  end

  assign lookup_word = access_word;

  // ranges that cover the tile and have not swept its word
  logic                swept_active;
  logic [3:0]          done_word;
  logic [SB_DEPTH-1:0] covers_tile;
  logic [SB_DEPTH-1:0] below_head;
  logic [SB_DEPTH-1:0] swept;
  logic [SB_DEPTH-1:0] unswept;
  logic                range_cover_access;

  for (genvar b = 0; b < 4; b++) begin : g_done
    logic [255:0] bank_done;

    assign bank_done    = done[b];
    assign done_word[b] = bank_done[access_word];
  end

  assign swept_active = (pointer[access_bank] > access_word) || done_word[access_bank];

  for (genvar e = 0; e < SB_DEPTH; e++) begin : g_cover
    logic [13:0] first;
    logic [13:0] last;

    assign first          = entry_first[e];
    assign last           = entry_last[e];
    assign covers_tile[e] = (first <= access_tile) && (access_tile <= last);
    assign below_head[e]  = (e < int'(head));
  end

  assign swept   = bank_flag[access_bank] | ((active_valid[access_bank] && swept_active) ? active_entry[access_bank] : '0);
  assign unswept = entry_valid & ~swept & covers_tile;

  // The subrange register is younger than every entry, and its entry is
  // written at the tail at the end of this cycle.
  assign range_cover_access = range_valid && (range_first <= access_tile) && (access_tile <= range_last);

  // --------------------------------------------------------------------------
  // Cycle 4: select and merge
  // --------------------------------------------------------------------------

  logic                result_valid;
  logic [13:0]         result_tile;
  logic [SB_DEPTH-1:0] result_unswept;
  logic [SB_DEPTH-1:0] result_wrapped;
  logic [SB_DEPTH-1:0] result_new;
  logic                result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= access_valid && !bist_busy;
    end
  end

  fcu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_tile    <= access_tile;
    result_unswept <= unswept;
    result_wrapped <= unswept & below_head;
    result_new     <= range_cover_access ? (SB_DEPTH'(1) << tail) : '0;
  end

  // Entries below the head were allocated after the ring wrapped and are the
  // younger ones.
  logic [SB_DEPTH-1:0] search;
  logic [SB_DEPTH-1:0] youngest;
  logic [SB_DEPTH-1:0] result_entry;
  logic                result_cover;
  logic [3:0]          result_code;

  assign search = (|result_wrapped) ? result_wrapped : result_unswept;

  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      logic later;
      later = 1'b0;
      for (int j = 0; j < SB_DEPTH; j++) begin
        later = later | (search[j] && (j > e));
      end
      youngest[e] = search[e] && !later;
    end
  end

  assign result_entry = (|result_new) ? result_new : youngest;
  assign result_cover = (|result_new) || (|result_unswept);

  always_comb begin
    result_code = '0;
    for (int e = 0; e < SB_DEPTH; e++) begin
      result_code |= entry_code[e] & {4{result_entry[e]}};
    end
  end

  // The clear now in the subrange register was accepted in the lookup's own
  // cycle, after every buffered write, so only the stage write lands over it.
  logic range_cover_result;

  assign range_cover_result = range_valid && (range_first <= result_tile) && (result_tile <= range_last);

  // writes over the base, oldest first
  logic [3:0] write_override;
  logic [3:0] write_value;

  always_comb begin
    write_override = '0;
    write_value    = '0;
    for (int k = 0; k <= WBUF_DEPTH + 4; k++) begin
      if (buffer_valid[k] && (buffer_tile[k] == result_tile) && !range_cover_result
          && (!result_cover || ((buffer_age[k] & result_entry) != '0))) begin
        write_override = write_override | buffer_bits[k];
        write_value    = (write_value & ~buffer_bits[k]) | (buffer_state[k] & buffer_bits[k]);
      end
    end
    if (stage_valid && (stage_tile == result_tile)) begin
      write_override = write_override | stage_bits;
      write_value    = (write_value & ~stage_bits) | (stage_state & stage_bits);
    end
  end

  logic [63:0] word;
  logic [3:0]  tile_state;
  logic [3:0]  base;
  logic [3:0]  state;

  assign word       = bank_data[result_tile[5:4]];
  assign tile_state = word[result_tile[3:0]*4 +: 4];

  always_comb begin
    if (range_cover_result) begin
      base = range_code;
    end else if (result_cover) begin
      base = result_code;
    end else begin
      base = tile_state;
    end
  end

  assign state = (base & ~write_override) | (write_value & write_override);

  // --------------------------------------------------------------------------
  // Cycle 5: output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_state_valid <= 1'b0;
      lkp_state       <= '0;
    end else begin
      lkp_state_valid <= result_valid && !bist_busy;
      lkp_state       <= (result_valid && !bist_busy) ? state : '0;
    end
  end

endmodule
