// ==========================================================================
// fcu_ref_model.sv : reference model and port checker of Ashuelot-FCU
// ==========================================================================

module fcu_ref_model
  import fcu_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_phase,

  input  logic         cmd_valid,
  input  logic         cmd_ready,
  input  logic [95:0]  cmd_data,
  input  logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic [15:0]  cpl_data,

  input  logic [7:0]   l2w_valid,
  input  logic [7:0]   l2w_ready,
  input  logic [319:0] l2w_data,
  input  logic [7:0]   lkp_valid,
  input  logic [255:0] lkp_addr,
  input  logic [31:0]  lkp_state,
  input  logic [7:0]   lkp_state_valid,

  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [31:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,

  output int           error_count,
  output int           lookups_checked,
  output int           completions_checked,
  output int           clears_open,
  output longint       cycle
);

  // ==========================================================================
  // Model state
  // ==========================================================================

  // expectation of a lookup result
  localparam int EXPECT_IGNORE = 0;
  localparam int EXPECT_NONE   = 1;
  localparam int EXPECT_RESULT = 2;
  localparam int EXPECT_EITHER = 3;

  // a domain as seen by a register access
  localparam int DOMAIN_RUNNING = 0;
  localparam int DOMAIN_RESET   = 1;
  localparam int DOMAIN_UNSURE  = 2;

  // A reset port value is taken by two synchronizer stages and then a
  // registered copy, so the logic is in reset from the third cycle after the
  // port is low and accepts again in the third cycle after it is high.
  localparam int RESET_STAGES = 3;

  // a lookup made within this many cycles after both resets end may be dropped
  localparam int BOTH_RELEASE_CYCLES = 24;

  bit [3:0]  tile_state [SLICES][SLICE_TILES];
  bit [3:0]  tile_known [SLICES][SLICE_TILES];

  // Bit v of tile_possible is set while the SRAM may hold state v. A tile's
  // last request is stamped twice its cycle, plus one for a write, because a
  // write is younger than a clear of the same cycle.
  bit [15:0] tile_possible [SLICES][SLICE_TILES];
  longint    tile_touch    [SLICES][SLICE_TILES];

  // words of the last range, per slice and bank
  int        range_words [SLICES * 4];

  // lookups per slice and bank, in all and in the last LOOKUP_LATENCY cycles
  longint                  bank_lookups        [SLICES * 4];
  bit [LOOKUP_LATENCY-1:0] bank_lookups_recent [SLICES * 4];
  bit                      bank_lookup_now     [SLICES * 4];

  bit        reg_unit;
  bit [13:0] reg_window;
  bit [31:0] reg_value [8];

  typedef struct {
    bit [7:0] tag;
    bit [7:0] status;
    bit       changes;
    longint   first;
    longint   last;
    bit       unit;
    bit [3:0] code;
    int       words [SLICES * 4];
    longint   lookups_before [SLICES * 4];
    bit       timed;
    longint   accepted;
  } clear_t;
  clear_t open_clears [$];

  typedef struct {
    int       slice;
    int       tile;
    bit [3:0] mask;
    longint   accepted;
  } write_t;
  write_t recent_writes [$];

  int       lookup_kind  [SLICES][8];
  bit [3:0] lookup_value [SLICES][8];
  bit [3:0] lookup_known [SLICES][8];

  typedef struct {
    bit        check;
    bit [1:0]  resp;
    bit [31:0] mask;
    bit [31:0] data;
    bit        doomed;
    bit        bist_start;
    bit        status_read;
    bit [11:0] address;
    longint    issued;
  } response_t;
  response_t expect_b [$];
  response_t expect_r [$];
  bit [11:0] pending_aw [$];
  bit [35:0] pending_w  [$];

  // reset history, bit k is the port k cycles ago
  bit [31:0] core_low_history;
  bit [31:0] both_low_history;
  bit [7:0]  cfg_edge_low_history;
  bit        cfg_low_before;
  bit        started;
  bit        episode_both;
  bit        release_both;
  longint    release_cycle;

  // BIST as seen from the registers
  localparam int BIST_IDLE      = 0;
  localparam int BIST_REQUESTED = 1;
  localparam int BIST_RUNNING   = 2;
  int        bist_phase;
  longint    bist_start_cycle;

  bit        cpl_held;
  bit [15:0] cpl_held_data;
  bit        cfg_phase_before;

  initial begin
    error_count         = 0;
    lookups_checked     = 0;
    completions_checked = 0;
    clears_open         = 0;
    cycle               = 0;
    reg_unit            = 1'b0;
    reg_window          = '0;
    foreach (reg_value[i]) reg_value[i] = '0;
    forget_all();
    foreach (lookup_kind[s, i]) begin
      lookup_kind[s][i]  = EXPECT_IGNORE;
      lookup_value[s][i] = '0;
      lookup_known[s][i] = '0;
    end
    core_low_history     = '0;
    both_low_history     = '0;
    cfg_edge_low_history = '0;
    cfg_low_before       = 1'b0;
    started              = 1'b0;
    episode_both         = 1'b0;
    release_both         = 1'b0;
    release_cycle        = -1000;
    bist_phase           = BIST_IDLE;
    bist_start_cycle     = 0;
    cpl_held             = 1'b0;
    cpl_held_data        = '0;
    cfg_phase_before     = 1'b0;
    foreach (bank_lookups[i]) begin
      bank_lookups[i]        = 0;
      bank_lookups_recent[i] = '0;
      bank_lookup_now[i]     = 1'b0;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void forget_all();
    foreach (tile_known[s, t]) begin
      tile_state[s][t]    = '0;
      tile_known[s][t]    = '0;
      tile_possible[s][t] = 16'hFFFF;
      tile_touch[s][t]    = -1;
    end
  endfunction

  function automatic void zero_all();
    foreach (tile_known[s, t]) begin
      tile_state[s][t]    = '0;
      tile_known[s][t]    = 4'hF;
      tile_possible[s][t] = 16'h0001;
    end
  endfunction

  function automatic bit in_slice(logic [31:0] address, int slice);
    return address[31:18] == reg_window && address[7] == reg_unit && int'(address[6:4]) == slice;
  endfunction

  // Tiles of a clipped range with the unit bit. range_words takes the words
  // that each bank must write before the SRAM holds the code in every tile.
  function automatic void set_range(longint first, longint last, bit unit, bit [3:0] code, bit forget);
    int counted [SLICES];
    foreach (counted[s]) counted[s] = -1;
    foreach (range_words[i]) range_words[i] = 0;
    for (longint t = first; t <= last; t++) begin
      bit [31:0] address;
      int        slice;
      int        tile;
      address = t[31:0];
      if (address[7] == unit) begin
        slice = int'(address[6:4]);
        tile  = local_tile_of(address);
        if (forget) begin
          tile_known[slice][tile]    = '0;
          tile_possible[slice][tile] = 16'hFFFF;
        end else begin
          if (!tile_possible[slice][tile][code] && counted[slice] != tile / 16) begin
            counted[slice] = tile / 16;
            range_words[4 * slice + (tile / 16) % 4]++;
          end
          tile_state[slice][tile]    = code;
          tile_known[slice][tile]    = 4'hF;
          tile_possible[slice][tile] = tile_possible[slice][tile] | (16'h1 << code);
          tile_touch[slice][tile]    = 2 * cycle;
        end
      end
    end
  endfunction

  // A completed clear leaves only its code in the tiles that no younger
  // request has touched.
  function automatic void settle_range(clear_t entry);
    for (longint t = entry.first; t <= entry.last; t++) begin
      bit [31:0] address;
      int        slice;
      int        tile;
      address = t[31:0];
      if (address[7] == entry.unit) begin
        slice = int'(address[6:4]);
        tile  = local_tile_of(address);
        if (tile_touch[slice][tile] == 2 * entry.accepted) tile_possible[slice][tile] = 16'h1 << entry.code;
      end
    end
  endfunction

  function automatic int core_domain();
    if (core_low_history[7:0] == 8'hFF) return DOMAIN_RESET;
    if (core_low_history == '0 && (!release_both || cycle > release_cycle + 48)) return DOMAIN_RUNNING;
    return DOMAIN_UNSURE;
  endfunction

  function automatic void hold_lookups_loosely();
    foreach (lookup_kind[s, i]) begin
      if (lookup_kind[s][i] == EXPECT_RESULT) lookup_kind[s][i] = EXPECT_EITHER;
    end
  endfunction

  function automatic void finish_bist();
    zero_all();
    bist_phase = BIST_IDLE;
  endfunction

  // ==========================================================================
  // Requests in acceptance order
  // ==========================================================================

  function automatic void accept_clear(logic [95:0] data);
    clear_t    entry;
    bit [31:0] value;
    bit [31:0] base;
    bit [23:0] count;
    longint    last;
    longint    window_first;
    longint    window_last;
    int        index;

    value = data[87:56];
    base  = data[55:24];
    count = data[23:0];

    if (bist_phase == BIST_RUNNING) finish_bist();

    index = -1;
    for (int i = 7; i >= 0; i--) begin
      if (reg_value[i] == value) index = i;
    end

    entry.tag      = data[95:88];
    entry.status   = index < 0 ? CPL_NO_VALUE : CPL_DONE;
    entry.unit     = reg_unit;
    entry.code     = 4'(8 + index);
    entry.timed    = 1'b0;
    entry.accepted = cycle;
    foreach (entry.words[i]) begin
      entry.words[i]          = 0;
      entry.lookups_before[i] = bank_lookups[i];
    end

    // clip to the window, without wrapping past 2^32
    last         = longint'(base) + longint'(count) - 1;
    window_first = longint'(reg_window) << 18;
    window_last  = window_first + WINDOW_TILES - 1;
    entry.first  = longint'(base) > window_first ? longint'(base) : window_first;
    entry.last   = last < window_last ? last : window_last;
    entry.changes = index >= 0 && count != 0 && entry.first <= entry.last;

    if (entry.changes) begin
      set_range(entry.first, entry.last, entry.unit, entry.code, 1'b0);
      entry.words = range_words;
    end
    open_clears.push_back(entry);
  endfunction

  function automatic void accept_write(int slice, logic [39:0] data);
    write_t entry;
    bit [31:0] address;
    bit [3:0]  state;
    bit [3:0]  mask;
    int        tile;

    address = data[39:8];
    state   = data[7:4];
    mask    = data[3:0];

    if (bist_phase == BIST_RUNNING) finish_bist();
    if (!in_slice(address, slice)) return;

    tile = local_tile_of(address);
    tile_state[slice][tile] = (tile_state[slice][tile] & ~mask) | (state & mask);
    tile_known[slice][tile] = tile_known[slice][tile] | mask;
    tile_touch[slice][tile] = 2 * cycle + 1;
    if (tile_known[slice][tile] == 4'hF) tile_possible[slice][tile] |= 16'h1 << tile_state[slice][tile];
    else tile_possible[slice][tile] = 16'hFFFF;

    entry.slice    = slice;
    entry.tile     = tile;
    entry.mask     = mask;
    entry.accepted = cycle;
    recent_writes.push_back(entry);
  endfunction

  function automatic void accept_lookup(int slice, bit accepted, logic [31:0] address, bit loose);
    int slot;
    int tile;
    slot = int'(cycle % 8);
    lookup_value[slice][slot] = '0;
    lookup_known[slice][slot] = '0;
    if (!accepted || !in_slice(address, slice)) begin
      lookup_kind[slice][slot] = EXPECT_NONE;
    end else begin
      tile = local_tile_of(address);
      bank_lookup_now[4 * slice + (tile / 16) % 4] = 1'b1;
      lookup_kind[slice][slot]  = loose ? EXPECT_EITHER : EXPECT_RESULT;
      lookup_value[slice][slot] = tile_state[slice][tile];
      lookup_known[slice][slot] = tile_known[slice][tile];
    end
  endfunction

  // writes that a core reset may drop
  function automatic void prune_writes();
    longint oldest_clear;
    oldest_clear = open_clears.size() != 0 ? open_clears[0].accepted : cycle;
    while (recent_writes.size() != 0 && recent_writes[0].accepted + 512 < cycle
           && recent_writes[0].accepted < oldest_clear) begin
      void'(recent_writes.pop_front());
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic void check_lookup_results();
    int       slot;
    int       kind;
    bit       valid;
    bit [3:0] state;
    slot = int'((cycle + 3) % 8);
    for (int s = 0; s < SLICES; s++) begin
      kind  = lookup_kind[s][slot];
      valid = lkp_state_valid[s];
      state = lkp_state[4*s +: 4];
      if (kind != EXPECT_IGNORE) begin
        if (!valid && state != 4'h0) begin
          report_error($sformatf("slice %0d: lkp_state is %h with lkp_state_valid low", s, state));
        end
        if (kind == EXPECT_NONE && valid) begin
          report_error($sformatf("slice %0d: lkp_state_valid high with no lookup accepted %0d cycles before",
                                 s, LOOKUP_LATENCY));
        end
        if (kind == EXPECT_RESULT && !valid) begin
          report_error($sformatf("slice %0d: lookup accepted in cycle %0d returned no result",
                                 s, cycle - LOOKUP_LATENCY));
        end
        if ((kind == EXPECT_RESULT || kind == EXPECT_EITHER) && valid) begin
          if (((state ^ lookup_value[s][slot]) & lookup_known[s][slot]) != 0) begin
            report_error($sformatf("slice %0d: lookup accepted in cycle %0d returned %h, expected %h (known bits %b)",
                                   s, cycle - LOOKUP_LATENCY, state, lookup_value[s][slot], lookup_known[s][slot]));
          end else if (lookup_known[s][slot] != 0) begin
            lookups_checked++;
          end
        end
      end
    end
  endfunction

  function automatic void check_completion(bit reset_near);
    if (cpl_held && !reset_near && (!cpl_valid || cpl_data != cpl_held_data)) begin
      report_error($sformatf("completion %h withdrawn or changed before it was taken", cpl_held_data));
    end
    cpl_held      = cpl_valid && !cpl_ready;
    cpl_held_data = cpl_data;
    if (!cpl_valid) return;
    if (open_clears.size() == 0) begin
      report_error($sformatf("cpl_valid high (data %h) with no clear outstanding", cpl_data));
      cpl_held = 1'b0;
      return;
    end

    // A bank writes one word in a cycle that no lookup takes, and a lookup
    // takes its bank within LOOKUP_LATENCY cycles of its acceptance, so the
    // SRAMs cannot hold the code sooner than that.
    if (!open_clears[0].timed) begin
      open_clears[0].timed = 1'b1;
      foreach (open_clears[0].words[i]) begin
        longint busy;
        busy = bank_lookups[i] - $countones(bank_lookups_recent[i]) - open_clears[0].lookups_before[i];
        busy = busy < 0 ? 0 : busy;
        if (cycle - open_clears[0].accepted - busy < longint'(open_clears[0].words[i])) begin
          report_error($sformatf("completion of the clear accepted in cycle %0d after %0d cycles, with %0d words of slice %0d bank %0d to write and %0d lookups there",
                                 open_clears[0].accepted, cycle - open_clears[0].accepted, open_clears[0].words[i], i / 4, i % 4, busy));
        end
      end
    end
    if (!cpl_ready) return;
    if (cpl_data[15:8] != open_clears[0].tag || cpl_data[7:0] != open_clears[0].status) begin
      report_error($sformatf("completion tag %h status %h, expected tag %h status %h (clear accepted in cycle %0d)",
                             cpl_data[15:8], cpl_data[7:0], open_clears[0].tag, open_clears[0].status,
                             open_clears[0].accepted));
    end
    completions_checked++;
    if (open_clears[0].changes) settle_range(open_clears[0]);
    void'(open_clears.pop_front());
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    response_t expected;
    bit [31:0] bytes;
    int        domain;

    expected         = '{check: 1'b1, resp: RESP_OKAY, mask: '0, data: '0, doomed: 1'b0,
                         bist_start: 1'b0, status_read: 1'b0, address: address, issued: cycle};
    bytes            = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    domain           = core_domain();

    if (!register_mapped(address)) begin
      expected.resp = RESP_SLVERR;
    end else if (address == REG_CTRL) begin
      if (strobe[0]) reg_unit = data[0];
    end else if (address == REG_WINDOW) begin
      reg_window = (reg_window & ~bytes[13:0]) | (data[13:0] & bytes[13:0]);
    end else if (address == REG_STATUS || address == REG_BIST_FAIL) begin
      expected.resp = RESP_SLVERR;
    end else if (address == REG_BIST_CTRL) begin
      if (domain == DOMAIN_RESET) begin
        expected.resp = RESP_SLVERR;
      end else if (strobe[0] && data[0]) begin
        // the outcome of a start depends on STATUS.idle, which the bench judges
        expected.check      = 1'b0;
        expected.bist_start = 1'b1;
        if (bist_phase == BIST_IDLE) begin
          bist_phase = BIST_REQUESTED;
          hold_lookups_loosely();
        end
      end else if (domain == DOMAIN_UNSURE) begin
        expected.check = 1'b0;
      end
    end else begin
      reg_value[(address - REG_CLEAR_VALUE) >> 2] = (reg_value[(address - REG_CLEAR_VALUE) >> 2] & ~bytes) | (data & bytes);
    end
    expect_b.push_back(expected);
  endfunction

  function automatic void read_register(bit [11:0] address);
    response_t expected;
    int        domain;

    expected = '{check: 1'b1, resp: RESP_OKAY, mask: 32'hFFFF_FFFF, data: '0, doomed: 1'b0,
                 bist_start: 1'b0, status_read: 1'b0, address: address, issued: cycle};
    domain   = core_domain();

    if (!register_mapped(address)) begin
      expected.resp = RESP_SLVERR;
      expected.mask = '0;
    end else if (address == REG_CTRL) begin
      expected.data = {31'b0, reg_unit};
    end else if (address == REG_WINDOW) begin
      expected.data = {18'b0, reg_window};
    end else if (address == REG_STATUS || address == REG_BIST_FAIL || address == REG_BIST_CTRL) begin
      expected.mask        = address == REG_STATUS ? 32'hFFFF_FFF0 : '0;
      expected.status_read = address == REG_STATUS;
      if (domain == DOMAIN_RESET) begin
        expected.resp = RESP_SLVERR;
        expected.mask = '0;
      end else if (domain == DOMAIN_UNSURE || address == REG_BIST_CTRL) begin
        // a read of the write-only BIST_CTRL has no stated outcome
        expected.check = 1'b0;
      end
    end else begin
      expected.data = reg_value[(address - REG_CLEAR_VALUE) >> 2];
    end
    expect_r.push_back(expected);
  endfunction

  function automatic void check_response(string channel, response_t expected, bit [1:0] resp, bit [31:0] data);
    if (!expected.check) return;
    if (resp != expected.resp) begin
      report_error($sformatf("AXI %s response to %h is %b, expected %b", channel, expected.address, resp, expected.resp));
    end else if (((data ^ expected.data) & expected.mask) != 0) begin
      report_error($sformatf("AXI read of %h returned %h, expected %h under mask %h",
                             expected.address, data, expected.data, expected.mask));
    end
  endfunction

  function automatic void drop_doomed();
    while (expect_b.size() != 0 && expect_b[0].doomed) void'(expect_b.pop_front());
    while (expect_r.size() != 0 && expect_r[0].doomed) void'(expect_r.pop_front());
  endfunction

  function automatic void configuration_edge(bit cfg_low, bit both_near);
    response_t expected;
    bit        acting;

    cfg_edge_low_history = {cfg_edge_low_history[6:0], cfg_low};
    acting = cfg_edge_low_history[RESET_STAGES];
    if (acting) drop_doomed();

    if (acting && !both_near && started) begin
      if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)) begin
        report_error("AXI4-Lite request accepted while the configuration domain is in reset");
      end
      // a response register is reset at the end of the first cycle in reset
      if (cfg_edge_low_history[RESET_STAGES + 1] && (axi_bvalid || axi_rvalid)) begin
        report_error("AXI4-Lite response valid while the configuration domain is in reset");
      end
    end

    // responses
    if (axi_bvalid && axi_bready) begin
      if (expect_b.size() == 0) begin
        report_error("AXI write response with no write outstanding");
      end else begin
        expected = expect_b.pop_front();
        check_response("write", expected, axi_bresp, '0);
        if (expected.bist_start) begin
          if (axi_bresp == RESP_OKAY) begin
            bist_phase       = BIST_RUNNING;
            bist_start_cycle = cycle;
            forget_all();
          end else if (bist_phase == BIST_REQUESTED) begin
            bist_phase = BIST_IDLE;
          end
        end
      end
    end
    if (axi_rvalid && axi_rready) begin
      if (expect_r.size() == 0) begin
        report_error("AXI read response with no read outstanding");
      end else begin
        expected = expect_r.pop_front();
        check_response("read", expected, axi_rresp, axi_rdata);
        if (expected.status_read && axi_rresp == RESP_OKAY && bist_phase == BIST_RUNNING
            && expected.issued > bist_start_cycle + 16
            && axi_rdata[STATUS_BIST_DONE] && !axi_rdata[STATUS_BIST_BUSY]) begin
          finish_bist();
        end
      end
    end

    // requests
    if (axi_awvalid && axi_awready) pending_aw.push_back(axi_awaddr);
    if (axi_wvalid && axi_wready) pending_w.push_back({axi_wstrb, axi_wdata});
    while (pending_aw.size() != 0 && pending_w.size() != 0) begin
      bit [11:0] address;
      bit [35:0] word;
      address = pending_aw.pop_front();
      word    = pending_w.pop_front();
      write_register(address, word[31:0], word[35:32]);
    end
    if (axi_arvalid && axi_arready) read_register(axi_araddr);
  endfunction

  // ==========================================================================
  // One core_clk cycle
  // ==========================================================================

  always @(posedge core_clk) begin
    step();
  end

  function automatic void step();
    bit core_low;
    bit cfg_low;
    bit core_acting;
    bit first_acting;
    bit both_near;
    bit after_both;
    bit reset_near;

    core_low = core_rst_n !== 1'b1;
    cfg_low  = cfg_rst_n !== 1'b1;

    core_low_history = {core_low_history[30:0], core_low};
    both_low_history = {both_low_history[30:0], core_low && cfg_low};
    core_acting  = core_low_history[RESET_STAGES];
    first_acting = core_low_history[RESET_STAGES +: 2] == 2'b01;
    both_near    = both_low_history != '0;
    reset_near   = core_low_history[7:0] != '0;

    if (core_low && cfg_low) episode_both = 1'b1;
    if (!core_low && core_low_history[1]) begin
      release_cycle = cycle;
      release_both  = episode_both;
      episode_both  = cfg_low;
    end
    after_both = release_both && cycle >= release_cycle + RESET_STAGES
                 && cycle < release_cycle + RESET_STAGES + BOTH_RELEASE_CYCLES;

    if (!started && core_low_history[RESET_STAGES +: 3] == 3'b111) started = 1'b1;

    // reset of the core domain acts
    if (core_acting) hold_lookups_loosely();

    if (started) begin
      check_lookup_results();
      check_completion(reset_near || after_both);

      if (cfg_phase_before == cfg_phase && !both_near) begin
        report_error($sformatf("cfg_phase stayed %b for two cycles", cfg_phase));
      end
      // The divider's toggle is reset at the edge after both resets have
      // been sampled asserted at nine edges, and cfg_phase is seen low
      // from the sample after that.
      if (both_low_history[10:0] == 11'h7FF && cfg_phase) begin
        report_error("cfg_phase high while both resets are asserted");
      end
    end
    cfg_phase_before = cfg_phase;

    if (first_acting) begin
      foreach (open_clears[i]) begin
        if (open_clears[i].changes) set_range(open_clears[i].first, open_clears[i].last, open_clears[i].unit, 4'h0, 1'b1);
      end
      open_clears.delete();
      foreach (recent_writes[i]) begin
        tile_known[recent_writes[i].slice][recent_writes[i].tile] &= ~recent_writes[i].mask;
        tile_possible[recent_writes[i].slice][recent_writes[i].tile] = 16'hFFFF;
      end
      recent_writes.delete();
      if (bist_phase != BIST_IDLE) begin
        forget_all();
        bist_phase = BIST_IDLE;
      end
      cpl_held = 1'b0;
    end

    // configuration domain reset
    if (cfg_low) begin
      reg_unit   = 1'b0;
      reg_window = '0;
      foreach (reg_value[i]) reg_value[i] = '0;
      if (!cfg_low_before) begin
        pending_aw.delete();
        pending_w.delete();
        foreach (expect_b[i]) expect_b[i].doomed = 1'b1;
        foreach (expect_r[i]) expect_r[i].doomed = 1'b1;
      end
    end else if (cfg_low_before) begin
      drop_doomed();
    end
    cfg_low_before = cfg_low;

    // clear, then writes, then lookups of the cycle
    if (started && cmd_valid && cmd_ready) begin
      if (core_acting) report_error("clear command accepted while the core domain is in reset");
      else accept_clear(cmd_data);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (started && l2w_valid[s] && l2w_ready[s]) begin
        if (core_acting) report_error($sformatf("slice %0d: L2 write accepted while the core domain is in reset", s));
        else accept_write(s, l2w_data[40*s +: 40]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!started) begin
        lookup_kind[s][int'(cycle % 8)] = EXPECT_IGNORE;
      end else begin
        accept_lookup(s, lkp_valid[s] && !core_acting, lkp_addr[32*s +: 32], after_both || bist_phase != BIST_IDLE);
      end
    end
    prune_writes();
    foreach (bank_lookups[i]) begin
      bank_lookups[i]        += longint'(bank_lookup_now[i]);
      bank_lookups_recent[i]  = {bank_lookups_recent[i][LOOKUP_LATENCY-2:0], bank_lookup_now[i]};
      bank_lookup_now[i]      = 1'b0;
    end

    if (cfg_phase) configuration_edge(cfg_low, both_near || after_both);

    clears_open = open_clears.size();
    cycle++;
  endfunction

endmodule
