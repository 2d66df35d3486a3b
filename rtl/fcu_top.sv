// ==========================================================================
// fcu_top.sv : Ashuelot-FCU top level
// ==========================================================================

module fcu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  output logic         cfg_phase,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [95:0]  cmd_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [15:0]  cpl_data,

  input  logic [7:0]   l2w_valid,
  output logic [7:0]   l2w_ready,
  input  logic [319:0] l2w_data,
  input  logic [7:0]   lkp_valid,
  input  logic [255:0] lkp_addr,
  output logic [31:0]  lkp_state,
  output logic [7:0]   lkp_state_valid,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // equal to the slice's own default
  localparam int SB_DEPTH = 12;

  logic             cfg_clk;
  logic             core_hold_rst_n;
  logic             cfg_hold_rst_n;

  logic [18:0]      core_reset_n;
  logic [7:0]       slice_reset_n;
  logic [7:0]       queue_reset_n;
  logic             intake_reset_n;
  logic             tracker_reset_n;
  logic             regs_core_reset_n;
  logic [1:0]       cfg_reset_n;
  logic             regs_reset_n;
  logic             intake_cfg_reset_n;

  logic             cfg_unit;
  logic [13:0]      cfg_window;
  logic [7:0][31:0] cfg_clear_value;

  logic             accept;
  logic [7:0]       queue_room;
  logic [7:0]       queue_room_for_two;
  logic [7:0]       queue_room_for_three;
  logic             reserve;
  logic [7:0]       released;
  logic             tracker_room;
  logic             tracker_room_for_two;
  logic             tracker_idle_next;
  logic             bist_block;

  logic             alloc_valid;
  logic [7:0]       alloc_tag;
  logic             alloc_miss;
  logic [4:0]       alloc_slot;

  logic             result_valid;
  logic [4:0]       result_slot;
  logic [2:0]       result_index;
  logic             result_empty;
  logic [17:0]      result_first;
  logic [17:0]      result_last;

  logic [7:0][13:0] split_first;
  logic [7:0][13:0] split_last;
  logic [7:0]       split_empty;

  logic [7:0]       sub_valid;
  logic [7:0][13:0] sub_first;
  logic [7:0][13:0] sub_last;
  logic [7:0][3:0]  sub_code;
  logic [7:0][4:0]  sub_slot;
  logic [7:0]       ret_valid;
  logic [7:0][4:0]  ret_slot;

  logic [7:0]       slice_idle;
  logic             bist_start;
  logic [7:0]       slice_bist_busy;
  logic [31:0]      slice_bist_fail;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  fcu_clock_divider u_divider (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .cfg_clk          (cfg_clk),
    .cfg_phase        (cfg_phase),
    .core_hold_rst_n  (core_hold_rst_n),
    .cfg_hold_rst_n   (cfg_hold_rst_n)
  );

  // Every unit registers its copy once more for its own logic, and clears
  // its ready from the copy itself, one stage ahead. The slices do the same
  // at their input register.
  fcu_reset_sync #(
    .COPIES (19)
  ) u_core_reset (
    .clk        (core_clk),
    .reset_in_n (core_hold_rst_n),
    .reset_n    (core_reset_n)
  );

  assign slice_reset_n     = core_reset_n[7:0];
  assign queue_reset_n     = core_reset_n[15:8];
  assign intake_reset_n    = core_reset_n[16];
  assign tracker_reset_n   = core_reset_n[17];
  assign regs_core_reset_n = core_reset_n[18];

  fcu_reset_sync #(
    .COPIES (2)
  ) u_cfg_reset (
    .clk        (cfg_clk),
    .reset_in_n (cfg_hold_rst_n),
    .reset_n    (cfg_reset_n)
  );

  assign regs_reset_n        = cfg_reset_n[0];
  assign intake_cfg_reset_n  = cfg_reset_n[1];

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  fcu_axil_regs u_regs (
    .cfg_clk            (cfg_clk),
    .core_clk           (core_clk),
    .scan_en            (scan_en),
    .cfg_phase          (cfg_phase),
    .cfg_reset_in_n     (cfg_hold_rst_n),
    .cfg_early_reset_n  (regs_reset_n),
    .core_early_reset_n (regs_core_reset_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .cfg_unit           (cfg_unit),
    .cfg_window         (cfg_window),
    .cfg_clear_value    (cfg_clear_value),
    .tracker_idle_next  (tracker_idle_next),
    .slice_idle         (slice_idle),
    .slice_bist_busy    (slice_bist_busy),
    .slice_bist_fail    (slice_bist_fail),
    .bist_start         (bist_start),
    .bist_block         (bist_block)
  );

  // --------------------------------------------------------------------------
  // Clear path
  // --------------------------------------------------------------------------

  fcu_cmd_intake u_intake (
    .clk                  (core_clk),
    .scan_en              (scan_en),
    .early_reset_n        (intake_reset_n),
    .cfg_early_reset_n    (intake_cfg_reset_n),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .queue_room           (queue_room),
    .queue_room_for_two   (queue_room_for_two),
    .queue_room_for_three (queue_room_for_three),
    .tracker_room         (tracker_room),
    .tracker_room_for_two (tracker_room_for_two),
    .bist_block           (bist_block),
    .cfg_window           (cfg_window),
    .cfg_clear_value      (cfg_clear_value),
    .accept               (accept),
    .reserve              (reserve),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_miss           (alloc_miss),
    .alloc_slot           (alloc_slot),
    .result_valid         (result_valid),
    .result_slot          (result_slot),
    .result_index         (result_index),
    .result_empty         (result_empty),
    .result_first         (result_first),
    .result_last          (result_last)
  );

  fcu_splitter u_splitter (
    .cfg_unit    (cfg_unit),
    .first       (result_first),
    .last        (result_last),
    .range_empty (result_empty),
    .sub_first   (split_first),
    .sub_last    (split_last),
    .sub_empty   (split_empty)
  );

  for (genvar s = 0; s < 8; s++) begin : g_queue
    fcu_cmd_queue #(
      .SB_DEPTH (SB_DEPTH)
    ) u_queue (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .early_reset_n  (queue_reset_n[s]),
      .reserve        (reserve),
      .room           (queue_room[s]),
      .room_for_two   (queue_room_for_two[s]),
      .room_for_three (queue_room_for_three[s]),
      .released       (released[s]),
      .split_valid    (result_valid),
      .split_empty    (split_empty[s]),
      .split_first    (split_first[s]),
      .split_last     (split_last[s]),
      .split_index    (result_index),
      .split_slot     (result_slot),
      .ret_valid      (ret_valid[s]),
      .sub_valid      (sub_valid[s]),
      .sub_first      (sub_first[s]),
      .sub_last       (sub_last[s]),
      .sub_code       (sub_code[s]),
      .sub_slot       (sub_slot[s])
    );
  end

  fcu_tracker u_tracker (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .early_reset_n (tracker_reset_n),
    .accept        (accept),
    .room          (tracker_room),
    .room_for_two  (tracker_room_for_two),
    .idle_next     (tracker_idle_next),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_miss    (alloc_miss),
    .alloc_slot    (alloc_slot),
    .split_slot    (result_slot),
    .released      (released),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // Scan chains 0 and 1 belong to the top and are stitched by the flow.
  assign scan_out[1:0] = 2'b00;

  fcu_slice u_slice_0 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[0]),
    .slice_id        (3'd0),
    .cfg_window      (cfg_window),
    .cfg_unit        (cfg_unit),
    .sub_valid       (sub_valid[0]),
    .sub_first       (sub_first[0]),
    .sub_last        (sub_last[0]),
    .sub_code        (sub_code[0]),
    .sub_slot        (sub_slot[0]),
    .ret_valid       (ret_valid[0]),
    .ret_slot        (ret_slot[0]),
    .l2w_valid       (l2w_valid[0]),
    .l2w_ready       (l2w_ready[0]),
    .l2w_data        (l2w_data[39:0]),
    .lkp_valid       (lkp_valid[0]),
    .lkp_addr        (lkp_addr[31:0]),
    .lkp_state       (lkp_state[3:0]),
    .lkp_state_valid (lkp_state_valid[0]),
    .idle            (slice_idle[0]),
    .bist_start      (bist_start),
    .bist_busy       (slice_bist_busy[0]),
    .bist_fail       (slice_bist_fail[3:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  fcu_slice u_slice_1 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[1]),
    .slice_id        (3'd1),
    .cfg_window      (cfg_window),
    .cfg_unit        (cfg_unit),
    .sub_valid       (sub_valid[1]),
    .sub_first       (sub_first[1]),
    .sub_last        (sub_last[1]),
    .sub_code        (sub_code[1]),
    .sub_slot        (sub_slot[1]),
    .ret_valid       (ret_valid[1]),
    .ret_slot        (ret_slot[1]),
    .l2w_valid       (l2w_valid[1]),
    .l2w_ready       (l2w_ready[1]),
    .l2w_data        (l2w_data[79:40]),
    .lkp_valid       (lkp_valid[1]),
    .lkp_addr        (lkp_addr[63:32]),
    .lkp_state       (lkp_state[7:4]),
    .lkp_state_valid (lkp_state_valid[1]),
    .idle            (slice_idle[1]),
    .bist_start      (bist_start),
    .bist_busy       (slice_bist_busy[1]),
    .bist_fail       (slice_bist_fail[7:4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  fcu_slice u_slice_2 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[2]),
    .slice_id        (3'd2),
    .cfg_window      (cfg_window),
    .cfg_unit        (cfg_unit),
    .sub_valid       (sub_valid[2]),
    .sub_first       (sub_first[2]),
    .sub_last        (sub_last[2]),
    .sub_code        (sub_code[2]),
    .sub_slot        (sub_slot[2]),
    .ret_valid       (ret_valid[2]),
    .ret_slot        (ret_slot[2]),
    .l2w_valid       (l2w_valid[2]),
    .l2w_ready       (l2w_ready[2]),
    .l2w_data        (l2w_data[119:80]),
    .lkp_valid       (lkp_valid[2]),
    .lkp_addr        (lkp_addr[95:64]),
    .lkp_state       (lkp_state[11:8]),
    .lkp_state_valid (lkp_state_valid[2]),
    .idle            (slice_idle[2]),
    .bist_start      (bist_start),
    .bist_busy       (slice_bist_busy[2]),
    .bist_fail       (slice_bist_fail[11:8]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  fcu_slice u_slice_3 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[3]),
    .slice_id        (3'd3),
    .cfg_window      (cfg_window),
    .cfg_unit        (cfg_unit),
    .sub_valid       (sub_valid[3]),
    .sub_first       (sub_first[3]),
    .sub_last        (sub_last[3]),
    .sub_code        (sub_code[3]),
    .sub_slot        (sub_slot[3]),
    .ret_valid       (ret_valid[3]),
    .ret_slot        (ret_slot[3]),
    .l2w_valid       (l2w_valid[3]),
    .l2w_ready       (l2w_ready[3]),
    .l2w_data        (l2w_data[159:120]),
    .lkp_valid       (lkp_valid[3]),
    .lkp_addr        (lkp_addr[127:96]),
    .lkp_state       (lkp_state[15:12]),
    .lkp_state_valid (lkp_state_valid[3]),
    .idle            (slice_idle[3]),
    .bist_start      (bist_start),
    .bist_busy       (slice_bist_busy[3]),
    .bist_fail       (slice_bist_fail[15:12]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  fcu_slice u_slice_4 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[4]),
    .slice_id        (3'd4),
    .cfg_window      (cfg_window),
    .cfg_unit        (cfg_unit),
    .sub_valid       (sub_valid[4]),
    .sub_first       (sub_first[4]),
    .sub_last        (sub_last[4]),
    .sub_code        (sub_code[4]),
    .sub_slot        (sub_slot[4]),
    .ret_valid       (ret_valid[4]),
    .ret_slot        (ret_slot[4]),
    .l2w_valid       (l2w_valid[4]),
    .l2w_ready       (l2w_ready[4]),
    .l2w_data        (l2w_data[199:160]),
    .lkp_valid       (lkp_valid[4]),
    .lkp_addr        (lkp_addr[159:128]),
    .lkp_state       (lkp_state[19:16]),
    .lkp_state_valid (lkp_state_valid[4]),
    .idle            (slice_idle[4]),
    .bist_start      (bist_start),
    .bist_busy       (slice_bist_busy[4]),
    .bist_fail       (slice_bist_fail[19:16]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  fcu_slice u_slice_5 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[5]),
    .slice_id        (3'd5),
    .cfg_window      (cfg_window),
    .cfg_unit        (cfg_unit),
    .sub_valid       (sub_valid[5]),
    .sub_first       (sub_first[5]),
    .sub_last        (sub_last[5]),
    .sub_code        (sub_code[5]),
    .sub_slot        (sub_slot[5]),
    .ret_valid       (ret_valid[5]),
    .ret_slot        (ret_slot[5]),
    .l2w_valid       (l2w_valid[5]),
    .l2w_ready       (l2w_ready[5]),
    .l2w_data        (l2w_data[239:200]),
    .lkp_valid       (lkp_valid[5]),
    .lkp_addr        (lkp_addr[191:160]),
    .lkp_state       (lkp_state[23:20]),
    .lkp_state_valid (lkp_state_valid[5]),
    .idle            (slice_idle[5]),
    .bist_start      (bist_start),
    .bist_busy       (slice_bist_busy[5]),
    .bist_fail       (slice_bist_fail[23:20]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  fcu_slice u_slice_6 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[6]),
    .slice_id        (3'd6),
    .cfg_window      (cfg_window),
    .cfg_unit        (cfg_unit),
    .sub_valid       (sub_valid[6]),
    .sub_first       (sub_first[6]),
    .sub_last        (sub_last[6]),
    .sub_code        (sub_code[6]),
    .sub_slot        (sub_slot[6]),
    .ret_valid       (ret_valid[6]),
    .ret_slot        (ret_slot[6]),
    .l2w_valid       (l2w_valid[6]),
    .l2w_ready       (l2w_ready[6]),
    .l2w_data        (l2w_data[279:240]),
    .lkp_valid       (lkp_valid[6]),
    .lkp_addr        (lkp_addr[223:192]),
    .lkp_state       (lkp_state[27:24]),
    .lkp_state_valid (lkp_state_valid[6]),
    .idle            (slice_idle[6]),
    .bist_start      (bist_start),
    .bist_busy       (slice_bist_busy[6]),
    .bist_fail       (slice_bist_fail[27:24]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  fcu_slice u_slice_7 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[7]),
    .slice_id        (3'd7),
    .cfg_window      (cfg_window),
    .cfg_unit        (cfg_unit),
    .sub_valid       (sub_valid[7]),
    .sub_first       (sub_first[7]),
    .sub_last        (sub_last[7]),
    .sub_code        (sub_code[7]),
    .sub_slot        (sub_slot[7]),
    .ret_valid       (ret_valid[7]),
    .ret_slot        (ret_slot[7]),
    .l2w_valid       (l2w_valid[7]),
    .l2w_ready       (l2w_ready[7]),
    .l2w_data        (l2w_data[319:280]),
    .lkp_valid       (lkp_valid[7]),
    .lkp_addr        (lkp_addr[255:224]),
    .lkp_state       (lkp_state[31:28]),
    .lkp_state_valid (lkp_state_valid[7]),
    .idle            (slice_idle[7]),
    .bist_start      (bist_start),
    .bist_busy       (slice_bist_busy[7]),
    .bist_fail       (slice_bist_fail[31:28]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:16]),
    .scan_out        (scan_out[17:16])
  );

endmodule
