// ==========================================================================
// fcu_tb.sv : self-checking top-level testbench of Ashuelot-FCU
// ==========================================================================

`timescale 1ns / 1ps

module fcu_tb;
  import fcu_tb_pkg::*;

  // ==========================================================================
  // Ports of the unit
  // ==========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         cfg_phase;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [95:0]  cmd_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [15:0]  cpl_data;

  logic [7:0]   l2w_valid;
  logic [7:0]   l2w_ready;
  logic [319:0] l2w_data;
  logic [7:0]   lkp_valid;
  logic [255:0] lkp_addr;
  logic [31:0]  lkp_state;
  logic [7:0]   lkp_state_valid;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  fcu_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_phase       (cfg_phase),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .l2w_valid       (l2w_valid),
    .l2w_ready       (l2w_ready),
    .l2w_data        (l2w_data),
    .lkp_valid       (lkp_valid),
    .lkp_addr        (lkp_addr),
    .lkp_state       (lkp_state),
    .lkp_state_valid (lkp_state_valid),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int     model_errors;
  int     lookups_checked;
  int     completions_checked;
  int     clears_open;
  longint model_cycle;

  fcu_ref_model u_model (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_phase           (cfg_phase),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .l2w_valid           (l2w_valid),
    .l2w_ready           (l2w_ready),
    .l2w_data            (l2w_data),
    .lkp_valid           (lkp_valid),
    .lkp_addr            (lkp_addr),
    .lkp_state           (lkp_state),
    .lkp_state_valid     (lkp_state_valid),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .error_count         (model_errors),
    .lookups_checked     (lookups_checked),
    .completions_checked (completions_checked),
    .clears_open         (clears_open),
    .cycle               (model_cycle)
  );

  // ==========================================================================
  // Clock and run options
  // ==========================================================================
  localparam longint WATCHDOG_CYCLES = 120000;

  real    period_ns;
  string  test_name;
  int     seed;
  int     errors;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The functional constraints leave scan_in without a setup check, since
  // no run shifts: scan_en stays low in every run.
  scan_held_low: assert property (@(posedge core_clk) scan_en == 1'b0);

  // ==========================================================================
  // Port sampler
  // ==========================================================================
  // Sampled at each core_clk rising edge with the values of the cycle that
  // the edge ends. The stimulus reads them at the following falling edge.
  longint cycle;
  real    edge_ns;
  bit     cmd_taken;
  bit     cmd_stalled;
  bit [7:0] l2w_taken;
  bit [7:0] l2w_ready_seen;
  bit     cpl_taken;
  bit [15:0] cpl_seen;
  bit [7:0] lkp_valid_seen;
  bit [31:0] lkp_state_seen;
  bit     cfg_edge;
  bit     aw_taken;
  bit     w_taken;
  bit     b_taken;
  bit     ar_taken;
  bit     r_taken;
  bit [1:0]  b_resp_seen;
  bit [1:0]  r_resp_seen;
  bit [31:0] r_data_seen;
  bit        r_valid_seen;
  bit        b_valid_seen;

  // port trace for a window of cycles, +trace_from=N +trace_to=M
  longint trace_from;
  longint trace_to;

  initial begin
    cycle      = 0;
    edge_ns    = 0.0;
    trace_from = -1;
    trace_to   = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge core_clk) begin
    edge_ns        = $realtime;
    cmd_taken      = cmd_valid && cmd_ready;
    cmd_stalled    = cmd_valid && !cmd_ready;
    l2w_taken      = l2w_valid & l2w_ready;
    l2w_ready_seen = l2w_ready;
    cpl_taken      = cpl_valid && cpl_ready;
    cpl_seen       = cpl_data;
    lkp_valid_seen = lkp_state_valid;
    lkp_state_seen = lkp_state;
    cfg_edge       = cfg_phase;
    aw_taken       = cfg_phase && axi_awvalid && axi_awready;
    w_taken        = cfg_phase && axi_wvalid && axi_wready;
    b_taken        = cfg_phase && axi_bvalid && axi_bready;
    ar_taken       = cfg_phase && axi_arvalid && axi_arready;
    r_taken        = cfg_phase && axi_rvalid && axi_rready;
    b_valid_seen   = axi_bvalid;
    r_valid_seen   = axi_rvalid;
    b_resp_seen    = axi_bresp;
    r_resp_seen    = axi_rresp;
    r_data_seen    = axi_rdata;
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("TRACE %0d rst %b%b phase %b cmd %b%b cpl %b%b l2w %h/%h lkp %h -> %h/%h aw %b%b w %b%b b %b%b ar %b%b r %b%b",
               cycle, core_rst_n, cfg_rst_n, cfg_phase, cmd_valid, cmd_ready, cpl_valid, cpl_ready,
               l2w_valid, l2w_ready, lkp_valid, lkp_state_valid, lkp_state, axi_awvalid, axi_awready,
               axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid, axi_rready);
    end
    cycle          = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog, test %s did not end", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Traffic engine
  // ==========================================================================
  // At each falling edge the engine retires what the last rising edge took,
  // signals tick, and a quarter period later drives the next cycle's inputs.
  // Tests act at tick, so a request pushed there is driven in that cycle.
  event tick;

  localparam int GEN_OFF    = 0;
  localparam int GEN_WINDOW = 1;
  localparam int GEN_POOL   = 2;
  localparam int GEN_WATCH  = 3;
  localparam int GEN_SWEEP  = 4;

  localparam int CLEARS_OFF    = 0;
  localparam int CLEARS_RANDOM = 1;
  localparam int CLEARS_KEEP   = 2;

  localparam int CPL_LOW    = 0;
  localparam int CPL_HIGH   = 1;
  localparam int CPL_RANDOM = 2;

  logic [95:0] cmd_queue [$];
  logic [39:0] write_queue [SLICES][$];
  logic [32:0] lookup_queue [SLICES][$];
  logic [31:0] watch_list [SLICES][$];
  int          watch_next [SLICES];

  int write_mode [SLICES];
  int write_percent [SLICES];
  int lookup_mode [SLICES];
  int lookup_percent [SLICES];
  int clear_mode;
  int clear_percent;
  int cpl_mode;
  int cpl_percent;
  bit safe_values;

  int     cmd_accepted;
  longint cmd_accept_cycle;
  real    cmd_accept_ns;
  int     l2w_accepted [SLICES];
  longint l2w_accept_cycle [SLICES];
  int     completions;
  longint completion_cycle [$];
  real    completion_ns [$];
  bit     count_writes;
  longint counted_writes;
  bit     record_writes;
  logic [31:0] written [SLICES][$];
  bit          record_taken;
  logic [39:0] taken_writes [SLICES][$];
  longint      taken_edges [SLICES][$];

  logic [7:0]  next_tag;
  bit   [31:0] table_values [8];
  bit          cfg_unit;
  bit   [13:0] cfg_window;
  int          pool_chunks [$];
  logic [63:0] random_state;

  always @(negedge core_clk) begin
    retire();
    -> tick;
    #(period_ns / 4.0);
    apply();
  end

  function automatic void retire();
    if (cmd_taken) begin
      void'(cmd_queue.pop_front());
      cmd_accepted++;
      cmd_accept_cycle = cycle - 1;
      cmd_accept_ns    = edge_ns;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (l2w_taken[s]) begin
        if (record_writes) written[s].push_back(write_queue[s][0][39:8]);
        if (record_taken) begin
          taken_writes[s].push_back(write_queue[s][0]);
          taken_edges[s].push_back(cycle - 1);
        end
        void'(write_queue[s].pop_front());
        l2w_accepted[s]++;
        l2w_accept_cycle[s] = cycle - 1;
      end
    end
    if (count_writes) counted_writes += $countones(l2w_taken);
    if (cpl_taken) begin
      completions++;
      completion_cycle.push_back(cycle - 1);
      completion_ns.push_back(edge_ns);
    end
  endfunction

  function automatic void apply();
    logic [32:0] lookup;

    if (clear_mode == CLEARS_KEEP && cmd_queue.size() == 0) cmd_queue.push_back(random_clear());
    if (clear_mode == CLEARS_RANDOM && cmd_queue.size() == 0 && random_below(100) < clear_percent) begin
      cmd_queue.push_back(random_clear());
    end
    cmd_valid = cmd_queue.size() != 0;
    cmd_data  = cmd_valid ? cmd_queue[0] : '0;

    for (int s = 0; s < SLICES; s++) begin
      if (write_mode[s] != GEN_OFF && write_queue[s].size() == 0 && random_below(100) < write_percent[s]) begin
        write_queue[s].push_back(random_write(s, write_mode[s]));
      end
      l2w_valid[s]           = write_queue[s].size() != 0;
      l2w_data[40*s +: 40]   = l2w_valid[s] ? write_queue[s][0] : '0;
    end

    for (int s = 0; s < SLICES; s++) begin
      lookup = '0;
      if (lookup_queue[s].size() != 0) begin
        lookup = lookup_queue[s].pop_front();
      end else if (lookup_mode[s] == GEN_WATCH && watch_list[s].size() != 0) begin
        watch_next[s] = (watch_next[s] + 1) % watch_list[s].size();
        lookup = {1'b1, watch_list[s][watch_next[s]]};
      end else if (lookup_mode[s] != GEN_OFF && random_below(100) < lookup_percent[s]) begin
        lookup = {1'b1, random_lookup(s, lookup_mode[s])};
      end
      lkp_valid[s]          = lookup[32];
      lkp_addr[32*s +: 32]  = lookup[32] ? lookup[31:0] : '0;
    end

    case (cpl_mode)
      CPL_LOW:  cpl_ready = 1'b0;
      CPL_HIGH: cpl_ready = 1'b1;
      default:  cpl_ready = random_below(100) < cpl_percent;
    endcase
  endfunction

  // ==========================================================================
  // Random requests
  // ==========================================================================
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [31:0] window_base();
    return {cfg_window, 18'b0};
  endfunction

  function automatic logic [31:0] row_base(int chunk);
    logic [9:0] chunk_bits;
    chunk_bits = chunk[9:0];
    return {cfg_window, chunk_bits, 8'h00};
  endfunction

  function automatic logic [31:0] tile(int slice, int local_tile);
    return tile_address(cfg_window, cfg_unit, slice, local_tile);
  endfunction

  function automatic int pool_chunk();
    return pool_chunks[random_below(pool_chunks.size())];
  endfunction

  // pool tile, sometimes a foreign one
  function automatic logic [31:0] pool_address(int slice, bit foreign_allowed);
    logic [31:0] address;
    address = tile(slice, pool_chunk() * 16 + random_below(16));
    if (foreign_allowed && random_below(100) < 8) begin
      case (random_below(4))
        0: address[6:4]   = address[6:4] + 3'(1 + random_below(7));
        1: address[7]     = ~address[7];
        2: address[31:18] = address[31:18] + 14'(1 + random_below(3));
        default: address  = random32();
      endcase
    end
    return address;
  endfunction

  // Words 0 and 1 of each bank are left to the sweep tests.
  function automatic logic [39:0] sweep_write(int slice);
    int word;
    word = 2 + random_below(254);
    return l2_write(tile(slice, (4 * word + random_below(4)) * 16 + random_below(16)), 4'(random32()), 4'hF);
  endfunction

  function automatic logic [39:0] random_write(int slice, int mode);
    logic [31:0] address;
    logic [3:0]  mask;
    if (mode == GEN_SWEEP) return sweep_write(slice);
    if (mode == GEN_WINDOW) address = tile(slice, random_below(SLICE_TILES));
    else address = pool_address(slice, 1'b1);
    mask = 4'(random32());
    if (mask == 4'h0 && random_below(4) != 0) mask = 4'hF;
    return l2_write(address, 4'(random32()), mask);
  endfunction

  function automatic logic [31:0] random_lookup(int slice, int mode);
    if (mode == GEN_WINDOW) return tile(slice, random_below(SLICE_TILES));
    return pool_address(slice, 1'b1);
  endfunction

  function automatic logic [31:0] random_value();
    if (safe_values) return random_below(3) == 0 ? 32'hFEED_0001 : 32'h0000_0000;
    if (random_below(100) < 8) return random32();
    return table_values[random_below(8)];
  endfunction

  function automatic logic [95:0] random_clear();
    logic [31:0] base;
    logic [23:0] count;
    int          kind;
    int          chunk;
    kind  = random_below(100);
    chunk = pool_chunk();
    if (kind < 50) begin
      base  = row_base(chunk) + 32'(random_below(256));
      count = 24'(1 + random_below(700));
    end else if (kind < 62) begin
      base  = row_base(chunk & ~3);
      count = 24'(1024 * (1 + random_below(4)));
    end else if (kind < 72) begin
      base  = tile(random_below(SLICES), chunk * 16);
      count = 24'(1 + random_below(16));
    end else if (kind < 80) begin
      base  = window_base() - 32'(random_below(2048));
      count = 24'(1 + random_below(4096));
    end else if (kind < 85) begin
      base  = window_base() + 32'(WINDOW_TILES - 1024 + random_below(1024));
      count = 24'(1 + random_below(4096));
    end else if (kind < 90) begin
      base  = row_base(chunk) + 32'(random_below(256));
      count = 24'h0;
    end else if (kind < 97) begin
      base  = window_base() + 32'(random_below(WINDOW_TILES));
      count = 24'(random_below(65536));
    end else begin
      base  = window_base();
      count = 24'(WINDOW_TILES);
    end
    next_tag++;
    return clear_command(next_tag, random_value(), base, count);
  endfunction

  // ==========================================================================
  // Bench helpers
  // ==========================================================================
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic void push_clear(logic [31:0] value, logic [31:0] base, logic [23:0] count);
    next_tag++;
    cmd_queue.push_back(clear_command(next_tag, value, base, count));
  endfunction

  function automatic void push_write(int slice, logic [31:0] address, logic [3:0] state, logic [3:0] mask);
    write_queue[slice].push_back(l2_write(address, state, mask));
  endfunction

  function automatic void push_lookup(int slice, logic [31:0] address);
    lookup_queue[slice].push_back({1'b1, address});
  endfunction

  function automatic void stop_traffic();
    clear_mode = CLEARS_OFF;
    for (int s = 0; s < SLICES; s++) begin
      write_mode[s]  = GEN_OFF;
      lookup_mode[s] = GEN_OFF;
      watch_list[s].delete();
    end
  endfunction

  function automatic void start_traffic(int clears, int writes, int lookups, int completions_taken);
    clear_mode    = clears > 0 ? CLEARS_RANDOM : CLEARS_OFF;
    clear_percent = clears;
    for (int s = 0; s < SLICES; s++) begin
      write_mode[s]     = GEN_POOL;
      write_percent[s]  = writes;
      lookup_mode[s]    = GEN_POOL;
      lookup_percent[s] = lookups;
    end
    cpl_mode    = CPL_RANDOM;
    cpl_percent = completions_taken;
  endfunction

  function automatic bit queues_empty();
    bit empty;
    empty = cmd_queue.size() == 0;
    for (int s = 0; s < SLICES; s++) begin
      empty &= write_queue[s].size() == 0 && lookup_queue[s].size() == 0;
    end
    return empty;
  endfunction

  task automatic wait_clear_taken(int accepted_before, int limit);
    int waited;
    waited = 0;
    while (cmd_accepted <= accepted_before) begin
      @(tick);
      if (++waited > limit) begin
        fail($sformatf("clear command not accepted within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_writes_taken(int limit);
    int  waited;
    bit  pending;
    waited = 0;
    do begin
      pending = 1'b0;
      for (int s = 0; s < SLICES; s++) pending |= write_queue[s].size() != 0;
      if (pending) begin
        @(tick);
        if (++waited > limit) begin
          fail($sformatf("L2 writes not accepted within %0d cycles", limit));
          return;
        end
      end
    end while (pending);
  endtask

  task automatic wait_completions(int count, int limit);
    int waited;
    waited = 0;
    while (completions < count) begin
      @(tick);
      if (++waited > limit) begin
        fail($sformatf("%0d completions seen, %0d expected within %0d cycles", completions, count, limit));
        return;
      end
    end
  endtask

  // all requests taken, clears completed
  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    if (cpl_mode != CPL_HIGH) cpl_mode = CPL_HIGH;
    while (!queues_empty() || clears_open != 0) begin
      @(tick);
      if (++waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d clears open, %0d clears queued",
                       limit, clears_open, cmd_queue.size()));
        return;
      end
    end
    wait_cycles(LOOKUP_LATENCY + 8);
  endtask

  task automatic wait_lookups_drained();
    bit pending;
    do begin
      pending = 1'b0;
      for (int s = 0; s < SLICES; s++) pending |= lookup_queue[s].size() != 0;
      if (pending) @(tick);
    end while (pending);
    wait_cycles(LOOKUP_LATENCY + 2);
  endtask

  // Lookups to one bank in every cycle stop that bank's sweep, so the
  // watches end before the unit is waited on.
  task automatic settle(int watched, int limit);
    wait_cycles(watched);
    unwatch();
    wait_quiet(limit);
  endtask

  task automatic clear_now(logic [31:0] value, logic [31:0] base, logic [23:0] count);
    push_clear(value, base, count);
    wait_quiet(4000);
  endtask

  task automatic init_window(int entry);
    clear_now(table_values[entry], window_base(), 24'(WINDOW_TILES));
  endtask

  // every tile of the chunks
  task automatic probe_chunks(int first, int last);
    for (int c = first; c <= last; c++) begin
      for (int t = 0; t < 16; t++) begin
        for (int s = 0; s < SLICES; s++) push_lookup(s, tile(s, c * 16 + t));
      end
    end
    wait_lookups_drained();
  endtask

  task automatic probe_random(int per_slice);
    for (int i = 0; i < per_slice; i++) begin
      for (int s = 0; s < SLICES; s++) push_lookup(s, tile(s, random_below(SLICE_TILES)));
    end
    wait_lookups_drained();
  endtask

  // one tile of every word
  task automatic audit_words(int offset);
    for (int c = 0; c < SLICE_TILES / 16; c++) begin
      for (int s = 0; s < SLICES; s++) push_lookup(s, tile(s, c * 16 + (c * 7 + s * 3 + offset) % 16));
    end
    wait_lookups_drained();
  endtask

  // every tile of every slice
  task automatic audit_tiles();
    for (int t = 0; t < SLICE_TILES; t++) begin
      for (int s = 0; s < SLICES; s++) push_lookup(s, tile(s, t));
    end
    wait_lookups_drained();
  endtask

  // Looks up the tiles on one slice in consecutive cycles and returns each
  // result as {lkp_state_valid, lkp_state}.
  task automatic read_back(int slice, input logic [31:0] addresses [$], output logic [4:0] results [$]);
    longint first;
    longint index;
    results.delete();
    wait_lookups_drained();
    first = cycle;
    foreach (addresses[i]) push_lookup(slice, addresses[i]);
    while (results.size() < addresses.size() && cycle <= first + addresses.size() + LOOKUP_LATENCY + 1) begin
      @(tick);
      index = cycle - 1 - LOOKUP_LATENCY - first;
      if (index >= 0 && index < addresses.size()) results.push_back({lkp_valid_seen[slice], lkp_state_seen[4*slice +: 4]});
    end
  endtask

  task automatic probe_pool();
    foreach (pool_chunks[i]) probe_chunks(pool_chunks[i], pool_chunks[i]);
  endtask

  function automatic void make_pool(int spread, int block);
    int start;
    pool_chunks.delete();
    for (int i = 0; i < spread; i++) pool_chunks.push_back(random_below(1024));
    start = random_below(1024 - block);
    for (int i = 0; i < block; i++) pool_chunks.push_back(start + i);
  endfunction

  function automatic void watch(int slice, logic [31:0] address);
    watch_list[slice].push_back(address);
    lookup_mode[slice] = GEN_WATCH;
  endfunction

  function automatic void unwatch();
    for (int s = 0; s < SLICES; s++) begin
      watch_list[s].delete();
      if (lookup_mode[s] == GEN_WATCH) lookup_mode[s] = GEN_OFF;
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite tasks
  // ==========================================================================
  // The port runs on cfg_clk. Inputs change at the falling edge after a
  // core_clk edge that ended a cycle with cfg_phase high, and the outputs
  // are those sampled at that edge.
  task automatic cfg_wait();
    int waited;
    waited = 0;
    do begin
      @(tick);
      waited++;
    end while (!cfg_edge && waited < 80);
    if (!cfg_edge) fail("cfg_phase stayed low for 80 cycles");
  endtask

  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int aw_delay, input int w_delay, input int b_delay, input int limit,
                                output logic [1:0] resp, output bit done);
    bit aw_done;
    bit w_done;
    int edges;
    aw_done = 1'b0;
    w_done  = 1'b0;
    done    = 1'b0;
    edges   = 0;
    resp    = 2'b11;
    cfg_wait();
    while (!done && edges <= limit) begin
      axi_awvalid = !aw_done && edges >= aw_delay;
      axi_awaddr  = address;
      axi_wvalid  = !w_done && edges >= w_delay;
      axi_wdata   = data;
      axi_wstrb   = strobe;
      axi_bready  = edges >= b_delay;
      cfg_wait();
      edges++;
      if (aw_taken) aw_done = 1'b1;
      if (w_taken) w_done = 1'b1;
      if (b_taken) begin
        resp = b_resp_seen;
        done = 1'b1;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
  endtask

  task automatic axi_read_full(input logic [11:0] address, input int r_delay, input int limit,
                               output logic [1:0] resp, output logic [31:0] data, output bit done);
    bit ar_done;
    int edges;
    ar_done = 1'b0;
    done    = 1'b0;
    edges   = 0;
    resp    = 2'b11;
    data    = '0;
    cfg_wait();
    while (!done && edges <= limit) begin
      axi_arvalid = !ar_done;
      axi_araddr  = address;
      axi_rready  = edges >= r_delay;
      cfg_wait();
      edges++;
      if (ar_taken) ar_done = 1'b1;
      if (r_taken) begin
        resp = r_resp_seen;
        data = r_data_seen;
        done = 1'b1;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] resp;
    bit         done;
    axi_write_full(address, data, strobe, 0, 0, 0, 64, resp, done);
    if (!done) fail($sformatf("AXI write to %h got no response", address));
    else if (resp != expected) fail($sformatf("AXI write to %h: response %b, expected %b", address, resp, expected));
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    axi_read_full(address, 0, 64, resp, data, done);
    if (!done) fail($sformatf("AXI read of %h got no response", address));
    else if (resp != expected) fail($sformatf("AXI read of %h: response %b, expected %b", address, resp, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(REG_STATUS, RESP_OKAY, status);
  endtask

  task automatic expect_status(logic [3:0] expected, logic [3:0] care, string when);
    logic [31:0] status;
    read_status(status);
    if (((status[3:0] ^ expected) & care) != 0) begin
      fail($sformatf("STATUS %h %s, expected bits [3:0] %b under mask %b", status, when, expected, care));
    end
  endtask

  task automatic configure(bit unit, logic [13:0] window);
    cfg_unit   = unit;
    cfg_window = window;
    axi_write(REG_CTRL, {31'b0, unit}, 4'hF, RESP_OKAY);
    axi_write(REG_WINDOW, {18'b0, window}, 4'hF, RESP_OKAY);
    for (int i = 0; i < 8; i++) axi_write(REG_CLEAR_VALUE + 12'(4 * i), table_values[i], 4'hF, RESP_OKAY);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    wait_cycles(16);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    wait_cycles(64);
  endtask

  // Holds every port offered, so that each one is tried in the first cycle
  // after a reset ends.
  function automatic void offer_everything();
    clear_mode = CLEARS_KEEP;
    for (int s = 0; s < SLICES; s++) begin
      write_mode[s]     = GEN_POOL;
      write_percent[s]  = 100;
      lookup_mode[s]    = GEN_POOL;
      lookup_percent[s] = 100;
    end
    cpl_mode = CPL_HIGH;
  endfunction

  // first acceptance on each port
  task automatic first_acceptances(longint from, int span, output longint first_clear, output longint first_write [SLICES]);
    first_clear = -1;
    for (int s = 0; s < SLICES; s++) first_write[s] = -1;
    repeat (span) begin
      @(tick);
      if (cycle - 1 >= from) begin
        if (cmd_taken && first_clear < 0) first_clear = cycle - 1;
        for (int s = 0; s < SLICES; s++) begin
          if (l2w_taken[s] && first_write[s] < 0) first_write[s] = cycle - 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // test=workload
  // ==========================================================================
  task automatic test_workload();
    int     done_before;
    int     accepted_before;
    longint first_cycle;
    longint last_cycle;
    longint start_cycle;
    longint end_cycle;
    real    start_ns;
    real    end_ns;

    power_up();
    configure(1'b0, 14'h0155);
    cpl_mode = CPL_HIGH;

    // four back-to-back aligned full-window clears
    done_before = completions;
    for (int i = 0; i < 4; i++) push_clear(table_values[i], window_base(), 24'(WINDOW_TILES));
    wait_completions(done_before + 4, 8000);
    if (completions >= done_before + 4) begin
      first_cycle = completion_cycle[done_before];
      last_cycle  = completion_cycle[done_before + 3];
      $display("FIGURE sweep_tiles_per_cycle %0.3f", 3.0 * SLICE_TILES / real'(last_cycle - first_cycle));
    end
    probe_random(48);

    measure_lookup_latency();

    // power virus
    for (int s = 0; s < SLICES; s++) begin
      write_mode[s]     = GEN_WINDOW;
      write_percent[s]  = 100;
      lookup_mode[s]    = GEN_WINDOW;
      lookup_percent[s] = 100;
    end
    wait_cycles(16);
    done_before     = completions;
    accepted_before = cmd_accepted;
    push_clear(table_values[5], window_base(), 24'(WINDOW_TILES));
    wait_clear_taken(accepted_before, 200);
    start_cycle    = cmd_accept_cycle;
    start_ns       = cmd_accept_ns;
    counted_writes = 0;
    count_writes   = 1'b1;
    wait_completions(done_before + 1, 20000);
    count_writes = 1'b0;
    stop_traffic();
    if (completions >= done_before + 1) begin
      end_cycle = completion_cycle[done_before];
      end_ns    = completion_ns[done_before];
      $display("FIGURE virus_start_ns %0.3f", start_ns);
      $display("FIGURE virus_end_ns %0.3f", end_ns);
      $display("FIGURE virus_write_accept_rate %0.4f", real'(counted_writes) / (8.0 * real'(end_cycle - start_cycle)));
      note($sformatf("power virus from cycle %0d to %0d", start_cycle, end_cycle));
    end
    wait_quiet(4000);
    probe_random(48);
  endtask

  task automatic measure_lookup_latency();
    longint issued;
    int     waited;
    unwatch();
    wait_cycles(8);
    push_lookup(3, tile(3, 1234));
    issued = cycle;
    waited = 0;
    do begin
      @(tick);
      waited++;
    end while (!lkp_valid_seen[3] && waited < 12);
    if (!lkp_valid_seen[3]) begin
      fail("lookup returned no result within 12 cycles");
    end else begin
      $display("FIGURE lookup_latency %0d", cycle - 1 - issued);
      if (cycle - 1 - issued != LOOKUP_LATENCY) fail($sformatf("lookup latency %0d cycles", cycle - 1 - issued));
    end
    wait_cycles(4);
  endtask

  // ==========================================================================
  // test=order
  // ==========================================================================
  int relative_hits;
  int relative_misses;

  // Offers a clear, and on the slices of slice_mask the writes of one tile,
  // so that the first write is accepted k cycles after the clear.
  task automatic clear_and_write(int k, logic [31:0] value, logic [31:0] base, logic [23:0] count,
                                 logic [7:0] slice_mask, int local_tile, logic [3:0] state, logic [3:0] mask);
    int     accepted_before;
    int     written_before [SLICES];
    int     first_slice;
    int     waited;
    longint relative;

    first_slice = 0;
    while (!slice_mask[first_slice]) first_slice++;
    waited = 0;
    while (!(cmd_ready && (l2w_ready & slice_mask) == slice_mask && queues_empty()) && waited < 400) begin
      @(tick);
      waited++;
    end
    accepted_before = cmd_accepted;
    foreach (written_before[s]) written_before[s] = l2w_accepted[s];

    if (k <= 0) begin
      for (int s = 0; s < SLICES; s++) begin
        if (slice_mask[s]) push_write(s, tile(s, local_tile), state, mask);
      end
      if (k < 0) begin
        while (l2w_accepted[first_slice] == written_before[first_slice]) @(tick);
        wait_cycles(-k - 1);
      end
      push_clear(value, base, count);
      wait_clear_taken(accepted_before, 400);
    end else begin
      push_clear(value, base, count);
      wait_clear_taken(accepted_before, 400);
      wait_cycles(k - 1);
      for (int s = 0; s < SLICES; s++) begin
        if (slice_mask[s]) push_write(s, tile(s, local_tile), state, mask);
      end
      while (l2w_accepted[first_slice] == written_before[first_slice]) @(tick);
    end
    relative = l2w_accept_cycle[first_slice] - cmd_accept_cycle;
    if (relative == k) begin
      relative_hits++;
    end else begin
      relative_misses++;
      note($sformatf("write accepted %0d cycles after the clear, %0d intended", relative, k));
    end
    wait_writes_taken(400);
  endtask

  task automatic test_order();
    int          s;
    int          chunk;
    int          row;
    int          accepted_before;
    int          accepted_mark;
    int          ready_low;
    logic [31:0] target;

    power_up();
    configure(1'b1, 14'h2A5A);
    cpl_mode = CPL_HIGH;
    init_window(0);

    // cases O1 to O3, O6 to O9 and O13, around a clear's acceptance
    for (int k = -2; k <= 4; k++) begin
      for (int place = 0; place < 3; place++) begin
        row   = 128 * ((k + 2) % 7);
        chunk = place == 0 ? row : (place == 1 ? row + 33 : row + 63);
        for (int sl = 0; sl < SLICES; sl++) begin
          watch(sl, tile(sl, chunk * 16 + 5));
          if (sl >= SLICES / 2) begin
            watch(sl, tile(sl, chunk * 16 + 11));
            watch(sl, tile(sl, row * 16));
          end
        end
        clear_and_write(k, table_values[1 + (k + 2 + place) % 7], row_base(row), 24'(64 * 256),
                        8'hFF, chunk * 16 + 5, 4'(k + place), 4'b0111 >> place);
        settle(16, 2000);
        for (int sl = 0; sl < SLICES; sl += 3) push_lookup(sl, tile(sl, chunk * 16 + 5));
        wait_lookups_drained();
      end
    end
    probe_chunks(128, 128);

    // cases O4 and O5
    s = 2;
    chunk = 300;
    watch(s, tile(s, chunk * 16 + 4));
    watch(s, tile(s, chunk * 16 + 9));
    push_write(s, tile(s, chunk * 16 + 4), 4'hA, 4'hC);
    push_write(s, tile(s, chunk * 16 + 4), 4'h5, 4'h6);
    push_write(s, tile(s, chunk * 16 + 9), 4'h3, 4'hF);
    push_write(s, tile(s, chunk * 16 + 4), 4'h1, 4'h1);
    push_write(s, tile(s, chunk * 16 + 10), 4'h7, 4'hF);
    push_write(s, tile(s, (chunk + 1) * 16 + 4), 4'h2, 4'hB);
    settle(16, 1000);
    probe_chunks(chunk, chunk + 1);

    // cases O10 and O14
    for (int sl = 0; sl < SLICES; sl++) begin
      watch(sl, tile(sl, 401 * 16 + 3));
      watch(sl, tile(sl, 402 * 16 + 8));
    end
    push_clear(table_values[2], row_base(400), 24'(256 * 8));
    push_clear(table_values[3], row_base(402), 24'(256));
    push_clear(table_values[4], tile(5, 401 * 16 + 3), 24'h1);
    push_clear(table_values[5], window_base(), 24'(WINDOW_TILES / 2));
    push_clear(table_values[6], row_base(900) + 32'h5, 24'h3);
    push_clear(table_values[7], row_base(901), 24'(256));
    settle(16, 2000);
    probe_chunks(399, 403);
    probe_chunks(900, 901);

    // case O11 with overlapping clears
    for (int variant = 0; variant < 4; variant++) begin
      s      = 1 + variant;
      row    = 600 + 32 * variant;
      target = tile(s, (row + 5) * 16 + 7);
      watch(s, target);
      watch(s, tile(s, (row + 5) * 16 + 2));
      accepted_before = cmd_accepted;
      push_clear(table_values[1], row_base(row), 24'(256 * 16));
      wait_clear_taken(accepted_before, 200);
      push_write(s, target, 4'h5, 4'b0101);
      wait_writes_taken(200);
      case (variant)
        0: push_clear(table_values[2], row_base(row), 24'(256 * 16));
        1: push_clear(table_values[2], tile(s, (row + 5) * 16), 24'h10);
        2: push_clear(table_values[2], tile(s, (row + 5) * 16), 24'h4);
        default: push_clear(table_values[2], row_base(row + 5), 24'(256));
      endcase
      settle(16, 2000);
      probe_chunks(row + 4, row + 6);
    end

    // held write older than a later clear
    for (int variant = 0; variant < 2; variant++) begin
      s      = 3 + variant;
      chunk  = 700 + 2 * variant;
      target = tile(s, chunk * 16 + 6);
      watch(s, target);
      watch(s, tile(s, chunk * 16 + 12));
      accepted_before = cmd_accepted;
      push_clear(table_values[3], window_base(), 24'(WINDOW_TILES));
      push_clear(table_values[4], tile(s, chunk * 16), 24'h10);
      wait_clear_taken(accepted_before + 1, 200);
      push_write(s, target, 4'h3, 4'b0101);
      wait_writes_taken(200);
      if (variant == 0) push_clear(table_values[5], tile(s, chunk * 16), 24'h8);
      else push_clear(table_values[5], tile(s, chunk * 16 + 8), 24'h8);
      accepted_mark = cmd_accepted;
      wait_clear_taken(accepted_mark, 200);
      if (clears_open < 3) note("the held write test ran with the full-window clear already retired");
      settle(40, 3000);
      probe_chunks(chunk, chunk);
    end

    // writes held behind bank lookups
    s = 6;
    for (int i = 0; i < 4; i++) watch(s, tile(s, (4 * i + 2) * 16 + 1));
    watch(s, tile(s, 10 * 16 + 1));
    wait_cycles(4);
    push_write(s, tile(s, 10 * 16 + 1), 4'h9, 4'hF);
    for (int i = 0; i < 6; i++) push_write(s, tile(s, (18 + 4 * i) * 16 + i), 4'(i), 4'hF);
    push_write(s, tile(s, 10 * 16 + 1), 4'h6, 4'h3);
    push_clear(table_values[6], tile(s, 18 * 16), 24'h10);
    ready_low = 0;
    repeat (48) begin
      @(tick);
      if (!l2w_ready[s]) ready_low++;
    end
    if (ready_low == 0) note("l2w_ready stayed high while lookups held the bank");
    unwatch();
    wait_quiet(1000);
    probe_chunks(10, 10);
    probe_chunks(18, 42);

    for (int round = 0; round < SB_DEPTH; round++) held_write_across_wrap(round);

    // Lookups hold one bank of each slice while its walker waits at the
    // first word f of a clear, and a fresh write to word f + 8 waits behind
    // them. The write takes the bank first when the lookups end, and the
    // walker must still write word f.
    for (int round = 0; round < 4; round++) begin
      row = 16 * (2 * round + 1);
      for (int sl = 0; sl < SLICES; sl++) watch(sl, tile(sl, (4 * (row + 20) + (sl + round) % 4) * 16 + 1));
      wait_cycles(4);
      accepted_before = cmd_accepted;
      push_clear(table_values[1 + round], row_base(4 * row), 24'(256 * 64));
      wait_clear_taken(accepted_before, 200);
      wait_cycles(10);
      for (int sl = 0; sl < SLICES; sl++) push_write(sl, tile(sl, (4 * (row + 8) + (sl + round) % 4) * 16 + sl), 4'(sl), 4'hF);
      wait_cycles(10);
      unwatch();
      wait_quiet(1000);
      probe_chunks(4 * row, 4 * row + 3);
    end

    for (int round = 0; round < 3; round++) finish_out_of_order(round);
    for (int write_at = -2; write_at <= 4; write_at++) begin
      for (int second_at = 1; second_at <= 3; second_at++) done_bit_handover(write_at, second_at);
    end

    note($sformatf("relative write cycles hit %0d, missed %0d", relative_hits, relative_misses));
  endtask

  task automatic wait_idle_ready();
    int waited;
    waited = 0;
    while (!(cmd_ready && l2w_ready == '1 && queues_empty()) && waited < 400) begin
      @(tick);
      waited++;
    end
  endtask

  function automatic void check_relative(longint relative, int intended, string what);
    if (relative == intended) begin
      relative_hits++;
    end else begin
      relative_misses++;
      note($sformatf("%s accepted %0d cycles after the first clear, %0d intended", what, relative, intended));
    end
  endfunction

  // Write W1 to word f of bank 0 holds that word of clear C1, and lookups on
  // slices 4 to 7 hold bank 0 longer in later rounds. C1 covers tiles 6 to 15
  // of word f in slice 0 and all of it elsewhere, and word f of bank 1. The
  // younger C2 has only word f of bank 1, so it finishes every bank before
  // C1 and must still complete after it. A full ring of clears follows.
  task automatic finish_out_of_order(int round);
    int          chunk;
    longint      first_cycle;
    logic [3:0]  code;

    chunk = 4 * (200 + 8 * round);
    code  = 4'(3 + round);
    wait_idle_ready();

    for (int s = 0; s < SLICES; s++) push_write(s, tile(s, chunk * 16 + 5), code, 4'hF >> round);
    @(tick);
    first_cycle = l2w_accept_cycle[0];
    push_clear(table_values[1 + round % 7], tile(0, chunk * 16 + 6), 24'(row_base(chunk + 2) - tile(0, chunk * 16 + 6)));
    for (int s = 0; s < SLICES; s++) push_write(s, tile(s, chunk * 16 + 5), ~code, 4'hF);
    @(tick);
    check_relative(cmd_accept_cycle - first_cycle, 1, "clear C1");
    push_clear(table_values[2 + round % 6], row_base(chunk + 1), 24'(256));
    for (int s = SLICES / 2; s < SLICES; s++) begin
      for (int i = 0; i < 4 * round; i++) push_lookup(s, tile(s, chunk * 16 + (5 + i) % 16));
    end
    @(tick);
    check_relative(cmd_accept_cycle - first_cycle, 2, "clear C2");

    for (int i = 0; i < SB_DEPTH; i++) begin
      push_clear(table_values[i % 8], row_base(chunk + i % 4) + 32'(37 * i % 256), 24'(16 + 45 * i));
    end
    wait_lookups_drained();
    wait_quiet(3000);
    probe_chunks(chunk, chunk + 5);
  endtask

  // Write W0 to bank 0 keeps the write unit busy for a cycle ahead of write
  // W2, which lands in the one bank 1 word of clear C1. C2 clears the same
  // word. Moving W2 and C2 places W2's check in the cycle in which bank 1
  // finishes C1. Lookups on slices 4 to 7 every other cycle leave the walker
  // the rest.
  task automatic done_bit_handover(int write_at, int second_at);
    int          chunk;
    int          busy_chunk;
    int          first;
    int          last;
    longint      first_cycle;
    longint      write_cycle;
    logic [3:0]  code;
    int          entry;

    chunk      = 4 * (20 + 3 * (write_at + 2) + second_at) + 1;
    busy_chunk = chunk + 7;
    code       = 4'(write_at + 2 + second_at);
    entry      = (write_at + 2 + second_at) % 7;
    first      = write_at - 1 < 0 ? write_at - 1 : 0;
    last       = write_at > second_at ? write_at : second_at;
    wait_idle_ready();

    for (int s = SLICES / 2; s < SLICES; s++) begin
      for (int i = 0; i < 24; i++) begin
        if ((i + s) % 2 == 0) push_lookup(s, tile(s, chunk * 16 + (i % 3 == 0 ? 9 : i % 16)));
        else lookup_queue[s].push_back('0);
      end
    end

    first_cycle = 0;
    write_cycle = 0;
    for (int i = first; i <= last; i++) begin
      if (i == write_at - 1) begin
        for (int s = 0; s < SLICES; s++) push_write(s, tile(s, busy_chunk * 16 + s), 4'h1, 4'hF);
      end
      if (i == write_at) begin
        for (int s = 0; s < SLICES; s++) push_write(s, tile(s, chunk * 16 + 9), code, 4'hF);
      end
      if (i == 0) push_clear(table_values[1 + entry], row_base(chunk), 24'(256));
      if (i == second_at) push_clear(table_values[2 + entry % 6], row_base(chunk), 24'(256));
      @(tick);
      if (i == 0) first_cycle = cmd_accept_cycle;
      if (i == write_at) write_cycle = l2w_accept_cycle[0];
    end
    check_relative(write_cycle - first_cycle, write_at, "write W2");
    check_relative(cmd_accept_cycle - first_cycle, second_at, "clear C2");

    wait_lookups_drained();
    wait_quiet(2000);
    probe_chunks(chunk, chunk);
    probe_chunks(busy_chunk, busy_chunk);
  endtask

  // Lookups hold bank 1 while clear A sweeps its bank 0 word, then hold
  // bank 0 while A finishes bank 1 and retires. Writes to A's bank 0 word,
  // accepted in between, wait behind the lookups while eleven short clears
  // and then clear B pass, so that B takes A's scoreboard entry. The writes
  // stay older than B. Each slice moves its lookups to bank 0 in its own
  // cycle, around the writes' order point.
  task automatic held_write_across_wrap(int round);
    int          chunk;
    logic [31:0] target [SLICES];
    logic [3:0]  code;

    chunk = 4 * (80 + 4 * round);
    code  = 4'(8 + (1 + round % 7));
    for (int s = 0; s < SLICES; s++) begin
      target[s] = tile(s, chunk * 16 + 6);
      for (int i = 0; i < 17 + s; i++) push_lookup(s, tile(s, (chunk + 5 + 4 * (i % 3)) * 16 + i % 16));
      for (int i = 0; i < 72; i++) begin
        push_lookup(s, i % 2 == 0 ? target[s] : tile(s, (chunk + 4 + 4 * (i % 3)) * 16 + i % 16));
      end
    end
    wait_cycles(4);
    push_clear(table_values[(round + 3) % 8], row_base(chunk), 24'(512));
    wait_cycles(16);
    for (int s = 0; s < SLICES; s++) begin
      push_write(s, target[s], ~code, 4'hF);
      push_write(s, target[s] + 32'h3, ~code, 4'hF);
    end
    wait_cycles(10);
    for (int i = 0; i < SB_DEPTH - 1; i++) push_clear(table_values[i % 8], row_base(chunk + 5 + i % 3 + 4 * (i / 3)), 24'(256));
    push_clear(table_values[1 + round % 7], row_base(chunk), 24'(256));
    wait_lookups_drained();
    wait_quiet(2000);
    for (int s = 0; s < SLICES; s++) begin
      push_lookup(s, target[s]);
      push_lookup(s, target[s] + 32'h3);
    end
    wait_lookups_drained();
  endtask

  // ==========================================================================
  // test=partial
  // ==========================================================================
  localparam int STREAM_CLEAR_CYCLES = 200;

  task automatic test_partial();
    int          s;
    int          chunk;
    int          accepted_before;
    int          done_before;
    logic [31:0] base;
    logic [31:0] last;
    logic [31:0] ends [4];
    int          chunks [$];

    power_up();
    configure(1'b0, 14'h1111);
    cpl_mode = CPL_HIGH;
    init_window(1);

    // case O12 in each relative cycle
    for (int k = -3; k <= 6; k++) begin
      s     = (k + 3) % SLICES;
      chunk = 40 + 9 * (k + 3);
      for (int t = 2; t <= 12; t += 2) watch(s, tile(s, chunk * 16 + t));
      watch(s, tile(s, chunk * 16 + 9));
      watch(s, tile(s, chunk * 16 + 3));
      if ((k & 1) != 0) push_clear(table_values[2], row_base(chunk - 8), 24'(256 * 16));
      clear_and_write(k, table_values[3 + (k & 3)], tile(s, chunk * 16 + 3), 24'h7,
                      8'(1 << s), chunk * 16 + 12, 4'(k), 4'hF);
      push_write(s, tile(s, chunk * 16 + 6), 4'h1, 4'b0011);
      push_write(s, tile(s, chunk * 16 + 2), 4'h4, 4'hF);
      settle(20, 1000);
      chunks.push_back(chunk);
    end
    foreach (chunks[i]) probe_chunks(chunks[i], chunks[i]);

    // partial clears sharing a word
    s     = 5;
    chunk = 500;
    for (int t = 0; t < 16; t += 3) watch(s, tile(s, chunk * 16 + t));
    push_clear(table_values[4], tile(s, chunk * 16 + 1), 24'h5);
    push_write(s, tile(s, chunk * 16 + 8), 4'h2, 4'hF);
    push_clear(table_values[5], tile(s, chunk * 16 + 4), 24'h9);
    push_write(s, tile(s, chunk * 16 + 15), 4'h3, 4'h9);
    push_clear(table_values[6], tile(s, chunk * 16 + 12), 24'h2);
    push_clear(table_values[7], tile(s, (chunk + 1) * 16 + 2), 24'h3);
    push_clear(table_values[0], tile(s, (chunk + 1) * 16), 24'h10);
    push_write(s, tile(s, (chunk + 1) * 16 + 3), 4'h6, 4'h6);
    settle(20, 1000);
    probe_chunks(chunk, chunk + 1);

    // words at both range ends
    for (int i = 0; i < 14; i++) begin
      base = row_base(100 + 61 * i) + 32'(random_below(256));
      last = base + 32'(random_below(i < 7 ? 600 : 6000));
      ends[0] = base - 1;
      ends[1] = base;
      ends[2] = last;
      ends[3] = last + 1;
      for (int e = 0; e < 4; e++) watch(int'(ends[e][6:4]), ends[e]);
      accepted_before = cmd_accepted;
      if (i % 3 == 0) begin
        for (int e = 0; e < 4; e++) push_write(int'(ends[e][6:4]), ends[e], 4'(i + e), 4'hF);
      end
      push_clear(table_values[i % 8], base, 24'(last - base + 1));
      wait_clear_taken(accepted_before, 200);
      wait_cycles(i % 4);
      if (i % 3 != 0) begin
        for (int e = 0; e < 4; e++) push_write(int'(ends[e][6:4]), ends[e], 4'(i + e), 4'(5 + e));
      end
      settle(20, 2000);
      probe_chunks(int'(base[17:8]), int'(base[17:8]));
      probe_chunks(int'(last[17:8]), int'(last[17:8]));
    end

    // Writes outside every range keep one bank of each slice busy with
    // reads and write-backs while a clear of part of one word in that bank
    // waits. The walker takes the bank after three lost cycles, so every
    // clear completes long before the writes end.
    for (int round = 0; round < 4; round++) begin
      for (int sl = 0; sl < SLICES; sl++) begin
        for (int i = 0; i < 128; i++) push_write(sl, tile(sl, (4 * (200 + i % 8) + (sl + round) % 4) * 16 + i % 16), 4'(i), 4'hF);
      end
      wait_cycles(12);
      done_before = completions;
      for (int sl = 0; sl < SLICES; sl++) begin
        push_clear(table_values[(round + sl) % 8], tile(sl, (4 * (20 + round) + (sl + round) % 4) * 16 + 3), 24'h9);
      end
      wait_completions(done_before + SLICES, STREAM_CLEAR_CYCLES);
      for (int sl = 0; sl < SLICES; sl++) begin
        if (write_queue[sl].size() == 0) fail($sformatf("slice %0d: the write stream ended before the clears completed", sl));
      end
      wait_quiet(2000);
      probe_chunks(4 * (20 + round), 4 * (20 + round) + 3);
    end
  endtask

  // ==========================================================================
  // test=full_scoreboard
  // ==========================================================================
  task automatic test_full_scoreboard();
    int  accepted_start;
    int  done_start;
    int  outstanding;
    bit  stalled;
    int  waited;
    int  s;
    int  bank;

    power_up();
    configure(1'b1, 14'h0777);
    cpl_mode = CPL_HIGH;
    init_window(2);

    // The window clear took scoreboard entry 0 of every slice.
    for (int round = 0; round < SB_DEPTH; round++) skip_bank_round(round, (1 + 13 * round) % SB_DEPTH);
    make_pool(0, 64);

    // more open clears than SB_DEPTH
    for (int s = 0; s < SLICES; s++) begin
      write_mode[s]     = GEN_POOL;
      write_percent[s]  = 40;
      lookup_mode[s]    = GEN_WINDOW;
      lookup_percent[s] = 60;
    end
    pool_chunks.delete();
    for (int c = 0; c < 1024; c += 37) pool_chunks.push_back(c);
    accepted_start = cmd_accepted;
    done_start     = completions;
    for (int i = 0; i < 24; i++) push_clear(table_values[i % 8], row_base(128 * (i % 8)), 24'(WINDOW_TILES / 8));
    stalled = 1'b0;
    waited  = 0;
    while (!stalled && waited < 400) begin
      @(tick);
      waited++;
      if (cmd_stalled) begin
        stalled     = 1'b1;
        outstanding = cmd_accepted - accepted_start - (completions - done_start);
        note($sformatf("cmd_ready fell with %0d clears outstanding, %0d completed", outstanding,
                       completions - done_start));
        if (completions == done_start && outstanding != SB_DEPTH) begin
          fail($sformatf("cmd_ready fell with %0d open clears, expected %0d", outstanding, SB_DEPTH));
        end
      end
    end
    if (!stalled) fail("cmd_ready never fell while 24 clears were offered");
    wait_quiet(12000);
    stop_traffic();
    wait_quiet(2000);
    probe_random(64);

    // full tracker
    cpl_mode       = CPL_LOW;
    accepted_start = cmd_accepted;
    for (int i = 0; i < TRACK_DEPTH + 8; i++) begin
      if (i % 5 == 2) push_clear(table_values[i % 8], tile(i % 8, 16 * i), 24'h10);
      else push_clear(table_values[i % 8], {cfg_window + 14'h1, 18'(64 * i)}, 24'h40);
    end
    wait_cycles(200);
    if (cmd_accepted - accepted_start != TRACK_DEPTH) begin
      fail($sformatf("%0d clears accepted with completions held, expected %0d",
                     cmd_accepted - accepted_start, TRACK_DEPTH));
    end
    if (cmd_ready) fail("cmd_ready high with every tracker entry taken");
    cpl_mode = CPL_RANDOM;
    cpl_percent = 50;
    wait_quiet(4000);
    probe_chunks(0, 2);

    // Every tracker slot takes, one at a time, clears inside one chunk of
    // one slice, empty in the others.
    cpl_mode = CPL_HIGH;
    init_window(0);
    for (int i = 0; i < 2 * TRACK_DEPTH; i++) begin
      done_start = completions;
      push_clear(table_values[1 + i % 7], tile((i + i / TRACK_DEPTH) % SLICES, 16 * (600 + i)) + 32'(i % 5), 24'(1 + i % 11));
      wait_completions(done_start + 1, 400);
    end

    // Every tracker slot takes a clear of eight words per bank while lookups
    // hold one bank of one slice, for each slice in turn, so that this slice
    // finishes last. A clear is offered every 20 cycles.
    for (int i = 0; i < SLICES * TRACK_DEPTH; i++) begin
      s    = (i + i / TRACK_DEPTH) % SLICES;
      bank = i % 4;
      for (int k = 0; k < 36; k++) push_lookup(s, tile(s, (4 * (8 * (i % 16) + k % 8) + bank) * 16 + k % 16));
      push_clear(table_values[1 + i % 7], row_base(32 * (i % 16)), 24'(256 * 32));
      wait_cycles(20);
    end
    wait_quiet(4000);

    // Five overlapping clears queue in every bank, starting from each
    // scoreboard entry in turn.
    for (int round = 0; round < SB_DEPTH; round++) begin
      for (int i = 0; i < 5; i++) push_clear(table_values[(round + i) % 8], row_base(256 + 16 * round), 24'(256 * 16));
      wait_quiet(2000);
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < 4; c++) push_lookup(s, tile(s, (256 + 16 * round + 5 * c) * 16 + random_below(16)));
      end
    end
    wait_lookups_drained();
  endtask

  // Twelve clears queue behind a long first clear, over one word per bank.
  // Three of them have no word in one bank and sit between clears that
  // have, and when the first clear holds scoreboard entry 6 or lower the
  // three hold entries 8 to 10. The youngest clear over each word must win,
  // so the last clears leave that bank out.
  task automatic skip_bank_round(int round, int entry);
    int bank;
    int leading;
    int row;
    int clears;

    bank   = round % 4;
    leading = entry <= 6 ? 7 - entry : 1 + round % 3;
    row    = 4 * (100 + 10 * round);
    push_clear(table_values[round % 8], row_base(row - 124), 24'(256 * 128));
    clears = 1;
    for (int i = 0; i < leading; i++) begin
      push_clear(table_values[(round + clears) % 8], row_base(row), 24'(1024));
      clears++;
    end
    for (int j = 1; j < 4; j++) begin
      push_clear(table_values[(round + clears) % 8], row_base(row + (bank + j) % 4), 24'(256));
      clears++;
    end
    push_clear(table_values[(round + clears) % 8], row_base(row), 24'(1024));
    clears++;
    while (clears < SB_DEPTH + 1) begin
      push_clear(table_values[(round + clears) % 8], row_base(row + (bank + 1 + random_below(3)) % 4), 24'(256));
      clears++;
    end
    wait_quiet(2000);
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 4; b++) push_lookup(s, tile(s, (row + b) * 16 + random_below(16)));
    end
    wait_lookups_drained();
  endtask

  // ==========================================================================
  // test=window
  // ==========================================================================
  task automatic test_window();
    logic [31:0] base;
    logic [31:0] address;
    bit   [31:0] saved;

    power_up();
    configure(1'b0, 14'h1234);
    cpl_mode = CPL_HIGH;
    init_window(0);
    base = window_base();

    // window edges, count 0, table miss
    clear_now(table_values[1], base - 32'h1000, 24'h1000);
    clear_now(table_values[2], base - 32'h100, 24'h300);
    clear_now(table_values[3], base + 32'h3FE80, 24'h400);
    clear_now(table_values[4], base + 32'h40000, 24'h100);
    clear_now(table_values[5], base, 24'h0);
    clear_now(table_values[6], base + 32'h3FFFF, 24'h1);
    clear_now(table_values[7], base - 32'h1, 24'h2);
    clear_now(32'h5555_AAAA, base, 24'(WINDOW_TILES));
    clear_now(table_values[1], base + 32'h20000, 24'h0);
    probe_chunks(0, 3);
    probe_chunks(1020, 1023);

    // requests outside the slice's part
    for (int s = 0; s < SLICES; s++) begin
      address = tile(s, 77);
      push_write(s, {address[31:18] + 14'h1, address[17:0]}, 4'h1, 4'hF);
      push_write(s, {address[31:8], ~address[7], address[6:0]}, 4'h2, 4'hF);
      push_write(s, {address[31:7], 3'(s + 3), address[3:0]}, 4'h3, 4'hF);
      push_write(s, {address[31:18] - 14'h1, address[17:0]}, 4'h4, 4'hF);
      push_lookup(s, {address[31:18] + 14'h1, address[17:0]});
      push_lookup(s, {address[31:8], ~address[7], address[6:0]});
      push_lookup(s, {address[31:7], 3'(s + 5), address[3:0]});
      push_lookup(s, 32'hFFFF_FFFF);
      push_lookup(s, address);
    end
    wait_quiet(1000);
    probe_chunks(4, 4);

    // lowest matching table entry
    saved = table_values[6];
    table_values[6] = table_values[2];
    axi_write(REG_CLEAR_VALUE + 12'h18, table_values[6], 4'hF, RESP_OKAY);
    clear_now(table_values[2], base + 32'h1000, 24'h800);
    table_values[6] = saved;
    axi_write(REG_CLEAR_VALUE + 12'h18, table_values[6], 4'hF, RESP_OKAY);
    probe_chunks(16, 18);

    // largest count from below
    clear_now(table_values[3], base - 32'h10, 24'hFF_FFFF);
    probe_random(32);

    // top window and the 2^32 end
    configure(1'b1, 14'h3FFF);
    init_window(4);
    clear_now(table_values[1], 32'hFFFF_F000, 24'h2000);
    clear_now(table_values[2], 32'hFFFF_FFFF, 24'hFF_FFFF);
    clear_now(table_values[5], 32'hFFFF_FF80, 24'h100);
    probe_chunks(1008, 1023);

    // no wrap into window 0
    configure(1'b0, 14'h0000);
    init_window(3);
    clear_now(table_values[1], 32'hFFFF_F000, 24'h2000);
    clear_now(table_values[2], 32'hFFFF_FF00, 24'hFF_FFFF);
    clear_now(table_values[6], 32'h0000_0000, 24'h1);
    probe_chunks(0, 17);
  endtask

  // ==========================================================================
  // test=regs
  // ==========================================================================
  task automatic test_regs();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    logic [11:0] writable [10];
    logic [11:0] unmapped [12];
    int          s;

    power_up();

    // values after reset
    for (int i = 0; i < 8; i++) axi_read(REG_CLEAR_VALUE + 12'(4 * i), RESP_OKAY, data);
    axi_read(REG_CTRL, RESP_OKAY, data);
    axi_read(REG_WINDOW, RESP_OKAY, data);
    expect_status(4'b0001, 4'b1111, "after reset");
    axi_read(REG_BIST_FAIL, RESP_OKAY, data);
    if (data != 0) fail($sformatf("BIST_FAIL %h after reset", data));

    // whole words and byte strobes
    writable[0] = REG_CTRL;
    writable[1] = REG_WINDOW;
    for (int i = 0; i < 8; i++) writable[2 + i] = REG_CLEAR_VALUE + 12'(4 * i);
    foreach (writable[i]) begin
      axi_write(writable[i], random32(), 4'hF, RESP_OKAY);
      axi_read(writable[i], RESP_OKAY, data);
      axi_write(writable[i], 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
      axi_read(writable[i], RESP_OKAY, data);
      for (int strobe = 1; strobe < 16; strobe += (i < 2 ? 1 : 3)) begin
        axi_write(writable[i], random32(), 4'(strobe), RESP_OKAY);
        axi_read(writable[i], RESP_OKAY, data);
      end
      axi_write(writable[i], random32(), 4'h0, RESP_OKAY);
      axi_read(writable[i], RESP_OKAY, data);
    end

    // unmapped, unaligned and read-only
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'hFFC,
                 12'h001, 12'h002, 12'h007, 12'h022, 12'h03D};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      axi_read(unmapped[i], RESP_SLVERR, data);
    end
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    axi_write(REG_BIST_FAIL, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    axi_write(REG_BIST_CTRL, 32'h0000_0000, 4'hF, RESP_OKAY);
    axi_write(REG_BIST_CTRL, 32'hFFFF_FFFF, 4'hE, RESP_OKAY);
    axi_read_full(REG_BIST_CTRL, 0, 64, resp, data, done);
    if (!done) fail("AXI read of BIST_CTRL got no response");
    expect_status(4'b0001, 4'b1111, "after writes without a start");
    foreach (writable[i]) axi_read(writable[i], RESP_OKAY, data);

    // channel order and held responses
    axi_write_full(REG_CLEAR_VALUE + 12'h8, 32'h1357_9BDF, 4'hF, 3, 0, 0, 64, resp, done);
    if (!done || resp != RESP_OKAY) fail("AXI write with the address after the data failed");
    axi_write_full(REG_CLEAR_VALUE + 12'hC, 32'h2468_ACE0, 4'hF, 0, 3, 0, 64, resp, done);
    if (!done || resp != RESP_OKAY) fail("AXI write with the data after the address failed");
    axi_write_full(REG_CLEAR_VALUE + 12'h10, 32'h0F1E_2D3C, 4'hF, 1, 1, 5, 64, resp, done);
    if (!done || resp != RESP_OKAY) fail("AXI write with a held response failed");
    axi_write_full(12'h048, 32'h0F1E_2D3C, 4'hF, 0, 0, 4, 64, resp, done);
    if (!done || resp != RESP_SLVERR) fail("AXI write to an unmapped address with a held response");
    axi_read_full(REG_CLEAR_VALUE + 12'h8, 4, 64, resp, data, done);
    if (!done || data != 32'h1357_9BDF) fail($sformatf("held AXI read returned %h", data));
    axi_read_full(REG_CLEAR_VALUE + 12'hC, 0, 64, resp, data, done);
    axi_read_full(REG_CLEAR_VALUE + 12'h10, 0, 64, resp, data, done);

    // the registers take effect
    for (int i = 0; i < 8; i++) table_values[i] = random32();
    table_values[5] = 32'hFFFF_FFFF;
    configure(1'b1, 14'h2BCD);
    cpl_mode = CPL_HIGH;
    init_window(7);
    clear_now(32'hFFFF_FFFF, row_base(3), 24'(256 * 2));
    probe_chunks(2, 5);

    // STATUS.idle under traffic
    expect_status(4'b0001, 4'b1111, "with no traffic");
    cpl_mode = CPL_LOW;
    push_clear(table_values[1], row_base(20), 24'h100);
    wait_cycles(40);
    expect_status(4'b0000, 4'b1111, "with a completion held");
    cpl_mode = CPL_HIGH;
    wait_quiet(1000);
    expect_status(4'b0001, 4'b1111, "after the completion");
    s = 3;
    for (int i = 0; i < 4; i++) watch(s, tile(s, (4 * i + 1) * 16 + 2));
    wait_cycles(4);
    push_write(s, tile(s, 5 * 16 + 9), 4'hE, 4'hF);
    wait_cycles(6);
    expect_status(4'b0000, 4'b0001, "with an L2 write held behind lookups");
    unwatch();
    wait_quiet(1000);
    expect_status(4'b0001, 4'b1111, "after the write landed");
    probe_chunks(5, 5);
  endtask

  // ==========================================================================
  // test=bist
  // ==========================================================================
  // March C- on a 256-word bank makes 10 x 256 = 2,560 accesses, so the
  // ports are judged held from 40 to 2,000 cycles after the start.
  task automatic test_bist();
    logic [31:0] data;
    longint      start;
    int          waited;
    int          accepted_before;
    int          s;
    bit          done;

    power_up();
    configure(1'b0, 14'h0ABC);
    cpl_mode = CPL_HIGH;
    init_window(2);

    // start refused with a clear outstanding
    cpl_mode = CPL_LOW;
    accepted_before = cmd_accepted;
    push_clear(table_values[3], row_base(10), 24'h100);
    wait_clear_taken(accepted_before, 100);
    wait_cycles(4);
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    expect_status(4'b1000, 4'b1111, "after a start refused with a clear outstanding");
    cpl_mode = CPL_HIGH;
    wait_quiet(1000);

    // start refused with a write held
    s = 2;
    for (int i = 0; i < 4; i++) watch(s, tile(s, (4 * i + 1) * 16 + 3));
    wait_cycles(4);
    push_write(s, tile(s, 5 * 16 + 2), 4'h7, 4'hF);
    wait_cycles(6);
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    expect_status(4'b1000, 4'b1111, "after a start refused with a write held");
    unwatch();
    wait_quiet(1000);
    expect_status(4'b1001, 4'b1111, "idle before the start");

    // BIST on all 32 macros
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, RESP_OKAY);
    start = cycle;
    wait_cycles(16);
    expect_status(4'b0010, 4'b1110, "after the start");
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    expect_status(4'b1010, 4'b1110, "after a start refused while BIST runs");

    // ports held while it runs
    accepted_before = cmd_accepted;
    push_clear(table_values[4], row_base(3), 24'h100);
    for (int sl = 0; sl < SLICES; sl++) begin
      push_write(sl, tile(sl, 999), 4'hC, 4'hF);
      lookup_mode[sl]    = GEN_WINDOW;
      lookup_percent[sl] = 100;
    end
    while (cycle < start + 2000) begin
      @(tick);
      if (cycle - 1 >= start + 40) begin
        if (cmd_ready) fail("cmd_ready high while BIST runs");
        if (l2w_ready != 0) fail($sformatf("l2w_ready %b while BIST runs", l2w_ready));
      end
      if (cycle - 1 >= start + 40 + LOOKUP_LATENCY && lkp_valid_seen != 0) begin
        fail($sformatf("lkp_state_valid %b while BIST runs", lkp_valid_seen));
      end
    end
    if (cmd_accepted != accepted_before) fail("clear accepted while BIST runs");
    stop_traffic();

    // the result
    done   = 1'b0;
    waited = 0;
    while (!done && waited < 400) begin
      read_status(data);
      done = data[STATUS_BIST_DONE];
      waited++;
    end
    if (!done) fail("BIST did not finish");
    if (data[3:1] != 3'b110) fail($sformatf("STATUS %h after BIST, expected done and refused", data));
    axi_read(REG_BIST_FAIL, RESP_OKAY, data);
    if (data != 0) fail($sformatf("BIST_FAIL %h", data));
    wait_quiet(2000);
    if (cmd_accepted == accepted_before) fail("the clear offered during BIST was not accepted after it");

    // every tile after BIST
    for (int t = 0; t < SLICE_TILES; t++) begin
      for (int sl = 0; sl < SLICES; sl++) push_lookup(sl, tile(sl, t));
    end
    wait_lookups_drained();

    // second start clears bist_refused
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, RESP_OKAY);
    wait_cycles(16);
    expect_status(4'b0010, 4'b1110, "after the second start");
    done   = 1'b0;
    waited = 0;
    while (!done && waited < 400) begin
      read_status(data);
      done = data[STATUS_BIST_DONE];
      waited++;
    end
    if (!done || data[3:1] != 3'b010) fail($sformatf("STATUS %h after the second BIST", data));
    axi_read(REG_BIST_FAIL, RESP_OKAY, data);
    if (data != 0) fail($sformatf("BIST_FAIL %h after the second BIST", data));
    probe_random(64);
  endtask

  // ==========================================================================
  // test=reset_core
  // ==========================================================================
  task automatic test_reset_core();
    int     s;
    longint asserted;
    longint released;
    longint first_clear;
    longint first_write [SLICES];
    logic [31:0] data;

    power_up();
    configure(1'b0, 14'h0ABC);
    cpl_mode = CPL_HIGH;
    init_window(0);
    make_pool(16, 8);

    // core reset in mid-traffic
    start_traffic(10, 60, 80, 70);
    wait_cycles(300);
    offer_everything();
    wait_cycles(4);
    core_rst_n = 1'b0;
    asserted   = cycle;
    note($sformatf("core_rst_n low from cycle %0d", asserted));
    wait_cycles(10);
    axi_read(REG_STATUS, RESP_SLVERR, data);
    axi_read(REG_WINDOW, RESP_OKAY, data);
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    axi_read(REG_BIST_FAIL, RESP_SLVERR, data);
    while (cycle < asserted + 40) @(tick);

    // first cycle after the reset
    core_rst_n = 1'b1;
    released   = cycle;
    note($sformatf("core_rst_n high from cycle %0d", released));
    first_acceptances(released, 8, first_clear, first_write);
    axi_read(REG_STATUS, RESP_OKAY, data);
    if (first_clear != released + 3) fail($sformatf("first clear after the core reset accepted in cycle %0d, expected %0d",
                                                    first_clear, released + 3));
    for (int s = 0; s < SLICES; s++) begin
      if (first_write[s] != released + 3) begin
        fail($sformatf("slice %0d: first L2 write after the core reset accepted in cycle %0d, expected %0d",
                       s, first_write[s], released + 3));
      end
    end
    start_traffic(10, 60, 80, 70);
    wait_cycles(300);
    stop_traffic();
    wait_quiet(6000);
    init_window(1);
    probe_pool();

    // BIST cut off by a core reset
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, RESP_OKAY);
    wait_cycles(300);
    core_rst_n = 1'b0;
    wait_cycles(12);
    core_rst_n = 1'b1;
    wait_cycles(48);
    expect_status(4'b0001, 4'b1111, "after a core reset cut BIST off");
    axi_read(REG_BIST_FAIL, RESP_OKAY, data);
    if (data != 0) fail($sformatf("BIST_FAIL %h after a core reset", data));
    init_window(2);
    start_traffic(8, 50, 70, 80);
    wait_cycles(200);
    stop_traffic();
    wait_quiet(4000);
    probe_pool();

    // Core reset while lookups hold the walker of one bank at the partial
    // first word of a clear of ten words per bank. Writes after the reset to
    // the clear's later words in that bank, held back by the same lookups at
    // first, must keep their bits.
    for (int round = 0; round < 4; round++) begin
      s = (2 * round + 1) % SLICES;
      watch(s, tile(s, (4 * 60 + round) * 16 + 2));
      push_clear(table_values[round + 1], tile(s, (4 * 150 + round) * 16 + 5), 24'(11 + 256 * 40));
      wait_cycles(20);
      core_rst_n = 1'b0;
      wait_cycles(12);
      core_rst_n = 1'b1;
      wait_cycles(4);
      for (int i = 0; i < 16; i++) push_write(s, tile(s, (4 * (152 + i / 2) + round) * 16 + 7 * i % 16), 4'(i), 4'hF);
      wait_cycles(12);
      unwatch();
      wait_quiet(2000);
      for (int i = 0; i < 16; i++) push_lookup(s, tile(s, (4 * (152 + i / 2) + round) * 16 + 7 * i % 16));
      wait_lookups_drained();
    end
  endtask

  // ==========================================================================
  // test=reset_cfg
  // ==========================================================================
  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          read_done;
    int          edges;
    bit          taken;

    // Window 0, unit 0 and entry 0 = 0 equal the reset values, so traffic
    // in flight means the same before and after the registers reset.
    table_values[0] = 32'h0000_0000;
    power_up();
    configure(1'b0, 14'h0000);
    cpl_mode = CPL_HIGH;
    init_window(0);
    make_pool(16, 8);
    safe_values = 1'b1;
    start_traffic(10, 60, 80, 70);
    wait_cycles(200);

    // read in flight at the reset
    axi_read_full(REG_CLEAR_VALUE + 12'h4, 100, 5, resp, data, read_done);
    if (read_done) fail("AXI read completed with rready low");
    cfg_wait();
    cfg_rst_n = 1'b0;
    for (int i = 0; i < 3; i++) cfg_wait();

    // nothing accepted during the reset
    axi_awvalid = 1'b1;
    axi_awaddr  = REG_CLEAR_VALUE + 12'h8;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h5555_AAAA;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    for (int i = 0; i < 6; i++) begin
      cfg_wait();
      if (aw_taken || w_taken) fail("AXI write accepted during the configuration reset");
      if (i > 0 && (b_valid_seen || r_valid_seen)) fail("AXI response during the configuration reset");
    end

    // first cycle after the reset
    cfg_rst_n = 1'b1;
    edges = 0;
    taken = 1'b0;
    while (!taken && edges < 16) begin
      cfg_wait();
      edges++;
      if (aw_taken) axi_awvalid = 1'b0;
      if (w_taken) axi_wvalid = 1'b0;
      if (aw_taken) begin
        taken = 1'b1;
        if (edges != 4) fail($sformatf("AXI write accepted at cfg_clk edge %0d after the release, expected 4", edges));
      end
    end
    if (!taken) fail("AXI write not accepted after the configuration reset");
    edges = 0;
    while (!b_taken && edges < 16) begin
      cfg_wait();
      edges++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    if (!b_taken || b_resp_seen != RESP_OKAY) fail("AXI write after the configuration reset got no OKAY");

    // registers read their reset values
    axi_read(REG_CTRL, RESP_OKAY, data);
    axi_read(REG_WINDOW, RESP_OKAY, data);
    for (int i = 0; i < 8; i++) axi_read(REG_CLEAR_VALUE + 12'(4 * i), RESP_OKAY, data);
    wait_cycles(100);

    // old table values now miss
    stop_traffic();
    wait_quiet(4000);
    table_values[2] = 32'h5555_AAAA;
    for (int i = 3; i < 8; i++) table_values[i] = 32'h0000_0000;
    table_values[1] = 32'h0000_0000;
    clear_now(32'h3F80_0000, row_base(40), 24'h200);
    clear_now(32'h5555_AAAA, row_base(41), 24'h80);
    safe_values = 1'b0;
    start_traffic(8, 50, 70, 80);
    wait_cycles(200);
    stop_traffic();
    wait_quiet(4000);
    probe_chunks(40, 41);
    probe_pool();
  endtask

  // ==========================================================================
  // test=reset_both
  // ==========================================================================
  task automatic test_reset_both();
    longint released;
    longint first_clear;
    longint first_write [SLICES];
    logic [31:0] data;

    power_up();
    configure(1'b1, 14'h0F0F);
    cpl_mode = CPL_HIGH;
    init_window(1);
    make_pool(16, 8);
    start_traffic(10, 60, 80, 70);
    wait_cycles(300);
    offer_everything();
    cfg_wait();

    // both resets, released together
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    wait_cycles(24);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    released   = cycle;
    first_acceptances(released, 40, first_clear, first_write);
    if (first_clear < released + 3 || first_clear > released + 3 + 24) begin
      fail($sformatf("first clear after both resets accepted in cycle %0d, released in %0d", first_clear, released));
    end
    for (int s = 0; s < SLICES; s++) begin
      if (first_write[s] < released + 3 || first_write[s] > released + 3 + 24) begin
        fail($sformatf("slice %0d: first L2 write after both resets accepted in cycle %0d, released in %0d",
                       s, first_write[s], released));
      end
    end

    // register block reset too
    axi_read(REG_CTRL, RESP_OKAY, data);
    axi_read(REG_WINDOW, RESP_OKAY, data);
    for (int i = 0; i < 8; i++) axi_read(REG_CLEAR_VALUE + 12'(4 * i), RESP_OKAY, data);
    stop_traffic();
    wait_quiet(6000);
    configure(1'b1, 14'h0F0F);
    init_window(3);
    start_traffic(10, 60, 80, 80);
    wait_cycles(300);
    stop_traffic();
    wait_quiet(6000);
    probe_pool();
  endtask

  // ==========================================================================
  // test=reset_overlap
  // ==========================================================================
  // Both resets overlap for a few core cycles. The core reset is sampled low
  // one edge ahead of the configuration reset, which is first sampled at core
  // edge E. E is a cfg_clk edge, or the edge after one, so that cfg_rst_n
  // changes right after a cfg_clk edge at the release or at the assertion
  // for every overlap. Both are released together, or the core reset one
  // edge first. Every
  // slice is offered writes to distinct tiles with mask 0xF in every cycle
  // from before the reset until 40 cycles after its release, and the command
  // port four clears. The configuration is window 0, unit 0 and table entry 0 =
  // 0, the reset values, so requests just after the release mean the same as
  // before it. Every write accepted after the reset acted must land.
  localparam int OVERLAP_WRITES = 72;
  localparam int OVERLAP_TAIL   = 40;
  localparam int BOTH_ACCEPT    = 24;

  task automatic reset_overlap_round(int round, int core_cycles, int cfg_cycles, bit on_cfg_edge);
    longint core_low;
    longint both_low;
    longint core_high;
    longint cfg_high;
    longint edge_index;
    longint first_after [SLICES];
    int     clears_after;
    string  clear_edges;
    int     base_word;
    int     lost;
    int     checked;
    string  lost_edges;
    string  ready_trace;
    string  label;
    logic [31:0] addresses [$];
    logic [39:0] writes [$];
    longint      edges [$];
    logic [4:0]  results [$];

    label = $sformatf("reset overlap, core %0d and cfg %0d cycles from E", core_cycles, cfg_cycles);
    if (on_cfg_edge) label = {label, " at a cfg_clk edge"};
    else label = {label, " after a cfg_clk edge"};
    stop_traffic();
    wait_quiet(4000);
    table_values[0] = 32'h0000_0000;
    configure(1'b0, 14'h0000);
    cpl_mode = CPL_HIGH;
    for (int s = 0; s < SLICES; s++) begin
      taken_writes[s].delete();
      taken_edges[s].delete();
    end
    make_pool(8, 8);

    // requests on every port
    cfg_wait();
    base_word = 8 + 20 * round;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < OVERLAP_WRITES; i++) begin
        push_write(s, tile(s, (4 * (base_word + i / 4) + i % 4) * 16 + (5 * i + s) % 16), 4'(random32()), 4'hF);
      end
      lookup_mode[s]    = GEN_POOL;
      lookup_percent[s] = 100;
    end
    record_taken = 1'b1;
    wait_cycles(4);
    cfg_wait();
    if (!on_cfg_edge) @(tick);

    // core reset, then the configuration reset at the next cfg_clk edge
    core_rst_n = 1'b0;
    core_low   = cycle;
    both_low   = core_low + 1;
    core_high  = both_low + core_cycles;
    cfg_high   = both_low + cfg_cycles;
    for (int i = 0; i < 4; i++) push_clear(table_values[0], row_base(4 * (200 + 3 * round) + 2 * i), 24'(256 * 2));
    note($sformatf("%s: core_rst_n low at edges %0d to %0d, cfg_rst_n low at edges %0d to %0d",
                   label, core_low, core_high - 1, both_low, cfg_high - 1));

    // no acceptance while the logic is in reset, and acceptance again
    foreach (first_after[s]) first_after[s] = -1;
    ready_trace  = "";
    clears_after = 0;
    clear_edges  = "";
    while (cycle <= cfg_high + OVERLAP_TAIL) begin
      @(tick);
      edge_index = cycle - 1;
      if (edge_index >= cfg_high && edge_index <= cfg_high + 30) ready_trace = {ready_trace, l2w_ready_seen[0] ? "1" : "0"};
      if (edge_index >= core_low + 3 && edge_index <= core_high + 2) begin
        if (cmd_taken) fail($sformatf("%s: clear accepted at edge %0d, in reset", label, edge_index));
        if (l2w_taken != 0) fail($sformatf("%s: L2 writes %b accepted at edge %0d, in reset", label, l2w_taken, edge_index));
      end
      if (cmd_taken && edge_index >= core_low + 3) begin
        clears_after++;
        clear_edges = {clear_edges, $sformatf(" R+%0d", edge_index - cfg_high)};
      end
      for (int s = 0; s < SLICES; s++) begin
        if (l2w_taken[s] && edge_index > core_high && first_after[s] < 0) first_after[s] = edge_index;
      end
      if (cycle == both_low) cfg_rst_n = 1'b0;
      if (cycle == core_high) core_rst_n = 1'b1;
      if (cycle == cfg_high) begin
        cfg_rst_n = 1'b1;
        for (int s = 0; s < SLICES; s++) lookup_mode[s] = GEN_OFF;
      end
    end
    for (int s = 0; s < SLICES; s++) write_queue[s].delete();
    note($sformatf("%s: l2w_ready of slice 0 at edges R to R+30 (R = %0d) %s", label, cfg_high, ready_trace));
    for (int s = 0; s < SLICES; s++) begin
      if (first_after[s] < 0) begin
        fail($sformatf("%s: slice %0d accepted no write after the release", label, s));
      end else if (core_cycles == cfg_cycles && first_after[s] > cfg_high + BOTH_ACCEPT) begin
        fail($sformatf("%s: slice %0d accepted its first write at R+%0d, after R+%0d", label, s,
                       first_after[s] - cfg_high, BOTH_ACCEPT));
      end
    end

    // every clear and write accepted after the reset acted has landed
    record_taken = 1'b0;
    wait_quiet(2000);
    configure(1'b0, 14'h0000);
    for (int s = 0; s < SLICES; s++) begin
      addresses.delete();
      writes.delete();
      edges.delete();
      foreach (taken_writes[s][i]) begin
        if (taken_edges[s][i] >= core_low + 3) begin
          addresses.push_back(taken_writes[s][i][39:8]);
          writes.push_back(taken_writes[s][i]);
          edges.push_back(taken_edges[s][i]);
        end
      end
      read_back(s, addresses, results);
      lost       = 0;
      checked    = 0;
      lost_edges = "";
      foreach (writes[i]) begin
        checked++;
        if (i >= results.size() || !results[i][4] || results[i][3:0] != writes[i][7:4]) begin
          lost++;
          lost_edges = {lost_edges, edges[i] < cfg_high ? $sformatf(" R-%0d", cfg_high - edges[i])
                                                        : $sformatf(" R+%0d", edges[i] - cfg_high)};
        end
      end
      if (lost != 0) begin
        fail($sformatf("%s: slice %0d lost %0d of %0d writes accepted after the reset, accepted at%s",
                       label, s, lost, checked, lost_edges));
      end else begin
        note($sformatf("%s: slice %0d, all %0d writes accepted after the reset landed", label, s, checked));
      end
    end
    if (clears_after == 0) begin
      fail($sformatf("%s: no clear accepted after the reset", label));
    end else if (clears_open != 0) begin
      fail($sformatf("%s: %0d of the clears accepted at%s never completed", label, clears_open, clear_edges));
    end else begin
      note($sformatf("%s: the clears accepted at%s completed", label, clear_edges));
    end

    // A clear that never completes holds its tracker entry, so a core reset
    // drops it before the next round.
    if (clears_open != 0) begin
      core_rst_n = 1'b0;
      wait_cycles(12);
      core_rst_n = 1'b1;
      wait_cycles(48);
    end
  endtask

  // An overlap of nine cycles releases both resets at the edge at which the
  // divider's toggle reset acts once more, from its registered copy of the
  // pins; the internal resets must then run on into the extension without
  // opening the ports in between.
  task automatic test_reset_overlap();
    for (int variant = 0; variant < 2; variant++) begin
      reset_overlap_round(5 * variant, 6, 6, variant == 0);
      reset_overlap_round(5 * variant + 1, 7, 7, variant == 0);
      reset_overlap_round(5 * variant + 2, 8, 8, variant == 0);
      reset_overlap_round(5 * variant + 3, 7, 8, variant == 0);
      reset_overlap_round(5 * variant + 4, 9, 9, variant == 0);
    end
  endtask

  // ==========================================================================
  // test=axi_reset
  // ==========================================================================
  // A write response (or read data) is held with bready (rready) low, and
  // cfg_rst_n is then sampled low at cfg_clk edges C to C+length-1. BVALID
  // and RVALID must be low at every edge from C+1 on, the release edge
  // included, and the held response must never appear after the reset. From
  // the cycle after the release the master is ready on both channels and,
  // when the reset lasted two cycles or more, makes an access on the other
  // channel, which must complete normally.
  task automatic axi_reset_round(bit read_held, int length);
    string       label;
    string       high_edges;
    bit          request_done;
    bit          aw_done;
    bit          w_done;
    bit          answered;
    bit [31:0]   data;
    int          edges;
    int          last_edge;
    logic [31:0] value;

    label = $sformatf("AXI reset of %0d cfg_clk cycles, ", length);
    if (read_held) label = {label, "read data held"};
    else label = {label, "write response held"};
    value = random32();
    axi_write(REG_CLEAR_VALUE + 12'h4, value, 4'hF, RESP_OKAY);

    // held response
    cfg_wait();
    if (read_held) begin
      axi_arvalid = 1'b1;
      axi_araddr  = REG_CLEAR_VALUE + 12'h4;
      axi_rready  = 1'b0;
    end else begin
      axi_awvalid = 1'b1;
      axi_awaddr  = REG_CLEAR_VALUE + 12'h8;
      axi_wvalid  = 1'b1;
      axi_wdata   = ~value;
      axi_wstrb   = 4'hF;
      axi_bready  = 1'b0;
    end
    edges = 0;
    do begin
      cfg_wait();
      edges++;
      if (aw_taken) axi_awvalid = 1'b0;
      if (w_taken) axi_wvalid = 1'b0;
      if (ar_taken) axi_arvalid = 1'b0;
    end while (!(read_held ? r_valid_seen : b_valid_seen) && edges < 16);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    if (!(read_held ? r_valid_seen : b_valid_seen)) begin
      fail($sformatf("%s: no response to hold", label));
      return;
    end

    // reset, checked from edge C+1
    cfg_rst_n    = 1'b0;
    high_edges   = "";
    request_done = 1'b0;
    aw_done      = 1'b0;
    w_done       = 1'b0;
    answered     = 1'b0;
    for (int m = 0; m <= length + 12 || (length >= 2 && !answered && m <= length + 24); m++) begin
      cfg_wait();
      last_edge = m;
      if (m >= 1) begin
        if (b_valid_seen && !(read_held && request_done)) high_edges = {high_edges, $sformatf(" BVALID@C+%0d", m)};
        if (r_valid_seen && !(!read_held && request_done)) high_edges = {high_edges, $sformatf(" RVALID@C+%0d", m)};
      end
      if (m > length && length >= 2) begin
        if (aw_taken) aw_done = 1'b1;
        if (w_taken) w_done = 1'b1;
        if (ar_taken) request_done = 1'b1;
        if (aw_done && w_done) request_done = 1'b1;
        if (aw_done) axi_awvalid = 1'b0;
        if (w_done) axi_wvalid = 1'b0;
        if (request_done) axi_arvalid = 1'b0;
        if (read_held && b_taken && request_done) begin
          answered = 1'b1;
          if (b_resp_seen != RESP_OKAY) fail($sformatf("%s: write after the reset answered %b", label, b_resp_seen));
        end
        if (!read_held && r_taken && request_done) begin
          answered = 1'b1;
          if (r_resp_seen != RESP_OKAY || r_data_seen != 32'h0) begin
            fail($sformatf("%s: read after the reset answered %b with %h, expected OKAY with 0", label, r_resp_seen, r_data_seen));
          end
        end
      end
      if (m == length - 1) begin
        cfg_rst_n  = 1'b1;
        axi_bready = 1'b1;
        axi_rready = 1'b1;
      end
      if (m == length && length >= 2) begin
        if (read_held) begin
          axi_awvalid = 1'b1;
          axi_awaddr  = REG_CLEAR_VALUE + 12'h4;
          axi_wvalid  = 1'b1;
          axi_wdata   = ~value;
          axi_wstrb   = 4'hF;
        end else begin
          axi_arvalid = 1'b1;
          axi_araddr  = REG_CLEAR_VALUE + 12'h8;
        end
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;

    if (high_edges != "") fail($sformatf("%s: response valid at%s", label, high_edges));
    else note($sformatf("%s: BVALID and RVALID low from C+1 to C+%0d", label, last_edge));
    if (length >= 2) begin
      if (!answered) fail($sformatf("%s: the access after the release got no response", label));
      axi_read(REG_CLEAR_VALUE + 12'h4, RESP_OKAY, data);
      if (read_held && data != ~value) fail($sformatf("%s: CLEAR_VALUE1 reads %h, written %h after the reset", label, data, ~value));
      if (!read_held && data != 32'h0) fail($sformatf("%s: CLEAR_VALUE1 reads %h after the reset", label, data));
    end
  endtask

  task automatic test_axi_reset();
    stop_traffic();
    wait_quiet(4000);
    for (int length = 1; length <= 8; length++) begin
      axi_reset_round(1'b0, length);
      axi_reset_round(1'b1, length);
    end
  endtask

  // ==========================================================================
  // test=write_rate
  // ==========================================================================
  // With no clear open and no lookups, every slice is offered a write in
  // every cycle for RATE_CYCLES cycles, with random tiles, states and masks.
  // With the banks in rotation each write goes to a word of its own, and
  // nothing in the interface description makes a write wait, so l2w_ready
  // must stay high and one write must be taken in every cycle. Random banks
  // and a single bank, whose words repeat after 256 writes to a bank, are
  // measured for the record only.
  localparam int RATE_CYCLES   = 1000;
  localparam int RATE_ROTATION = 0;
  localparam int RATE_RANDOM   = 1;
  localparam int RATE_ONE_BANK = 2;

  task automatic write_rate_round(int pattern);
    int     order [4][256];
    int     used [4];
    int     accepted [SLICES];
    int     ready_low [SLICES];
    int     bank;
    int     word;
    int     swap;
    int     pick;
    int     lowest;
    int     most_low;
    string  name;

    name = pattern == RATE_ROTATION ? "bank_rotation" : (pattern == RATE_RANDOM ? "random_banks" : "one_bank");
    stop_traffic();
    wait_quiet(4000);

    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 256; w++) order[b][w] = w;
        for (int w = 255; w > 0; w--) begin
          pick           = random_below(w + 1);
          swap           = order[b][w];
          order[b][w]    = order[b][pick];
          order[b][pick] = swap;
        end
        used[b] = 0;
      end
      for (int i = 0; i < RATE_CYCLES; i++) begin
        case (pattern)
          RATE_ROTATION: bank = i % 4;
          RATE_RANDOM:   bank = random_below(4);
          default:       bank = s % 4;
        endcase
        word = order[bank][used[bank] % 256];
        used[bank]++;
        push_write(s, tile(s, (4 * word + bank) * 16 + random_below(16)), 4'(random32()), 4'(random32()));
      end
      accepted[s]  = 0;
      ready_low[s] = 0;
    end

    record_writes = 1'b1;
    repeat (RATE_CYCLES) begin
      @(tick);
      for (int s = 0; s < SLICES; s++) begin
        if (l2w_taken[s]) accepted[s]++;
        if (!l2w_ready_seen[s]) ready_low[s]++;
      end
    end
    for (int s = 0; s < SLICES; s++) write_queue[s].delete();
    record_writes = 1'b0;

    lowest   = RATE_CYCLES;
    most_low = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (accepted[s] < lowest) lowest = accepted[s];
      if (ready_low[s] > most_low) most_low = ready_low[s];
    end
    $display("FIGURE l2w_accept_rate_%s %0.3f", name, real'(lowest) / real'(RATE_CYCLES));
    note($sformatf("write rate, %s: lowest slice took %0d writes in %0d cycles (%0.3f per cycle), l2w_ready low in up to %0d cycles",
                   name, lowest, RATE_CYCLES, real'(lowest) / real'(RATE_CYCLES), most_low));
    if (pattern == RATE_ROTATION) begin
      for (int s = 0; s < SLICES; s++) begin
        if (accepted[s] != RATE_CYCLES || ready_low[s] != 0) begin
          fail($sformatf("write rate, banks in rotation: slice %0d took %0d writes in %0d cycles (%0.3f per cycle), l2w_ready low in %0d",
                         s, accepted[s], RATE_CYCLES, real'(accepted[s]) / real'(RATE_CYCLES), ready_low[s]));
        end
      end
    end

    // the writes read back
    wait_quiet(4000);
    for (int s = 0; s < SLICES; s++) begin
      foreach (written[s][i]) push_lookup(s, written[s][i]);
      written[s].delete();
    end
    wait_lookups_drained();
  endtask

  task automatic test_write_rate();
    stop_traffic();
    wait_quiet(4000);
    init_window(6);
    write_rate_round(RATE_ROTATION);
    write_rate_round(RATE_RANDOM);
    write_rate_round(RATE_ONE_BANK);
  endtask

  // ==========================================================================
  // Sweeps with writes around the walkers
  // ==========================================================================
  // Lookups hold one bank of each slice while four or five writes older
  // than a full-window clear A wait, the last of them to A's first word in
  // that bank. Fresh writes then go to one word of each group, and to 48
  // consecutive words of one bank far ahead of the walker, so that done bits
  // are set beside done bits already set. A stream across the window
  // follows, and fresh writes to the first word of every bank. A second
  // full-window clear B is accepted while A still sweeps, so that each bank
  // goes from A's last word straight to B's first.
  task automatic sweep_round(int round);
    int          bank [SLICES];
    int          accepted_before;
    logic [31:0] older [SLICES];

    for (int s = 0; s < SLICES; s++) begin
      bank[s]  = (s + round) % 4;
      older[s] = tile(s, bank[s] * 16 + 3);
      watch(s, tile(s, (4 * 40 + bank[s]) * 16 + 1));
    end
    wait_cycles(4);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 3 + (s + round + seed) % 2; i++) push_write(s, tile(s, (4 * (100 + i) + bank[s]) * 16 + 2 + i), 4'(i), 4'hF);
      push_write(s, older[s], 4'(4 + round), 4'hF);
    end
    wait_writes_taken(200);
    accepted_before = cmd_accepted;
    push_clear(table_values[(2 * round + 1) % 8], window_base(), 24'(WINDOW_TILES));
    wait_clear_taken(accepted_before, 100);
    wait_cycles(12);
    unwatch();
    record_writes = 1'b1;

    for (int s = 0; s < SLICES; s++) begin
      for (int g = 0; g < 16; g++) begin
        push_write(s, tile(s, (4 * (16 * g + 2 + random_below(14)) + (g + round) % 4) * 16 + random_below(16)),
                   4'(random32()), 4'hF);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 48; i++) begin
        push_write(s, tile(s, (4 * (208 - 48 * round + (seed % 2 == 0 ? 47 - i : i)) + (bank[s] + 1) % 4) * 16 + random_below(16)),
                   4'(random32()), 4'hF);
      end
    end
    wait_cycles(80);
    for (int s = 0; s < SLICES; s++) begin
      push_lookup(s, older[s]);
      write_mode[s]    = GEN_SWEEP;
      write_percent[s] = 100;
    end
    wait_cycles(10);
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 4; b++) push_write(s, tile(s, b * 16 + 9), 4'(random32()), 4'hF);
    end
    wait_cycles(10);
    push_clear(table_values[(2 * round + 2) % 8], window_base(), 24'(WINDOW_TILES));
    wait_cycles(300);
    stop_traffic();
    wait_quiet(4000);
    record_writes = 1'b0;
    audit_words(round);
    for (int s = 0; s < SLICES; s++) begin
      foreach (written[s][i]) push_lookup(s, written[s][i]);
      written[s].delete();
    end
    wait_lookups_drained();
  endtask

  // ==========================================================================
  // test=random
  // ==========================================================================
  task automatic test_random();
    int s;
    int bank;

    for (int i = 0; i < 8; i++) table_values[i] = random32();
    if ((seed & 1) != 0) table_values[6] = table_values[3];
    power_up();
    configure(1'(random32()), 14'(random32()));
    cpl_mode = CPL_HIGH;
    init_window(random_below(8));
    make_pool(12, 8);

    start_traffic(5, 50, 70, 80);
    wait_cycles(4000);
    start_traffic(25, 90, 100, 30);
    wait_cycles(4000);

    // bursts of lookups to one bank
    start_traffic(10, 70, 60, 70);
    for (int burst = 0; burst < 40; burst++) begin
      s    = random_below(SLICES);
      bank = random_below(4);
      for (int i = 0; i < 4; i++) watch(s, tile(s, ((pool_chunk() & ~3) + bank) * 16 + random_below(16)));
      wait_cycles(12 + random_below(24));
      watch_list[s].delete();
      lookup_mode[s] = GEN_POOL;
      wait_cycles(random_below(60));
    end
    start_traffic(15, 60, 80, 90);
    wait_cycles(4000);
    stop_traffic();
    wait_quiet(8000);
    if (seed % 2 != 0) begin
      audit_tiles();
    end else begin
      audit_words(0);
      probe_pool();
    end

    for (int round = 0; round < 4; round++) sweep_round(round);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    errors         = 0;
    next_tag       = '0;
    cmd_accepted   = 0;
    completions    = 0;
    count_writes   = 1'b0;
    counted_writes = 0;
    record_writes  = 1'b0;
    record_taken   = 1'b0;
    relative_hits  = 0;
    relative_misses = 0;
    clear_mode     = CLEARS_OFF;
    clear_percent  = 0;
    cpl_mode       = CPL_LOW;
    cpl_percent    = 0;
    safe_values    = 1'b0;
    cfg_unit       = 1'b0;
    cfg_window     = '0;
    for (int s = 0; s < SLICES; s++) begin
      write_mode[s]       = GEN_OFF;
      write_percent[s]    = 0;
      lookup_mode[s]      = GEN_OFF;
      lookup_percent[s]   = 0;
      watch_next[s]       = 0;
      l2w_accepted[s]     = 0;
      l2w_accept_cycle[s] = 0;
    end
    table_values = '{32'h0000_0000, 32'h3F80_0000, 32'hFFFF_FFFF, 32'h1234_5678,
                     32'h8000_0001, 32'hDEAD_BEEF, 32'h0F0F_0F0F, 32'hCAFE_F00D};

    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    cmd_valid   = 1'b0;
    cmd_data    = '0;
    cpl_ready   = 1'b0;
    l2w_valid   = '0;
    l2w_data    = '0;
    lkp_valid   = '0;
    lkp_addr    = '0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    test_name = "random";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    make_pool(12, 8);

    case (test_name)
      "workload": begin
        test_workload();
        test_write_rate();
      end
      "order":           test_order();
      "partial":         test_partial();
      "full_scoreboard": test_full_scoreboard();
      "window":          test_window();
      "regs":            test_regs();
      "bist":            test_bist();
      "reset_core":      test_reset_core();
      "reset_cfg": begin
        test_reset_cfg();
        test_axi_reset();
      end
      "reset_both": begin
        test_reset_both();
        test_reset_overlap();
      end
      "random":          test_random();
      "reset_overlap": begin
        power_up();
        test_reset_overlap();
      end
      "axi_reset": begin
        power_up();
        configure(1'b0, 14'h0ABC);
        cpl_mode = CPL_HIGH;
        init_window(3);
        probe_random(16);
        test_axi_reset();
      end
      "write_rate": begin
        power_up();
        configure(1'b0, 14'h0155);
        cpl_mode = CPL_HIGH;
        test_write_rate();
      end
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    stop_traffic();
    wait_quiet(8000);
    if (lookups_checked < 64) fail($sformatf("only %0d lookup results were checked", lookups_checked));
    $display("NOTE test %s: %0d lookup results and %0d completions checked, %0d bench and %0d model errors",
             test_name, lookups_checked, completions_checked, errors, model_errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && model_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
