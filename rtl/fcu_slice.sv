// ==========================================================================
// fcu_slice.sv : metadata slice of one memory channel
// ==========================================================================

module fcu_slice #(
  parameter  int SB_DEPTH   = 12,
  parameter  int WBUF_DEPTH = 6,
  localparam int INDEX      = $clog2(SB_DEPTH)
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  slice_id,
  input  logic [13:0] cfg_window,
  input  logic        cfg_unit,

  // subrange and retirement
  input  logic        sub_valid,
  input  logic [13:0] sub_first,
  input  logic [13:0] sub_last,
  input  logic [3:0]  sub_code,
  input  logic [4:0]  sub_slot,
  output logic        ret_valid,
  output logic [4:0]  ret_slot,

  // L2 partial write
  input  logic        l2w_valid,
  output logic        l2w_ready,
  input  logic [39:0] l2w_data,

  // lookup
  input  logic        lkp_valid,
  input  logic [31:0] lkp_addr,
  output logic [3:0]  lkp_state,
  output logic        lkp_state_valid,

  // status and BIST
  output logic        idle,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic [3:0]  bist_fail,

  // scan
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset copies and configuration registers
  // --------------------------------------------------------------------------

  localparam int SCOREBOARD = 0;
  localparam int WALKER     = 1;
  localparam int WRITE      = 2;
  localparam int LOOKUP     = 3;
  localparam int ARBITER    = 4;
  localparam int BIST       = 5;
  localparam int STATUS     = 6;

  logic [6:0]  reset_n;
  logic [2:0]  slice_q;
  logic [13:0] window_q;
  logic        unit_q;

  // The write unit clears l2w_ready from the port copy of the reset, one
  // stage ahead of its own logic.
  always_ff @(posedge core_clk) begin
    reset_n <= {7{core_rst_n}};
  end

  always_ff @(posedge core_clk) begin
    slice_q  <= slice_id;
    window_q <= cfg_window;
    unit_q   <= cfg_unit;
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  logic [SB_DEPTH-1:0]       entry_valid;
  logic [SB_DEPTH-1:0][13:0] entry_first;
  logic [SB_DEPTH-1:0][13:0] entry_last;
  logic [SB_DEPTH-1:0][3:0]  entry_code;
  logic [3:0][SB_DEPTH-1:0]  bank_flag;
  logic [INDEX-1:0]          head;
  logic [INDEX-1:0]          tail;
  logic [SB_DEPTH-1:0]       valid_next;
  logic [SB_DEPTH-1:0]       retire;
  logic                      range_valid;
  logic [13:0]               range_first;
  logic [13:0]               range_last;
  logic [3:0]                range_code;
  logic [3:0][SB_DEPTH-1:0]  finish;

  fcu_scoreboard #(
    .SB_DEPTH (SB_DEPTH)
  ) u_scoreboard (
    .clk         (core_clk),
    .rst_n       (reset_n[SCOREBOARD]),
    .scan_en     (scan_en),
    .sub_valid   (sub_valid),
    .sub_first   (sub_first),
    .sub_last    (sub_last),
    .sub_code    (sub_code),
    .sub_slot    (sub_slot),
    .ret_valid   (ret_valid),
    .ret_slot    (ret_slot),
    .finish      (finish),
    .entry_valid (entry_valid),
    .entry_first (entry_first),
    .entry_last  (entry_last),
    .entry_code  (entry_code),
    .bank_flag   (bank_flag),
    .head        (head),
    .tail        (tail),
    .valid_next  (valid_next),
    .retire      (retire),
    .range_valid (range_valid),
    .range_first (range_first),
    .range_last  (range_last),
    .range_code  (range_code)
  );

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------

  logic [WBUF_DEPTH+4:0]               buffer_valid;
  logic [WBUF_DEPTH+4:0][13:0]         buffer_tile;
  logic [WBUF_DEPTH+4:0][3:0]          buffer_state;
  logic [WBUF_DEPTH+4:0][3:0]          buffer_bits;
  logic [WBUF_DEPTH+4:0][SB_DEPTH-1:0] buffer_age;
  logic [3:0]                          done_set;
  logic [3:0][7:0]                     done_word;
  logic [3:0]                          walk_active;
  logic [3:0]                          walk_request;
  logic [3:0]                          walk_read;
  logic [3:0][15:0]                    walk_mask;
  logic [3:0]                          walk_grant;
  logic [3:0]                          walk_writeback;
  logic [3:0]                          active_valid;
  logic [3:0][SB_DEPTH-1:0]            active_entry;
  logic [3:0]                          active_change;
  logic [3:0][3:0]                     active_code;
  logic [3:0][7:0]                     pointer;
  logic [3:0][7:0]                     first_word;
  logic [3:0][7:0]                     last_word;
  logic [3:0][3:0]                     low_tile;
  logic [3:0][3:0]                     high_tile;
  logic [3:0][255:0]                   done;

  // Writes between read and write-back are left out, because their bank
  // holds the word until the write-back.
  fcu_walker #(
    .SB_DEPTH   (SB_DEPTH),
    .WBUF_DEPTH (WBUF_DEPTH)
  ) u_walker (
    .clk            (core_clk),
    .rst_n          (reset_n[WALKER]),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .entry_first    (entry_first),
    .entry_last     (entry_last),
    .entry_code     (entry_code),
    .bank_flag      (bank_flag),
    .finish         (finish),
    .buffer_valid   (buffer_valid[WBUF_DEPTH+4:4]),
    .buffer_tile    (buffer_tile[WBUF_DEPTH+4:4]),
    .buffer_age     (buffer_age[WBUF_DEPTH+4:4]),
    .done_set       (done_set),
    .done_word      (done_word),
    .walk_active    (walk_active),
    .walk_request   (walk_request),
    .walk_read      (walk_read),
    .walk_mask      (walk_mask),
    .walk_grant     (walk_grant),
    .walk_writeback (walk_writeback),
    .active_valid   (active_valid),
    .active_entry   (active_entry),
    .active_change  (active_change),
    .active_code    (active_code),
    .pointer        (pointer),
    .first_word     (first_word),
    .last_word      (last_word),
    .low_tile       (low_tile),
    .high_tile      (high_tile),
    .done           (done)
  );

  // --------------------------------------------------------------------------
  // L2 write
  // --------------------------------------------------------------------------

  logic             bist_hold;
  logic             stage_valid;
  logic [13:0]      stage_tile;
  logic [3:0]       stage_state;
  logic [3:0]       stage_bits;
  logic [3:0]       write_request;
  logic             write_read;
  logic [7:0]       write_word;
  logic [63:0]      write_data;
  logic [15:0]      write_mask;
  logic [3:0]       write_code;
  logic [3:0]       write_tile;
  logic [3:0]       write_state;
  logic [3:0]       write_bits;
  logic [3:0]       write_grant;
  logic [3:0]       write_writeback;
  logic [3:0][7:0]  held_word;
  logic [3:0][3:0]  held_tile;
  logic [3:0][3:0]  held_state;
  logic [3:0][3:0]  held_bits;
  logic             write_busy;

  fcu_l2_write #(
    .SB_DEPTH   (SB_DEPTH),
    .WBUF_DEPTH (WBUF_DEPTH)
  ) u_l2_write (
    .clk               (core_clk),
    .rst_n             (reset_n[WRITE]),
    .ready_rst_n       (core_rst_n),
    .scan_en           (scan_en),
    .cfg_window        (window_q),
    .cfg_unit          (unit_q),
    .slice_id          (slice_q),
    .l2w_valid         (l2w_valid),
    .l2w_ready         (l2w_ready),
    .l2w_data          (l2w_data),
    .bist_hold         (bist_hold),
    .entry_valid       (entry_valid),
    .entry_first       (entry_first),
    .entry_last        (entry_last),
    .bank_flag         (bank_flag),
    .valid_next        (valid_next),
    .range_first_chunk (range_first[13:4]),
    .range_last_chunk  (range_last[13:4]),
    .retire            (retire),
    .active_valid      (active_valid),
    .active_entry      (active_entry),
    .active_change     (active_change),
    .active_code       (active_code),
    .first_word        (first_word),
    .last_word         (last_word),
    .low_tile          (low_tile),
    .high_tile         (high_tile),
    .done              (done),
    .done_set          (done_set),
    .done_word         (done_word),
    .buffer_valid      (buffer_valid),
    .buffer_tile       (buffer_tile),
    .buffer_state      (buffer_state),
    .buffer_bits       (buffer_bits),
    .buffer_age        (buffer_age),
    .stage_valid       (stage_valid),
    .stage_tile        (stage_tile),
    .stage_state       (stage_state),
    .stage_bits        (stage_bits),
    .write_request     (write_request),
    .write_read        (write_read),
    .write_word        (write_word),
    .write_data        (write_data),
    .write_mask        (write_mask),
    .write_code        (write_code),
    .write_tile        (write_tile),
    .write_state       (write_state),
    .write_bits        (write_bits),
    .write_grant       (write_grant),
    .write_writeback   (write_writeback),
    .held_word         (held_word),
    .held_tile         (held_tile),
    .held_state        (held_state),
    .held_bits         (held_bits),
    .busy              (write_busy)
  );

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  logic [3:0]       lookup_request;
  logic [7:0]       lookup_word;
  logic [3:0][63:0] bank_data;

  fcu_lookup #(
    .SB_DEPTH   (SB_DEPTH),
    .WBUF_DEPTH (WBUF_DEPTH)
  ) u_lookup (
    .clk             (core_clk),
    .rst_n           (reset_n[LOOKUP]),
    .scan_en         (scan_en),
    .bist_busy       (bist_busy),
    .cfg_window      (window_q),
    .cfg_unit        (unit_q),
    .slice_id        (slice_q),
    .lkp_valid       (lkp_valid),
    .lkp_addr        (lkp_addr),
    .lkp_state       (lkp_state),
    .lkp_state_valid (lkp_state_valid),
    .entry_valid     (entry_valid),
    .entry_first     (entry_first),
    .entry_last      (entry_last),
    .entry_code      (entry_code),
    .bank_flag       (bank_flag),
    .head            (head),
    .tail            (tail),
    .range_valid     (range_valid),
    .range_first     (range_first),
    .range_last      (range_last),
    .range_code      (range_code),
    .active_valid    (active_valid),
    .active_entry    (active_entry),
    .pointer         (pointer),
    .done            (done),
    .buffer_valid    (buffer_valid),
    .buffer_tile     (buffer_tile),
    .buffer_state    (buffer_state),
    .buffer_bits     (buffer_bits),
    .buffer_age      (buffer_age),
    .stage_valid     (stage_valid),
    .stage_tile      (stage_tile),
    .stage_state     (stage_state),
    .stage_bits      (stage_bits),
    .lookup_request  (lookup_request),
    .lookup_word     (lookup_word),
    .bank_data       (bank_data)
  );

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------

  logic       test_enable;
  logic       test_write;
  logic [7:0] test_address;
  logic       test_data;

  fcu_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (reset_n[BIST]),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .bist_fail    (bist_fail),
    .bist_hold    (bist_hold),
    .test_enable  (test_enable),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data),
    .read_data    (bank_data)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_data;

    fcu_bank_arbiter u_arbiter (
      .clk             (core_clk),
      .rst_n           (reset_n[ARBITER]),
      .scan_en         (scan_en),
      .bist_busy       (bist_busy),
      .lookup_request  (lookup_request[b]),
      .lookup_word     (lookup_word),
      .write_request   (write_request[b]),
      .write_read      (write_read),
      .write_word      (write_word),
      .write_data      (write_data),
      .write_mask      (write_mask),
      .write_code      (write_code),
      .write_tile      (write_tile),
      .write_state     (write_state),
      .write_bits      (write_bits),
      .write_grant     (write_grant[b]),
      .write_writeback (write_writeback[b]),
      .held_word       (held_word[b]),
      .held_tile       (held_tile[b]),
      .held_state      (held_state[b]),
      .held_bits       (held_bits[b]),
      .walk_active     (walk_active[b]),
      .walk_request    (walk_request[b]),
      .walk_read       (walk_read[b]),
      .walk_word       (pointer[b]),
      .walk_mask       (walk_mask[b]),
      .walk_code       (active_code[b]),
      .walk_grant      (walk_grant[b]),
      .walk_writeback  (walk_writeback[b]),
      .read_data       (bank_data[b]),
      .sram_enable     (sram_enable),
      .sram_write      (sram_write),
      .sram_address    (sram_address),
      .sram_data       (sram_data)
    );

    fcu_sram u_sram (
      .clk          (core_clk),
      .enable       (sram_enable),
      .write        (sram_write),
      .address      (sram_address),
      .write_data   (sram_data),
      .read_data    (bank_data[b]),
      .bist_select  (bist_busy),
      .bist_enable  (test_enable),
      .bist_write   (test_write),
      .bist_address (test_address),
      .bist_data    (test_data)
    );
  end

  // --------------------------------------------------------------------------
  // Status and scan
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!reset_n[STATUS]) begin
      idle <= 1'b0;
    end else begin
      idle <= !write_busy && !range_valid && !(|entry_valid);
    end
  end

  // The flow stitches the chains and drives these outputs.
  assign scan_out = 2'b00;

endmodule
