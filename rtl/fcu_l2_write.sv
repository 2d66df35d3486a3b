// ==========================================================================
// fcu_l2_write.sv : L2 write pipeline, buffer and placement
// ==========================================================================

module fcu_l2_write #(
  parameter int SB_DEPTH   = 12,
  parameter int WBUF_DEPTH = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ready_rst_n,
  input  logic                                scan_en,

  // configuration
  input  logic [13:0]                         cfg_window,
  input  logic                                cfg_unit,
  input  logic [2:0]                          slice_id,

  // L2 write port
  input  logic                                l2w_valid,
  output logic                                l2w_ready,
  input  logic [39:0]                         l2w_data,

  // BIST start or run
  input  logic                                bist_hold,

  // scoreboard entries
  input  logic [SB_DEPTH-1:0]                 entry_valid,
  input  logic [SB_DEPTH-1:0][13:0]           entry_first,
  input  logic [SB_DEPTH-1:0][13:0]           entry_last,
  input  logic [3:0][SB_DEPTH-1:0]            bank_flag,
  input  logic [SB_DEPTH-1:0]                 valid_next,
  input  logic [9:0]                          range_first_chunk,
  input  logic [9:0]                          range_last_chunk,
  input  logic [SB_DEPTH-1:0]                 retire,

  // active range of each bank
  input  logic [3:0]                          active_valid,
  input  logic [3:0][SB_DEPTH-1:0]            active_entry,
  input  logic [3:0]                          active_change,
  input  logic [3:0][3:0]                     active_code,
  input  logic [3:0][7:0]                     first_word,
  input  logic [3:0][7:0]                     last_word,
  input  logic [3:0][3:0]                     low_tile,
  input  logic [3:0][3:0]                     high_tile,
  input  logic [3:0][255:0]                   done,
  output logic [3:0]                          done_set,
  output logic [3:0][7:0]                     done_word,

  // writes after the order point, oldest first
  output logic [WBUF_DEPTH+4:0]               buffer_valid,
  output logic [WBUF_DEPTH+4:0][13:0]         buffer_tile,
  output logic [WBUF_DEPTH+4:0][3:0]          buffer_state,
  output logic [WBUF_DEPTH+4:0][3:0]          buffer_bits,
  output logic [WBUF_DEPTH+4:0][SB_DEPTH-1:0] buffer_age,

  // write in the last stage before the order point
  output logic                                stage_valid,
  output logic [13:0]                         stage_tile,
  output logic [3:0]                          stage_state,
  output logic [3:0]                          stage_bits,

  // bank requests
  output logic [3:0]                          write_request,
  output logic                                write_read,
  output logic [7:0]                          write_word,
  output logic [63:0]                         write_data,
  output logic [15:0]                         write_mask,
  output logic [3:0]                          write_code,
  output logic [3:0]                          write_tile,
  output logic [3:0]                          write_state,
  output logic [3:0]                          write_bits,
  input  logic [3:0]                          write_grant,
  input  logic [3:0]                          write_writeback,

  // write held by each bank between read and write-back
  input  logic [3:0][7:0]                     held_word,
  input  logic [3:0][3:0]                     held_tile,
  input  logic [3:0][3:0]                     held_state,
  input  logic [3:0][3:0]                     held_bits,

  output logic                                busy
);

  function automatic logic [15:0] tiles_from(input logic [3:0] tile);
    for (int t = 0; t < 16; t++) begin
      tiles_from[t] = (4'(t) >= tile);
    end
  endfunction

  function automatic logic [15:0] tiles_to(input logic [3:0] tile);
    for (int t = 0; t < 16; t++) begin
      tiles_to[t] = (4'(t) <= tile);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Port register and decode
  // --------------------------------------------------------------------------

  logic        port_valid;
  logic [39:0] port_data;
  logic        port_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= l2w_valid && l2w_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= l2w_data;
  end

  assign port_hit = (port_data[39:26] == cfg_window) && (port_data[15] == cfg_unit) && (port_data[14:12] == slice_id);

  // --------------------------------------------------------------------------
  // Stages two to four
  // --------------------------------------------------------------------------

  logic [3:2]       middle_valid;
  logic [3:2][21:0] middle_data;
  logic [21:0]      stage_data;
  logic [4:2]       stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= '0;
      stage_valid  <= 1'b0;
    end else begin
      middle_valid[2] <= port_valid && port_hit;
      middle_valid[3] <= middle_valid[2];
      stage_valid     <= middle_valid[3];
    end
  end

  fcu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  fcu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (middle_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[3])
  );

  fcu_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (middle_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[4])
  );

  // local tile, state bits, bit mask
  always_ff @(posedge stage_clk[2]) begin
    middle_data[2] <= {port_data[25:16], port_data[11:8], port_data[7:0]};
  end

  always_ff @(posedge stage_clk[3]) begin
    middle_data[3] <= middle_data[2];
  end

  always_ff @(posedge stage_clk[4]) begin
    stage_data <= middle_data[3];
  end

  assign stage_tile  = stage_data[21:8];
  assign stage_state = stage_data[7:4];
  assign stage_bits  = stage_data[3:0];

  // --------------------------------------------------------------------------
  // Age mask at the order point
  // --------------------------------------------------------------------------

  // The mask keeps only the older ranges over the write's word, because every
  // later check asks about those alone. The range written into the ring in
  // this cycle is compared from the subrange register.
  logic [9:0]          stage_chunk;
  logic [SB_DEPTH-1:0] stage_cover;
  logic                range_cover;
  logic [SB_DEPTH-1:0] stage_age;

  assign stage_chunk = stage_tile[13:4];
  assign range_cover = (range_first_chunk <= stage_chunk) && (stage_chunk <= range_last_chunk);

  for (genvar e = 0; e < SB_DEPTH; e++) begin : g_stage_cover
    logic [9:0] first_chunk;
    logic [9:0] last_chunk;

    assign first_chunk    = entry_first[e][13:4];
    assign last_chunk     = entry_last[e][13:4];
    assign stage_cover[e] = (first_chunk <= stage_chunk) && (stage_chunk <= last_chunk);
  end

  assign stage_age = valid_next & ((entry_valid & stage_cover) | (~entry_valid & {SB_DEPTH{range_cover}}));

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------

  // The buffer is kept packed from entry 1, so the entry order is the age
  // order and entry 1 is always the write under check.
  logic                               complete;
  logic                               take;
  logic [WBUF_DEPTH:1]                queue_valid;
  logic [WBUF_DEPTH:1]                shifted_valid;
  logic [WBUF_DEPTH:1]                arrive;
  logic [WBUF_DEPTH:1][13:0]          queue_tile;
  logic [WBUF_DEPTH:1][3:0]           queue_state;
  logic [WBUF_DEPTH:1][3:0]           queue_bits;
  logic [WBUF_DEPTH:1][SB_DEPTH-1:0]  queue_age;

  always_comb begin
    for (int k = 1; k <= WBUF_DEPTH; k++) begin
      shifted_valid[k] = take ? ((k < WBUF_DEPTH) && queue_valid[(k < WBUF_DEPTH) ? k + 1 : k]) : queue_valid[k];
      arrive[k]        = stage_valid && !shifted_valid[k] && ((k == 1) || shifted_valid[(k > 1) ? k - 1 : k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | arrive;
    end
  end

  for (genvar k = 1; k <= WBUF_DEPTH; k++) begin : g_queue
    logic                entry_clk;
    logic [13:0]         next_tile;
    logic [3:0]          next_state;
    logic [3:0]          next_bits;
    logic [SB_DEPTH-1:0] next_age;
    logic [13:0]         tile_q;
    logic [3:0]          state_q;
    logic [3:0]          bits_q;
    logic [SB_DEPTH-1:0] age_q;

    if (k < WBUF_DEPTH) begin : g_shift
      assign next_tile  = take ? queue_tile[k + 1] : tile_q;
      assign next_state = take ? queue_state[k + 1] : state_q;
      assign next_bits  = take ? queue_bits[k + 1] : bits_q;
      assign next_age   = take ? queue_age[k + 1] : age_q;
    end else begin : g_last
      assign next_tile  = tile_q;
      assign next_state = state_q;
      assign next_bits  = bits_q;
      assign next_age   = age_q;
    end

    fcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take || arrive[k] || (|retire)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // retired ranges leave every mask
    always_ff @(posedge entry_clk) begin
      tile_q  <= arrive[k] ? stage_tile : next_tile;
      state_q <= arrive[k] ? stage_state : next_state;
      bits_q  <= arrive[k] ? stage_bits : next_bits;
      age_q   <= (arrive[k] ? stage_age : next_age) & ~retire;
    end

    assign queue_tile[k]  = tile_q;
    assign queue_state[k] = state_q;
    assign queue_bits[k]  = bits_q;
    assign queue_age[k]   = age_q;

    assign buffer_valid[k + 4] = queue_valid[k];
    assign buffer_tile[k + 4]  = tile_q;
    assign buffer_state[k + 4] = state_q;
    assign buffer_bits[k + 4]  = bits_q;
    assign buffer_age[k + 4]   = age_q;
  end

  // --------------------------------------------------------------------------
  // Placement check
  // --------------------------------------------------------------------------

  logic                plan_valid;
  logic                plan_read;
  logic                plan_done;
  logic [15:0]         plan_mask;
  logic [3:0]          plan_code;
  logic [13:0]         plan_tile;
  logic [3:0]          plan_state;
  logic [3:0]          plan_bits;
  logic [SB_DEPTH-1:0] plan_age;
  logic [9:0]          check_chunk;
  logic [1:0]          check_bank;
  logic [7:0]          check_word;
  logic [SB_DEPTH-1:0] covering;
  logic [SB_DEPTH-1:0] active;
  logic [3:0]          check_done;
  logic                only_active;
  logic                same_word;
  logic                fresh;
  logic [15:0]         check_mask;
  logic                placeable;
  logic [3:0]          flight_valid;
  logic [3:0]          flight_done;

  assign check_chunk = queue_tile[1][13:4];
  assign check_bank  = check_chunk[1:0];
  assign check_word  = check_chunk[9:2];

  assign covering = queue_age[1] & ~bank_flag[check_bank];

  for (genvar b = 0; b < 4; b++) begin : g_done
    logic [255:0] bank_done;

    assign bank_done    = done[b];
    assign check_done[b] = bank_done[check_word];
  end

  assign active      = active_valid[check_bank] ? active_entry[check_bank] : '0;
  assign only_active = (|covering) && (covering == active);
  assign fresh       = only_active && !check_done[check_bank];

  // A write waits while an earlier write to its word is planned or between
  // its read and write-back, and one cycle more, because the done bit that
  // the earlier write sets is seen only then.
  assign same_word = (plan_valid && (plan_tile[13:4] == check_chunk))
                   || (flight_valid[check_bank] && (held_word[check_bank] == check_word));

  assign check_mask = ((check_word == first_word[check_bank]) ? tiles_from(low_tile[check_bank]) : 16'hffff)
                    & ((check_word == last_word[check_bank]) ? tiles_to(high_tile[check_bank]) : 16'hffff);

  assign placeable = queue_valid[1] && !same_word && (!(|covering) || only_active);
  assign take      = placeable && (!plan_valid || complete);

  // --------------------------------------------------------------------------
  // Placement of the oldest write
  // --------------------------------------------------------------------------

  // The plan is granted its first access and then leaves. A write that is
  // read and written back waits for the write-back in its bank's flight
  // register, so that the next write can be planned for another bank.
  logic [1:0] plan_bank;
  logic       plan_clk;
  logic       age_clk;
  logic       launch;

  assign plan_bank = plan_tile[5:4];
  assign complete  = plan_valid && write_grant[plan_bank];
  assign launch    = complete && plan_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_done  <= 1'b0;
    end else if (take) begin
      plan_valid <= 1'b1;
      plan_done  <= fresh && !active_change[check_bank];
    end else begin
      if (complete) begin
        plan_valid <= 1'b0;
      end
      // a change of active range cancels the done bit
      if (active_change[plan_bank]) begin
        plan_done <= 1'b0;
      end
    end
  end

  fcu_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  fcu_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (take || (|retire)),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan_read  <= !(fresh && (&check_mask));
    plan_mask  <= fresh ? check_mask : '0;
    plan_code  <= active_code[check_bank];
    plan_tile  <= queue_tile[1];
    plan_state <= queue_state[1];
    plan_bits  <= queue_bits[1];
  end

  always_ff @(posedge age_clk) begin
    plan_age <= (take ? queue_age[1] : plan_age) & ~retire;
  end

  assign buffer_valid[4] = plan_valid;
  assign buffer_tile[4]  = plan_tile;
  assign buffer_state[4] = plan_state;
  assign buffer_bits[4]  = plan_bits;
  assign buffer_age[4]   = plan_age;

  // --------------------------------------------------------------------------
  // Writes between read and write-back
  // --------------------------------------------------------------------------

  // The arbiter holds one read-modify-write per bank, so one register per
  // bank is enough, and the word, tile and bits are those that the bank
  // holds. The entries are older than the plan, and no two of them share a
  // word.
  for (genvar b = 0; b < 4; b++) begin : g_flight
    logic                load;
    logic                valid_q;
    logic                done_q;
    logic                flight_age_clk;
    logic [SB_DEPTH-1:0] age_q;

    assign load = launch && (plan_bank == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        done_q  <= 1'b0;
      end else if (load) begin
        valid_q <= 1'b1;
        done_q  <= plan_done && !active_change[b];
      end else begin
        if (write_writeback[b]) begin
          valid_q <= 1'b0;
        end
        if (active_change[b]) begin
          done_q <= 1'b0;
        end
      end
    end

    fcu_clock_gate u_flight_age_gate (
      .clk         (clk),
      .enable      (load || (|retire)),
      .test_enable (scan_en),
      .gated_clk   (flight_age_clk)
    );

    always_ff @(posedge flight_age_clk) begin
      age_q <= (load ? plan_age : age_q) & ~retire;
    end

    assign flight_valid[b] = valid_q;
    assign flight_done[b]  = done_q;

    assign buffer_valid[b] = valid_q;
    assign buffer_tile[b]  = {held_word[b], 2'(b), held_tile[b]};
    assign buffer_state[b] = held_state[b];
    assign buffer_bits[b]  = held_bits[b];
    assign buffer_age[b]   = age_q;
  end

  // --------------------------------------------------------------------------
  // Bank requests and done bits
  // --------------------------------------------------------------------------

  always_comb begin
    write_request = '0;
    write_request[plan_bank] = plan_valid;
  end

  assign write_read  = plan_read;
  assign write_word  = plan_tile[13:6];
  assign write_mask  = plan_mask;
  assign write_code  = plan_code;
  assign write_tile  = plan_tile[3:0];
  assign write_state = plan_state;
  assign write_bits  = plan_bits;

  // single write of a whole word of the active range
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      if (4'(t) == write_tile) begin
        write_data[t*4 +: 4] = (plan_code & ~write_bits) | (write_state & write_bits);
      end else begin
        write_data[t*4 +: 4] = plan_code;
      end
    end
  end

  // A bank grants either the plan's single write or a write-back in a cycle.
  for (genvar b = 0; b < 4; b++) begin : g_done_set
    logic single;

    assign single       = complete && !plan_read && plan_done && (plan_bank == 2'(b));
    assign done_set[b]  = single || (flight_valid[b] && flight_done[b] && write_writeback[b]);
    assign done_word[b] = single ? plan_tile[13:6] : held_word[b];
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Every write that the stages may still bring needs a buffer entry, so the
  // count takes a write as accepted whenever ready is high. The write taken
  // for placement frees its entry in the same cycle.
  localparam int COUNT = $clog2(WBUF_DEPTH + 6) + 1;

  logic [COUNT-1:0] occupancy;
  logic [COUNT-1:0] committed;

  always_comb begin
    occupancy = '0;
    for (int k = 1; k <= WBUF_DEPTH; k++) begin
      occupancy = occupancy + COUNT'(queue_valid[k]);
    end
  end

  assign committed = occupancy + COUNT'(stage_valid) + COUNT'(middle_valid[3]) + COUNT'(middle_valid[2])
                   + COUNT'(port_valid && port_hit) + COUNT'(l2w_ready);

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      l2w_ready <= 1'b0;
    end else begin
      l2w_ready <= !bist_hold && ((committed < COUNT'(WBUF_DEPTH)) || (take && (committed == COUNT'(WBUF_DEPTH))));
    end
  end

  assign busy = port_valid || (|middle_valid) || stage_valid || (|buffer_valid);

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

  buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !stage_valid || (|arrive));

  queue_packed: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (queue_valid & (queue_valid + 1'b1)) == '0);

  for (genvar b = 0; b < 4; b++) begin : g_done_check
    done_set_on_clear_bit: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !done_set[b] || (active_valid[b] && !done[b][done_word[b]]));
  end

  flight_one_per_bank: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !launch || !flight_valid[plan_bank] || write_writeback[plan_bank]);

endmodule
