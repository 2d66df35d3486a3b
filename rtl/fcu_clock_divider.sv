// ==========================================================================
// fcu_clock_divider.sv : cfg_clk gate, cfg_phase and reset extension
// ==========================================================================

module fcu_clock_divider (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic core_hold_rst_n,
  output logic cfg_hold_rst_n,
  output logic cfg_live
);

  logic       toggle_reset_in_n;
  logic       toggle_reset_n;
  logic       enable;
  logic [4:0] hold_count;
  logic       hold_done;

  // --------------------------------------------------------------------------
  // Toggle reset
  // --------------------------------------------------------------------------

  // The toggle is reset only while both resets are asserted, so that a reset
  // of one domain alone never stops or speeds cfg_clk. Nothing from the
  // cfg_clk domain may join this reset, because that domain has no clock
  // while the toggle is held.
  assign toggle_reset_in_n = core_rst_n | cfg_rst_n;

  fcu_reset_sync #(
    .COPIES (1)
  ) u_toggle_reset (
    .clk        (core_clk),
    .reset_in_n (toggle_reset_in_n),
    .reset_n    (toggle_reset_n)
  );

  // --------------------------------------------------------------------------
  // Divide by two
  // --------------------------------------------------------------------------

  // cfg_phase is a second register with the same next state as the gate
  // enable, so that the output port does not load the gate's enable net.
  always_ff @(posedge core_clk) begin
    if (!toggle_reset_n) begin
      enable    <= 1'b0;
      cfg_phase <= 1'b0;
    end else begin
      enable    <= !enable;
      cfg_phase <= !enable;
    end
  end

  fcu_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // --------------------------------------------------------------------------
  // Reset extension
  // --------------------------------------------------------------------------

  // Both internal resets stay asserted for 16 core cycles after the toggle
  // leaves reset, which gives the configuration domain eight cfg_clk edges.
  // The register block had no clock before, so its state is unknown until
  // then, and cfg_live keeps its AXI handshakes low meanwhile.
  always_ff @(posedge core_clk) begin
    if (!toggle_reset_n) begin
      hold_count <= 5'd0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  assign hold_done = hold_count[4];

  always_ff @(posedge core_clk) begin
    if (!toggle_reset_n) begin
      cfg_live <= 1'b0;
    end else begin
      cfg_live <= hold_done;
    end
  end

  assign core_hold_rst_n = core_rst_n & hold_done;
  assign cfg_hold_rst_n  = cfg_rst_n & hold_done;

endmodule
