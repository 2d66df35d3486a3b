// ==========================================================================
// fcu_bank_arbiter.sv : one access per bank per cycle
// ==========================================================================

module fcu_bank_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_busy,

  // lookup
  input  logic        lookup_request,
  input  logic [7:0]  lookup_word,

  // write unit
  input  logic        write_request,
  input  logic        write_read,
  input  logic [7:0]  write_word,
  input  logic [63:0] write_data,
  input  logic [15:0] write_mask,
  input  logic [3:0]  write_code,
  input  logic [3:0]  write_tile,
  input  logic [3:0]  write_state,
  input  logic [3:0]  write_bits,
  output logic        write_grant,
  output logic        write_writeback,
  output logic [7:0]  held_word,
  output logic [3:0]  held_tile,
  output logic [3:0]  held_state,
  output logic [3:0]  held_bits,

  // walker
  input  logic        walk_active,
  input  logic        walk_request,
  input  logic        walk_read,
  input  logic [7:0]  walk_word,
  input  logic [15:0] walk_mask,
  input  logic [3:0]  walk_code,
  output logic        walk_grant,
  output logic        walk_writeback,

  // bank
  input  logic [63:0] read_data,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_data
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    PENDING
  } phase_t;

  phase_t      phase;
  logic        hold_owner_write;
  logic [7:0]  hold_word;
  logic [15:0] hold_mask;
  logic [3:0]  hold_code;
  logic [3:0]  hold_tile;
  logic [3:0]  hold_state;
  logic [3:0]  hold_bits;
  logic [63:0] hold_data;
  logic [1:0]  walk_denied;

  // --------------------------------------------------------------------------
  // Grants
  // --------------------------------------------------------------------------

  // A word between its read and its write-back is held, and only one
  // read-modify-write is in flight per bank.
  logic held;
  logic write_eligible;
  logic walk_eligible;
  logic free;
  logic grant_lookup;
  logic grant_writeback;

  assign held           = (phase != IDLE);
  assign write_eligible = write_request && !(held && (write_read || (write_word == hold_word)));
  assign walk_eligible  = walk_request && !(held && (walk_read || (walk_word == hold_word)));

  assign grant_lookup    = lookup_request;
  assign grant_writeback = (phase == PENDING) && !lookup_request && !bist_busy;
  assign free            = !lookup_request && (phase != PENDING) && !bist_busy;

  // The write unit goes first, so that writes keep their full rate during a
  // sweep. The walker takes the bank after three lost cycles, so that a
  // stream of writes to one bank cannot stop its sweep. The count looks at
  // the walker's registered activity, not at its full request, to keep the
  // walker's checks out of the write grant. A turn that the walker cannot use
  // passes on.
  logic walk_first;

  assign walk_first  = walk_active && (walk_denied == 2'd3);
  assign write_grant = free && write_eligible && !walk_first;
  assign walk_grant  = free && walk_eligible && !write_grant;

  assign write_writeback = grant_writeback && hold_owner_write;
  assign walk_writeback  = grant_writeback && !hold_owner_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_denied <= 2'd0;
    end else if (walk_grant || (free && write_eligible && !write_grant)) begin
      walk_denied <= 2'd0;
    end else if (write_grant && walk_active && (walk_denied != 2'd3)) begin
      walk_denied <= walk_denied + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------

  logic start_write;
  logic start_walk;
  logic start_clk;
  logic data_clk;

  assign start_write = write_grant && write_read;
  assign start_walk  = walk_grant && walk_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:    if (start_write || start_walk) phase <= FETCH;
        FETCH:   phase <= PENDING;
        default: if (grant_writeback) phase <= IDLE;
      endcase
    end
  end

  fcu_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_write || start_walk),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  fcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (phase == FETCH),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge start_clk) begin
    hold_owner_write <= start_write;
    hold_word        <= start_write ? write_word : walk_word;
    hold_mask        <= start_write ? write_mask : walk_mask;
    hold_code        <= start_write ? write_code : walk_code;
    hold_tile        <= write_tile;
    hold_state       <= write_state;
    hold_bits        <= start_write ? write_bits : 4'h0;
  end

  // range code into the range's tiles, then the write's bits
  always_ff @(posedge data_clk) begin
    for (int t = 0; t < 16; t++) begin
      logic [3:0] base;
      base = hold_mask[t] ? hold_code : read_data[t*4 +: 4];
      if (4'(t) == hold_tile) begin
        base = (base & ~hold_bits) | (hold_state & hold_bits);
      end
      hold_data[t*4 +: 4] <= base;
    end
  end

  assign held_word  = hold_word;
  assign held_tile  = hold_tile;
  assign held_state = hold_state;
  assign held_bits  = hold_bits;

  // --------------------------------------------------------------------------
  // Bank pins
  // --------------------------------------------------------------------------

  assign sram_enable = grant_lookup || grant_writeback || write_grant || walk_grant;
  assign sram_write  = grant_writeback || (write_grant && !write_read) || (walk_grant && !walk_read);

  always_comb begin
    if (grant_lookup) begin
      sram_address = lookup_word;
    end else if (grant_writeback) begin
      sram_address = hold_word;
    end else if (write_grant) begin
      sram_address = write_word;
    end else begin
      sram_address = walk_word;
    end
  end

  always_comb begin
    if (grant_writeback) begin
      sram_data = hold_data;
    end else if (write_grant) begin
      sram_data = write_data;
    end else begin
      sram_data = {16{walk_code}};
    end
  end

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

  no_access_to_held_word: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(write_grant || walk_grant) || !(held && ((write_grant ? write_word : walk_word) == hold_word)));

endmodule
