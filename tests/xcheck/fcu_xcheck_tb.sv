// ==========================================================================
// fcu_xcheck_tb.sv : four-state power-up and reset check of fcu_top
// ==========================================================================

`timescale 1ns / 1ps

module fcu_xcheck_tb;

  // ==========================================================================
  // Timing of the run
  // ==========================================================================
  // Both resets are first sampled at rising edge 1. Readies are cleared from
  // a reset copy one stage ahead of the logic, so they are known from cycle
  // 3 and the logic behind them from cycle 4 (interface, section 5). The
  // AXI4-Lite block counts the same four edges of cfg_clk, which rises on
  // every second core_clk edge. cfg_phase is known once the divider's
  // toggle is reset, within 10 core_clk cycles of both resets.
  localparam real PERIOD_NS      = 0.943;
  localparam int  RESET_CYCLES   = 16;
  localparam int  READY_ACTED    = 3;
  localparam int  LOGIC_ACTED    = 4;
  localparam int  CFG_ACTED      = 8;
  localparam int  PHASE_ACTED    = 10;
  localparam int  ACCEPT_CYCLES  = 24;
  localparam int  TRAFFIC_CYCLES = 400;

  localparam logic [11:0] REG_WINDOW = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;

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

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  // cycle is the number of rising edges so far. Outputs are sampled at the
  // falling edge, and inputs change a quarter period after it.
  int cycle;
  int errors;
  int known_from;

  initial begin
    core_clk = 1'b0;
    cycle    = 0;
    forever begin
      #(PERIOD_NS / 2.0) core_clk = 1'b1;
      cycle = cycle + 1;
      #(PERIOD_NS / 2.0) core_clk = 1'b0;
    end
  end

  task automatic next_cycle();
    @(negedge core_clk);
    #(PERIOD_NS / 4.0);
  endtask

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Icarus gives wrong answers for $isunknown of a concatenation, so every
  // output is judged on its own by reduction.
  function automatic bit unknown(logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  // The first unknown cycle of each output is printed at once, the extent
  // at the end of the run.
  string names [0:10];
  int    first_unknown [0:10];
  int    last_unknown [0:10];
  int    unknown_cycles [0:10];

  function automatic bit judge(int index, string name, logic [31:0] value, string shown, int acted);
    if (!unknown(value)) return 1'b0;
    if (cycle >= acted) begin
      if (unknown_cycles[index] == 0) begin
        names[index]         = name;
        first_unknown[index] = cycle;
        $display("XCHECK cycle %0d: %s is %s", cycle, name, shown);
      end
      last_unknown[index] = cycle;
      unknown_cycles[index]++;
      errors++;
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    bit any_unknown;
    any_unknown = 1'b0;

    any_unknown |= judge(0,  "cmd_ready",       32'(cmd_ready),       $sformatf("%b", cmd_ready),       READY_ACTED);
    any_unknown |= judge(1,  "l2w_ready",       32'(l2w_ready),       $sformatf("%b", l2w_ready),       READY_ACTED);
    any_unknown |= judge(2,  "cpl_valid",       32'(cpl_valid),       $sformatf("%b", cpl_valid),       LOGIC_ACTED);
    any_unknown |= judge(3,  "lkp_state_valid", 32'(lkp_state_valid), $sformatf("%b", lkp_state_valid), LOGIC_ACTED);
    // scan_out is not a control output. In functional mode it carries the
    // last flop of each chain, which can be a data flop without reset.
    any_unknown |= judge(5,  "axi_awready",     32'(axi_awready),     $sformatf("%b", axi_awready),     CFG_ACTED);
    any_unknown |= judge(6,  "axi_wready",      32'(axi_wready),      $sformatf("%b", axi_wready),      CFG_ACTED);
    any_unknown |= judge(7,  "axi_bvalid",      32'(axi_bvalid),      $sformatf("%b", axi_bvalid),      CFG_ACTED);
    any_unknown |= judge(8,  "axi_arready",     32'(axi_arready),     $sformatf("%b", axi_arready),     CFG_ACTED);
    any_unknown |= judge(9,  "axi_rvalid",      32'(axi_rvalid),      $sformatf("%b", axi_rvalid),      CFG_ACTED);
    any_unknown |= judge(10, "cfg_phase",       32'(cfg_phase),       $sformatf("%b", cfg_phase),       PHASE_ACTED);

    if (any_unknown) begin
      known_from = -1;
    end else if (known_from < 0) begin
      known_from = cycle;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Tile address {window, word and bank, unit, slice, tile}, window 0, unit 0.
  function automatic logic [31:0] tile(int slice, int word, int index);
    return {14'd0, 10'(word), 1'b0, 3'(slice), 4'(index)};
  endfunction

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(cmd_ready === 1'b1 && l2w_ready === 8'hFF && axi_awready === 1'b1
             && axi_wready === 1'b1 && axi_arready === 1'b1)) begin
      if (waited == ACCEPT_CYCLES) begin
        $display("XCHECK ports do not accept %0d cycles after the release", ACCEPT_CYCLES);
        errors++;
        return;
      end
      next_cycle();
      waited++;
    end
    $display("XCHECK ports accept %0d cycles after the release", waited);
  endtask

  // A handshake is taken at the rising edge that ends a cycle with cfg_phase
  // high, so inputs stay for a whole cfg_clk cycle.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    axi_awvalid    = 1'b1;
    axi_awaddr     = address;
    axi_wvalid     = 1'b1;
    axi_wdata      = data;
    axi_wstrb      = 4'hF;
    response_taken = 1'b0;
    for (waited = 0; waited < 64 && !response_taken; waited++) begin
      address_taken  = cfg_phase === 1'b1 && axi_awvalid && axi_awready === 1'b1;
      data_taken     = cfg_phase === 1'b1 && axi_wvalid && axi_wready === 1'b1;
      response_taken = cfg_phase === 1'b1 && axi_bvalid === 1'b1;
      next_cycle();
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken)    axi_wvalid  = 1'b0;
    end
    if (!response_taken) begin
      $display("XCHECK AXI4-Lite write to 0x%03h not completed", address);
      errors++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited;
    bit address_taken;
    bit data_taken;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    data_taken  = 1'b0;
    for (waited = 0; waited < 64 && !data_taken; waited++) begin
      address_taken = cfg_phase === 1'b1 && axi_arvalid && axi_arready === 1'b1;
      data_taken    = cfg_phase === 1'b1 && axi_rvalid === 1'b1;
      next_cycle();
      if (address_taken) axi_arvalid = 1'b0;
    end
    if (!data_taken) begin
      $display("XCHECK AXI4-Lite read of 0x%03h not completed", address);
      errors++;
    end
    axi_arvalid = 1'b0;
  endtask

  task automatic clear(logic [7:0] tag, logic [31:0] base, logic [23:0] count);
    int waited;
    cmd_valid = 1'b1;
    cmd_data  = {tag, 32'd0, base, count};
    for (waited = 0; waited < 64 && cmd_ready !== 1'b1; waited++) begin
      next_cycle();
    end
    if (cmd_ready !== 1'b1) begin
      $display("XCHECK clear command not accepted");
      errors++;
    end
    next_cycle();
    cmd_valid = 1'b0;
  endtask

  task automatic writes_and_lookups(int word);
    for (int step = 0; step < 16; step++) begin
      for (int s = 0; s < 8; s++) begin
        lkp_valid[s]             = 1'b1;
        lkp_addr[32 * s +: 32]   = tile(s, word + step % 4, step);
        l2w_valid[s]             = step < 4;
        l2w_data[40 * s +: 40]   = {tile(s, word + step, 15 - step), 4'(step), 4'b0101};
      end
      next_cycle();
    end
    lkp_valid = '0;
    l2w_valid = '0;
  endtask

  int completions;

  always @(negedge core_clk) begin
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1) completions++;
  end

  initial begin
    errors      = 0;
    known_from  = -1;
    completions = 0;
    for (int i = 0; i <= 10; i++) unknown_cycles[i] = 0;

    // every input known from the start, both resets asserted
    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    cmd_valid   = 1'b0;
    cmd_data    = '0;
    cpl_ready   = 1'b1;
    l2w_valid   = '0;
    l2w_data    = '0;
    lkp_valid   = '0;
    lkp_addr    = '0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b1;
    scan_en     = 1'b0;
    scan_in     = '0;

    repeat (RESET_CYCLES) next_cycle();
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    $display("XCHECK resets released at cycle %0d", cycle);

    // first traffic, with SRAM words still unknown
    wait_ready();
    fork
      writes_and_lookups(3);
      clear(8'h5A, tile(0, 0, 0), 24'd4096);
      begin
        axi_write(REG_WINDOW, 32'd0);
        axi_read(REG_STATUS);
      end
    join

    while (completions == 0 && cycle < RESET_CYCLES + TRAFFIC_CYCLES) next_cycle();
    if (completions == 0) begin
      $display("XCHECK no completion within %0d cycles", TRAFFIC_CYCLES);
      errors++;
    end
    repeat (16) next_cycle();

    for (int i = 0; i <= 10; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("XCHECK %s unknown in %0d cycles, from cycle %0d to %0d",
                 names[i], unknown_cycles[i], first_unknown[i], last_unknown[i]);
      end
    end
    if (known_from < 0) begin
      $display("XCHECK %0d cycles, a control output is unknown in the last", cycle);
    end else begin
      $display("XCHECK %0d cycles, control outputs known from cycle %0d", cycle, known_from);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
