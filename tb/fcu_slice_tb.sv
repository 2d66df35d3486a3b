// ==========================================================================
// fcu_slice_tb.sv : self-checking testbench of one bare slice
// ==========================================================================

`timescale 1ns / 1ps

module fcu_slice_tb;
  import fcu_tb_pkg::*;

  // ==========================================================================
  // Ports of the slice
  // ==========================================================================
  logic        core_clk;
  logic        core_rst_n;
  logic [2:0]  slice_id;
  logic [13:0] cfg_window;
  logic        cfg_unit;

  logic        sub_valid;
  logic [13:0] sub_first;
  logic [13:0] sub_last;
  logic [3:0]  sub_code;
  logic [4:0]  sub_slot;
  logic        ret_valid;
  logic [4:0]  ret_slot;

  logic        l2w_valid;
  logic        l2w_ready;
  logic [39:0] l2w_data;
  logic        lkp_valid;
  logic [31:0] lkp_addr;
  logic [3:0]  lkp_state;
  logic        lkp_state_valid;

  logic        idle;
  logic        bist_start;
  logic        bist_busy;
  logic [3:0]  bist_fail;

  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  fcu_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .slice_id        (slice_id),
    .cfg_window      (cfg_window),
    .cfg_unit        (cfg_unit),
    .sub_valid       (sub_valid),
    .sub_first       (sub_first),
    .sub_last        (sub_last),
    .sub_code        (sub_code),
    .sub_slot        (sub_slot),
    .ret_valid       (ret_valid),
    .ret_slot        (ret_slot),
    .l2w_valid       (l2w_valid),
    .l2w_ready       (l2w_ready),
    .l2w_data        (l2w_data),
    .lkp_valid       (lkp_valid),
    .lkp_addr        (lkp_addr),
    .lkp_state       (lkp_state),
    .lkp_state_valid (lkp_state_valid),
    .idle            (idle),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_fail       (bist_fail),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [2:0]  SLICE  = 3'd5;
  localparam logic [13:0] WINDOW = 14'h00A5;
  localparam logic        UNIT   = 1'b1;

  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int     RESET_CYCLES    = 8;
  localparam int     WRITE_STAGES    = 4;
  localparam int     QUIET_CYCLES    = 24;
  localparam int     ORDER_DELAY     = 3;
  localparam int     SWEEP_CYCLES    = 256;
  localparam int     SWEEP_SLACK     = 8;
  localparam int     BIST_START      = 16;
  localparam int     BIST_CYCLES     = 3000;

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  real    period_ns;
  longint cycle;
  int     errors;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial cycle = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Requests and expectations
  // ==========================================================================
  typedef struct packed {
    logic [13:0] first;
    logic [13:0] last;
    logic [3:0]  code;
    logic [4:0]  slot;
  } subrange_t;

  typedef struct {
    longint      accepted;
    logic [39:0] data;
  } write_t;

  typedef struct {
    longint      issued;
    logic [31:0] address;
    bit          answered;
  } lookup_t;

  typedef struct {
    longint     due;
    int         local_tile;
    bit         known;
    logic [3:0] state;
  } result_t;

  subrange_t   sub_queue [$];
  logic [39:0] write_queue [$];
  logic [32:0] lookup_queue [$];
  bit          start_request;
  bit          reset_request;

  subrange_t   open_ranges [$];
  write_t      write_line [$];
  lookup_t     lookup_line [$];
  result_t     results [$];
  int          unsettled [$];

  logic [3:0]  tile_state [SLICE_TILES];
  bit          tile_known [SLICE_TILES];

  longint      retire_cycles [$];
  longint      last_write;
  int          quiet_count;
  int          reset_age;
  bit          armed;
  bit          range_before;
  bit          write_before;
  bit          bist_busy_before;
  logic [3:0]  bist_fail_before;
  bit          bist_started;
  int          lookups_checked;
  int          writes_accepted;
  int          retirements;
  logic [63:0] random_state;

  // ==========================================================================
  // Address helpers
  // ==========================================================================
  function automatic logic [31:0] own_tile(int local_tile);
    return tile_address(WINDOW, UNIT, int'(SLICE), local_tile);
  endfunction

  function automatic bit is_own(logic [31:0] address);
    return (address[31:18] == WINDOW) && (address[7] == UNIT) && (address[6:4] == SLICE);
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // ==========================================================================
  // Tile model
  // ==========================================================================
  // A subrange presented in slice cycle n belongs to the clear that the top
  // accepted in cycle n - 3, and that clear is older than the writes and
  // lookups of its own cycle. Writes and lookups therefore reach the model
  // ORDER_DELAY cycles after the port, behind the subranges of that cycle.
  function automatic void model_clear(subrange_t range);
    for (int t = int'(range.first); t <= int'(range.last); t++) begin
      tile_state[t] = range.code;
      tile_known[t] = 1'b1;
    end
  endfunction

  function automatic void model_write(logic [39:0] data);
    int         local_tile;
    logic [3:0] bits;
    logic [3:0] mask;
    if (!is_own(data[39:8])) return;
    local_tile = local_tile_of(data[39:8]);
    bits       = data[7:4];
    mask       = data[3:0];
    tile_state[local_tile] = (tile_state[local_tile] & ~mask) | (bits & mask);
    if (mask == 4'hF) tile_known[local_tile] = 1'b1;
  endfunction

  function automatic void model_forget(int first, int last);
    for (int t = first; t <= last; t++) tile_known[t] = 1'b0;
  endfunction

  function automatic void model_order(longint now);
    result_t result;
    while (write_line.size() != 0 && write_line[0].accepted <= now - ORDER_DELAY) begin
      model_write(write_line.pop_front().data);
    end
    while (lookup_line.size() != 0 && lookup_line[0].issued <= now - ORDER_DELAY) begin
      lookup_t lookup;
      lookup = lookup_line.pop_front();
      if (lookup.answered) begin
        result.due        = lookup.issued + LOOKUP_LATENCY;
        result.local_tile = local_tile_of(lookup.address);
        result.known      = tile_known[result.local_tile];
        result.state      = tile_state[result.local_tile];
        results.push_back(result);
      end
    end
  endfunction

  // A core reset drops every open range and every write in flight, and
  // their tiles may hold any mix of old and new state afterwards.
  function automatic void model_reset();
    foreach (open_ranges[i]) model_forget(int'(open_ranges[i].first), int'(open_ranges[i].last));
    foreach (unsettled[i]) model_forget(unsettled[i], unsettled[i]);
    open_ranges.delete();
    write_line.delete();
    lookup_line.delete();
    results.delete();
    unsettled.delete();
    last_write   = -100;
    range_before = 1'b0;
    write_before = 1'b0;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================
  // Outputs are sampled at the falling edge, so each sample holds the value
  // that the slice registered for the current cycle.
  function automatic void check_cycle();
    bit reset_before;

    reset_before = !core_rst_n;

    // port register during reset
    if (armed && reset_before && l2w_ready) fail("l2w_ready high in the cycle after reset was asserted");
    if (armed && reset_age >= 2) begin
      if (ret_valid) fail("ret_valid high during reset");
      if (lkp_state_valid) fail("lkp_state_valid high during reset");
      if (bist_busy) fail("bist_busy high during reset");
    end
    if (!armed) return;

    // idle
    if (range_before && idle) fail("idle high after a cycle with an open range");
    if (write_before && idle) fail("idle high after a cycle with a write in flight");
    if (quiet_count >= QUIET_CYCLES && !idle) begin
      fail($sformatf("idle low after %0d cycles with no open range and no write", quiet_count));
    end

    // retirements
    if (ret_valid) begin
      if (open_ranges.size() == 0) begin
        fail($sformatf("retirement of slot %0d with no open range", ret_slot));
      end else begin
        subrange_t oldest;
        oldest = open_ranges.pop_front();
        if (ret_slot != oldest.slot) begin
          fail($sformatf("retired slot %0d, oldest open range has slot %0d", ret_slot, oldest.slot));
        end
        retire_cycles.push_back(cycle);
        retirements++;
      end
    end

    // write port
    if (bist_busy_before && l2w_ready) fail("l2w_ready high while BIST runs");
    if (quiet_count >= QUIET_CYCLES && !bist_busy && !bist_busy_before && !l2w_ready) begin
      fail("l2w_ready low with an empty write buffer");
    end

    // lookup results
    if (results.size() != 0 && results[0].due < cycle) begin
      fail($sformatf("lookup result due in cycle %0d was skipped", results[0].due));
      void'(results.pop_front());
    end
    if (results.size() != 0 && results[0].due == cycle) begin
      result_t result;
      result = results.pop_front();
      if (!lkp_state_valid) begin
        fail($sformatf("no result for the lookup of tile 0x%04h", result.local_tile));
      end else begin
        lookups_checked++;
        if (result.known && lkp_state !== result.state) begin
          fail($sformatf("lookup of tile 0x%04h returned %h, expected %h", result.local_tile, lkp_state, result.state));
        end
      end
    end else if (lkp_state_valid) begin
      fail($sformatf("lkp_state_valid high with no lookup %0d cycles before", LOOKUP_LATENCY));
    end
    if (!lkp_state_valid && lkp_state != 4'h0) fail($sformatf("lkp_state %h without a result", lkp_state));

    // BIST status
    if (!bist_started && bist_busy) fail("bist_busy high with no start");
    if (!bist_busy && !bist_busy_before && bist_started && reset_age == 0 && bist_fail != bist_fail_before) begin
      fail($sformatf("bist_fail changed from %b to %b outside a BIST run", bist_fail_before, bist_fail));
    end
    bist_busy_before = bist_busy;
    bist_fail_before = bist_fail;

    // A subrange driven in this cycle counts as open from the next one.
    range_before = open_ranges.size() != 0;
    write_before = last_write >= cycle - WRITE_STAGES;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // At each falling edge the outputs are checked and tick is signalled, and a
  // quarter period later the inputs of the cycle are driven. Tests act at
  // tick, so a request pushed there is driven in that cycle.
  event tick;

  always @(negedge core_clk) begin
    check_cycle();
    -> tick;
    #(period_ns / 4.0);
    drive_cycle();
  end

  function automatic void drive_cycle();
    bit accepted;
    bit quiet;
    bit high_before;

    // reset
    high_before = core_rst_n;
    if (reset_request && core_rst_n) model_reset();
    core_rst_n = !reset_request;
    if (reset_request) begin
      reset_age++;
      if (reset_age >= 3) armed = 1'b1;
    end else begin
      reset_age = 0;
    end

    // subrange
    sub_valid = sub_queue.size() != 0;
    if (sub_valid) begin
      subrange_t range;
      range = sub_queue.pop_front();
      open_ranges.push_back(range);
      model_clear(range);
      {sub_first, sub_last, sub_code, sub_slot} = range;
    end else begin
      {sub_first, sub_last, sub_code, sub_slot} = '0;
    end

    // L2 write
    l2w_valid = write_queue.size() != 0;
    l2w_data  = l2w_valid ? write_queue[0] : '0;
    accepted  = l2w_valid && l2w_ready && armed;
    if (accepted) begin
      write_t write;
      write.accepted = cycle;
      write.data     = write_queue.pop_front();
      write_line.push_back(write);
      writes_accepted++;
      if (is_own(write.data[39:8])) begin
        last_write = cycle;
        unsettled.push_back(local_tile_of(write.data[39:8]));
      end
    end

    // lookup
    lkp_valid = 1'b0;
    lkp_addr  = '0;
    if (lookup_queue.size() != 0) begin
      lookup_t lookup;
      logic [32:0] request;
      request         = lookup_queue.pop_front();
      lkp_valid       = request[32];
      lkp_addr        = request[31:0];
      lookup.issued   = cycle;
      lookup.address  = request[31:0];
      lookup.answered = lkp_valid && core_rst_n && high_before && !bist_busy && is_own(request[31:0]) && armed;
      lookup_line.push_back(lookup);
    end

    // BIST start pulse
    bist_start = start_request;
    if (start_request) bist_started = 1'b1;
    start_request = 1'b0;

    model_order(cycle);

    // quiet cycles: no open range, no write, no subrange, no reset
    quiet = core_rst_n && !sub_valid && !accepted && (open_ranges.size() == 0) && !bist_start;
    quiet_count = quiet ? quiet_count + 1 : 0;
    if (quiet_count >= QUIET_CYCLES) unsettled.delete();
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic void push_subrange(int first, int last, logic [3:0] code, logic [4:0] slot);
    subrange_t range;
    range.first = first[13:0];
    range.last  = last[13:0];
    range.code  = code;
    range.slot  = slot;
    sub_queue.push_back(range);
  endfunction

  function automatic void push_write(logic [31:0] address, logic [3:0] state, logic [3:0] mask);
    write_queue.push_back(l2_write(address, state, mask));
  endfunction

  function automatic void push_lookup(logic [31:0] address);
    lookup_queue.push_back({1'b1, address});
  endfunction

  // Waits until every range has retired, every write has drained and idle
  // is high, and fails past the limit.
  task automatic wait_idle(string label, int limit);
    int waited;
    waited = 0;
    while (!(idle && quiet_count >= 2 && sub_queue.size() == 0 && write_queue.size() == 0
             && lookup_queue.size() == 0 && results.size() == 0 && open_ranges.size() == 0)) begin
      if (waited >= limit) begin
        fail($sformatf("%s: slice not idle after %0d cycles", label, limit));
        return;
      end
      @(tick);
      waited++;
    end
  endtask

  task automatic lookup_tiles(int first, int last);
    for (int t = first; t <= last; t++) push_lookup(own_tile(t));
    while (lookup_queue.size() != 0) @(tick);
    wait_cycles(LOOKUP_LATENCY + 2);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // full-window subrange with no other traffic
  task automatic test_sweep();
    longint presented;
    longint taken;
    int     first_index;
    wait_idle("sweep start", 100);
    first_index = retire_cycles.size();
    presented   = cycle;
    push_subrange(0, SLICE_TILES - 1, 4'd9, 5'd3);
    wait_idle("sweep", 600);
    if (retire_cycles.size() != first_index + 1) begin
      fail("sweep: range did not retire");
      return;
    end
    taken = retire_cycles[first_index] - presented;
    note($sformatf("full-window sweep retired %0d cycles after its subrange", taken));
    if (taken > SWEEP_CYCLES + SWEEP_SLACK) begin
      fail($sformatf("sweep took %0d cycles, over %0d", taken, SWEEP_CYCLES + SWEEP_SLACK));
    end

    // second sweep with lookups and writes under it
    push_subrange(0, SLICE_TILES - 1, 4'd10, 5'd4);
    for (int i = 0; i < 24; i++) begin
      wait_cycles(9);
      push_lookup(own_tile(random_below(SLICE_TILES)));
      if (i % 4 == 0) push_write(own_tile(random_below(SLICE_TILES)), 4'(random32()), 4'(random32()));
    end
    wait_idle("sweep with traffic", 800);
    lookup_tiles(0, 63);
    lookup_tiles(SLICE_TILES - 64, SLICE_TILES - 1);
  endtask

  // idle low for a write and for a short range, high again after each
  task automatic test_idle();
    longint start;
    bit     seen_low;
    wait_idle("idle start", 100);

    seen_low = 1'b0;
    push_write(own_tile(16'h0123), 4'h2, 4'h3);
    start = cycle;
    while (cycle - start < QUIET_CYCLES) begin
      @(tick);
      if (!idle) seen_low = 1'b1;
    end
    if (!seen_low) fail("idle never went low for a write");
    wait_idle("idle after a write", QUIET_CYCLES);

    seen_low = 1'b0;
    push_subrange(16'h0200, 16'h020F, 4'd11, 5'd5);
    start = cycle;
    while (open_ranges.size() != 0 || sub_queue.size() != 0 || cycle - start < 4) begin
      @(tick);
      if (!idle) seen_low = 1'b1;
      if (cycle - start > 100) break;
    end
    if (!seen_low) fail("idle never went low for a range");
    wait_idle("idle after a range", QUIET_CYCLES);
  endtask

  // L2 partial writes, lookups beside them, writes for other slices
  task automatic test_partial_write();
    int tile_a;
    int tile_b;
    wait_idle("partial write start", 100);
    tile_a = 16'h0345;
    tile_b = 16'h0346;

    // masked bits, then lookups in the same and the following cycles
    push_write(own_tile(tile_a), 4'b0101, 4'b0011);
    push_lookup(own_tile(tile_a));
    push_lookup(own_tile(tile_a));
    push_lookup(own_tile(tile_a));
    wait_cycles(1);
    push_write(own_tile(tile_a), 4'b0110, 4'b1100);
    push_write(own_tile(tile_b), 4'b1111, 4'b0001);
    push_write(own_tile(tile_b), 4'b0000, 4'b0000);
    for (int i = 0; i < 8; i++) push_lookup(own_tile(i % 2 == 0 ? tile_a : tile_b));

    // writes and lookups that are not for this slice
    push_write(tile_address(WINDOW, UNIT, int'(SLICE) ^ 1, tile_b), 4'h7, 4'hF);
    push_write(tile_address(WINDOW, !UNIT, int'(SLICE), tile_b), 4'h7, 4'hF);
    push_write(tile_address(WINDOW + 14'd1, UNIT, int'(SLICE), tile_b), 4'h7, 4'hF);
    push_lookup(tile_address(WINDOW, UNIT, int'(SLICE) ^ 2, tile_b));
    push_lookup(tile_address(WINDOW - 14'd1, UNIT, int'(SLICE), tile_b));
    push_lookup(own_tile(tile_b));
    wait_idle("partial writes", 200);
    lookup_tiles(tile_a - 1, tile_b + 1);

    // back-to-back writes over two words, then read back
    for (int i = 0; i < 12; i++) begin
      push_write(own_tile(16'h0400 + random_below(32)), 4'(random32()), 4'(random32()));
    end
    wait_idle("write burst", 200);
    lookup_tiles(16'h0400, 16'h041F);
  endtask

  // clear over part of a word, writes to its other tiles around it
  task automatic test_partial_clear();
    wait_idle("partial clear start", 100);
    for (int offset = -6; offset <= 8; offset++) begin
      int position;
      position = offset + 6;
      if (offset == 0) push_subrange(16'h0505, 16'h053A, 4'd12, 5'd7);
      case (position % 3)
        0:       push_write(own_tile(16'h0500 + position / 3), 4'(position), 4'hF);
        1:       push_write(own_tile(16'h053B + position / 3), 4'(position), 4'hF);
        default: push_write(own_tile(16'h0506 + position), 4'(position), 4'b0101);
      endcase
      wait_cycles(1);
    end
    wait_idle("partial clear", 400);
    lookup_tiles(16'h0500, 16'h053F);
  endtask

  // whole-word ranges of one bank in consecutive cycles
  // A long range holds bank 0 while up to eleven one-word ranges of that bank
  // queue behind it. The bank takes each next range with no idle cycle, so
  // the short ranges retire in consecutive cycles. Bursts of 12 and 11
  // entries alternate, so the ring starts every burst size at every entry.
  task automatic test_back_to_back();
    int first_index;
    int singles;
    int chunk;
    for (int burst = 0; burst < 2 * SB_DEPTH; burst++) begin
      wait_idle("back to back start", 100);
      first_index = retire_cycles.size();
      singles     = (burst % 2 == 0) ? SB_DEPTH - 1 : SB_DEPTH - 2;
      push_subrange(16'h1900, 16'h1CFF, 4'(8 + burst % 8), 5'(burst));
      for (int k = 0; k < singles; k++) begin
        chunk = 4 * (120 + k);
        push_subrange(chunk * 16, chunk * 16 + 15, 4'(15 - (burst + k) % 8), 5'(k));
      end
      wait_idle("back to back", 200);
      if (retire_cycles.size() != first_index + singles + 1) begin
        fail($sformatf("back to back: %0d of %0d ranges of burst %0d retired",
                       retire_cycles.size() - first_index, singles + 1, burst));
        return;
      end
      for (int k = 2; k <= singles; k++) begin
        if (retire_cycles[first_index + k] != retire_cycles[first_index + k - 1] + 1) begin
          fail($sformatf("back to back: burst %0d range %0d retired %0d cycles after range %0d", burst, k,
                         retire_cycles[first_index + k] - retire_cycles[first_index + k - 1], k - 1));
        end
      end
    end
    lookup_tiles(4 * 120 * 16, 4 * 120 * 16 + 15);
    lookup_tiles(4 * 130 * 16, 4 * 130 * 16 + 15);
    lookup_tiles(16'h1CF0, 16'h1CFF);
  endtask

  // core reset in mid-sweep, then a write and a lookup in the first cycle
  task automatic test_reset();
    int waited;
    wait_idle("reset start", 100);
    push_subrange(0, SLICE_TILES - 1, 4'd13, 5'd20);
    wait_cycles(40);
    reset_request = 1'b1;
    wait_cycles(6);
    push_write(own_tile(16'h0777), 4'h3, 4'hF);
    reset_request = 1'b0;
    waited = 0;
    while (!l2w_ready && waited < 10) begin
      @(tick);
      waited++;
    end
    if (!l2w_ready) fail("l2w_ready stayed low after reset");
    push_lookup(own_tile(16'h0777));
    push_lookup(own_tile(16'h0777));
    wait_idle("after reset", 100);
    lookup_tiles(16'h0776, 16'h0778);

    // the ring starts again from empty
    push_subrange(16'h0800, 16'h081F, 4'd14, 5'd21);
    wait_idle("range after reset", 100);
    lookup_tiles(16'h0800, 16'h081F);
  endtask

  // BIST: ports held while it runs, every tile 0 afterwards
  task automatic test_bist();
    longint start;
    wait_idle("BIST start", 100);
    start_request = 1'b1;
    start = cycle;
    while (!bist_busy && cycle - start <= BIST_START) @(tick);
    if (!bist_busy) begin
      fail($sformatf("bist_busy not high within %0d cycles of the start", BIST_START));
      return;
    end
    push_write(own_tile(16'h0901), 4'h5, 4'hF);
    for (int i = 0; i < 8; i++) push_lookup(own_tile(16'h0900 + i));
    while (bist_busy && cycle - start <= BIST_CYCLES) @(tick);
    if (bist_busy) begin
      fail($sformatf("BIST still busy after %0d cycles", BIST_CYCLES));
      return;
    end
    note($sformatf("BIST ran %0d cycles", cycle - start));
    if (bist_fail != 4'h0) fail($sformatf("bist_fail %b on fault-free banks", bist_fail));
    for (int t = 0; t < SLICE_TILES; t++) begin
      tile_state[t] = 4'h0;
      tile_known[t] = 1'b1;
    end
    wait_idle("after BIST", 100);
    lookup_tiles(16'h0900, 16'h090F);
    lookup_tiles(SLICE_TILES - 16, SLICE_TILES - 1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int seed;
    errors           = 0;
    quiet_count      = 0;
    reset_age        = 0;
    armed            = 1'b0;
    range_before     = 1'b0;
    write_before     = 1'b0;
    bist_busy_before = 1'b0;
    bist_fail_before = '0;
    bist_started     = 1'b0;
    lookups_checked  = 0;
    writes_accepted  = 0;
    retirements      = 0;
    last_write       = -100;
    start_request    = 1'b0;
    reset_request    = 1'b1;
    for (int t = 0; t < SLICE_TILES; t++) tile_known[t] = 1'b0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);

    core_rst_n = 1'b0;
    slice_id   = SLICE;
    cfg_window = WINDOW;
    cfg_unit   = UNIT;
    sub_valid  = 1'b0;
    sub_first  = '0;
    sub_last   = '0;
    sub_code   = '0;
    sub_slot   = '0;
    l2w_valid  = 1'b0;
    l2w_data   = '0;
    lkp_valid  = 1'b0;
    lkp_addr   = '0;
    bist_start = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    wait_cycles(RESET_CYCLES);
    reset_request = 1'b0;

    test_sweep();
    test_idle();
    test_partial_write();
    test_partial_clear();
    test_back_to_back();
    test_reset();
    test_bist();

    wait_idle("end", 200);
    if (lookups_checked < 200) fail($sformatf("only %0d lookup results were checked", lookups_checked));
    note($sformatf("%0d lookup results, %0d retirements and %0d writes checked, %0d errors",
                   lookups_checked, retirements, writes_accepted, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
