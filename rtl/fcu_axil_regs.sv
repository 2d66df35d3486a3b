// ==========================================================================
// fcu_axil_regs.sv : AXI4-Lite register block and BIST control
// ==========================================================================

module fcu_axil_regs (
  input  logic             cfg_clk,
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             cfg_phase,
  input  logic             cfg_reset_in_n,
  input  logic             cfg_early_reset_n,
  input  logic             core_early_reset_n,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  output logic             cfg_unit,
  output logic [13:0]      cfg_window,
  output logic [7:0][31:0] cfg_clear_value,

  input  logic             tracker_idle_next,
  input  logic [7:0]       slice_idle,
  input  logic [7:0]       slice_bist_busy,
  input  logic [31:0]      slice_bist_fail,
  output logic             bist_start,
  output logic             bist_block
);

  typedef struct packed {
    logic       ctrl;
    logic       window;
    logic       status;
    logic       bist_ctrl;
    logic       bist_fail;
    logic [7:0] clear_value;
  } register_select_t;

  // register offsets: CTRL 0x000 to BIST_FAIL 0x010, CLEAR_VALUE0-7 0x020-0x03C
  function automatic register_select_t register_select(input logic [11:0] address);
    register_select_t select;
    logic             aligned;
    aligned            = (address[1:0] == 2'd0);
    select.ctrl        = aligned & (address[11:2] == 10'd0);
    select.window      = aligned & (address[11:2] == 10'd1);
    select.status      = aligned & (address[11:2] == 10'd2);
    select.bist_ctrl   = aligned & (address[11:2] == 10'd3);
    select.bist_fail   = aligned & (address[11:2] == 10'd4);
    select.clear_value = 8'(aligned & (address[11:5] == 7'd1)) << address[4:2];
    return select;
  endfunction

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic             reset_n;
  logic             core_reset_n;

  logic             address_take;
  logic             address_full;
  logic             address_full_next;
  logic             address_clk;
  logic [11:0]      write_address;
  logic             data_take;
  logic             data_full;
  logic             data_full_next;
  logic             data_clk;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             write_go;

  register_select_t write_select;
  logic             write_core;
  logic             start_written;
  logic             start_allowed;
  logic             write_refused;
  logic             write_error;
  logic             write_accept;
  logic             start;
  logic             refuse;
  logic             start_pulse;
  logic             refuse_pulse;

  logic             window_clk;
  logic [7:0]       clear_value_clk;

  logic             read_take;
  logic             read_full;
  logic             read_full_next;
  logic             read_address_clk;
  logic [11:0]      read_address;
  logic             read_go;
  register_select_t read_select;
  logic             read_core;
  logic             read_error;
  logic [31:0]      read_value;
  logic             read_data_clk;

  logic             busy_any;
  logic             busy_seen;
  logic             bist_running;
  logic             bist_finish;
  logic             bist_done;
  logic             bist_refused;
  logic             idle;

  always_ff @(posedge cfg_clk) begin
    reset_n <= cfg_early_reset_n;
  end

  // Response valids fall at the first edge that samples the reset, ahead of
  // the block's own reset, and stay low through every stage of the reset
  // pipeline, so that no response from before a reset is shown in or after it.
  logic reset_stage_n;
  logic response_reset_n;

  always_ff @(posedge cfg_clk) begin
    reset_stage_n <= cfg_reset_in_n;
  end

  assign response_reset_n = cfg_reset_in_n & reset_stage_n & cfg_early_reset_n & reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_early_reset_n;
  end

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------

  // Each channel holds one transfer. The response is formed in the cycle after
  // both are held, and the readies are registers.
  assign address_take      = axi_awvalid & axi_awready;
  assign data_take         = axi_wvalid & axi_wready;
  assign write_go          = address_full & data_full & !axi_bvalid;
  assign address_full_next = address_take | (address_full & !write_go);
  assign data_full_next    = data_take | (data_full & !write_go);

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      address_full <= 1'b0;
      data_full    <= 1'b0;
    end else begin
      address_full <= address_full_next;
      data_full    <= data_full_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    axi_awready <= cfg_early_reset_n & !address_full_next;
    axi_wready  <= cfg_early_reset_n & !data_full_next;
  end

  fcu_clock_gate u_address_gate (
    .clk         (cfg_clk),
    .enable      (address_take),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= axi_awaddr;
  end

  fcu_clock_gate u_data_gate (
    .clk         (cfg_clk),
    .enable      (data_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data   <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // --------------------------------------------------------------------------
  // Write decision and response
  // --------------------------------------------------------------------------

  assign write_select  = register_select(write_address);
  assign write_core    = write_select.status | write_select.bist_ctrl | write_select.bist_fail;
  assign start_written = write_select.bist_ctrl & write_strobe[0] & write_data[0];
  assign start_allowed = idle & !bist_running;

  assign write_refused = (write_core & !core_reset_n) | (start_written & !start_allowed);
  assign write_error   = !(|write_select) | write_select.status | write_select.bist_fail | write_refused;

  assign write_accept = write_go & !write_error;
  assign start        = write_accept & start_written;
  assign refuse       = write_go & start_written & core_reset_n & !start_allowed;

  always_ff @(posedge cfg_clk) begin
    if (!response_reset_n) begin
      axi_bvalid <= 1'b0;
    end else if (write_go) begin
      axi_bvalid <= 1'b1;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      start_pulse  <= 1'b0;
      refuse_pulse <= 1'b0;
    end else begin
      start_pulse  <= start;
      refuse_pulse <= refuse;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      cfg_unit <= 1'b0;
    end else if (write_accept && write_select.ctrl && write_strobe[0]) begin
      cfg_unit <= write_data[0];
    end
  end

  // The gates stay open during reset so that the registers clear.
  fcu_clock_gate u_window_gate (
    .clk         (cfg_clk),
    .enable      (!reset_n | (write_accept & write_select.window)),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!reset_n) begin
      cfg_window <= 14'd0;
    end else begin
      if (write_strobe[0]) begin
        cfg_window[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        cfg_window[13:8] <= write_data[13:8];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_clear_value
    logic [31:0] value;

    fcu_clock_gate u_clear_value_gate (
      .clk         (cfg_clk),
      .enable      (!reset_n | (write_accept & write_select.clear_value[i])),
      .test_enable (scan_en),
      .gated_clk   (clear_value_clk[i])
    );

    always_ff @(posedge clear_value_clk[i]) begin
      if (!reset_n) begin
        value <= 32'd0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b]) begin
            value[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end

    assign cfg_clear_value[i] = value;
  end

  // --------------------------------------------------------------------------
  // Read address, data and response
  // --------------------------------------------------------------------------

  assign read_take      = axi_arvalid & axi_arready;
  assign read_go        = read_full & !axi_rvalid;
  assign read_full_next = read_take | (read_full & !read_go);

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      read_full <= 1'b0;
    end else begin
      read_full <= read_full_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    axi_arready <= cfg_early_reset_n & !read_full_next;
  end

  fcu_clock_gate u_read_address_gate (
    .clk         (cfg_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= axi_araddr;
  end

  assign read_select = register_select(read_address);

  assign read_core  = read_select.status | read_select.bist_ctrl | read_select.bist_fail;
  assign read_error = !(|read_select) | (read_core & !core_reset_n);

  // BIST_CTRL reads as 0
  always_comb begin
    read_value = 32'd0;
    if (read_select.ctrl) begin
      read_value[0] = cfg_unit;
    end
    if (read_select.window) begin
      read_value[13:0] = cfg_window;
    end
    if (read_select.status) begin
      read_value[3:0] = {bist_refused, bist_done, bist_running, idle};
    end
    if (read_select.bist_fail) begin
      read_value = slice_bist_fail;
    end
    if (|read_select.clear_value) begin
      read_value = cfg_clear_value[read_address[4:2]];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!response_reset_n) begin
      axi_rvalid <= 1'b0;
    end else if (read_go) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  fcu_clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (read_go | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!reset_n || read_error) begin
      axi_rdata <= 32'd0;
    end else begin
      axi_rdata <= read_value;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      axi_rresp <= RESP_OKAY;
    end else if (read_go) begin
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // --------------------------------------------------------------------------
  // BIST control and status, core_clk
  // --------------------------------------------------------------------------

  // start_pulse is high for two core cycles. The slices get one core cycle
  // of it, the one in which cfg_phase is high.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_pulse & cfg_phase;
    end
  end

  // The slices raise bist_busy a few cycles after the start, so the run ends
  // when busy has been seen and has fallen again.
  assign busy_any    = |slice_bist_busy;
  assign bist_finish = bist_running & busy_seen & !busy_any;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      busy_seen <= 1'b0;
    end else if (start_pulse) begin
      busy_seen <= 1'b0;
    end else if (busy_any) begin
      busy_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bist_running <= 1'b0;
    end else if (start_pulse) begin
      bist_running <= 1'b1;
    end else if (bist_finish) begin
      bist_running <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bist_done <= 1'b0;
    end else if (start_pulse) begin
      bist_done <= 1'b0;
    end else if (bist_finish) begin
      bist_done <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bist_refused <= 1'b0;
    end else if (start_pulse) begin
      bist_refused <= 1'b0;
    end else if (refuse_pulse) begin
      bist_refused <= 1'b1;
    end
  end

  // Idle counts a clear accepted in this cycle, so a start decided in the
  // next cfg_clk cycle is refused.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= tracker_idle_next & (&slice_idle);
    end
  end

  // cmd_ready is held low from the cfg_clk cycle in which a start is decided
  // until the run ends.
  assign bist_block = (address_full & data_full & start_written) | start_pulse | bist_running;

endmodule
