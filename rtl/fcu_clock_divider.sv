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
  output logic cfg_hold_rst_n
);

  logic       toggle_reset_in_n;
  logic       both_reset_n;
  logic [5:0] stop_delay;
  logic       toggle_reset_n;
  logic       enable;
  logic [3:0] hold_count;
  logic       hold_done;

  // --------------------------------------------------------------------------
  // Toggle reset
  // --------------------------------------------------------------------------

  // The toggle is reset only while both resets are asserted, so that a reset
  // of one domain alone never stops or speeds cfg_clk. It stops six core
  // cycles after both are seen, which gives the register block three cfg_clk
  // edges to take its reset and lower its handshakes first. The delay is a
  // shift register and not a count, so that it starts known from power-up.
  // The toggle reset also needs both reset pins asserted in its own cycle,
  // because a delayed copy alone would restart the extension after a release
  // that the ports have already seen.
  assign toggle_reset_in_n = core_rst_n | cfg_rst_n;

  fcu_reset_sync #(
    .COPIES (1)
  ) u_toggle_reset (
    .clk        (core_clk),
    .reset_in_n (toggle_reset_in_n),
    .reset_n    (both_reset_n)
  );

  always_ff @(posedge core_clk) begin
    stop_delay <= {stop_delay[4:0], !both_reset_n};
  end

  assign toggle_reset_n = !((&stop_delay) && !toggle_reset_in_n);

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

  // Both internal resets stay asserted for 12 core cycles after the toggle
  // leaves reset, which gives the configuration domain six cfg_clk edges.
  always_ff @(posedge core_clk) begin
    if (!toggle_reset_n) begin
      hold_count <= 4'd0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  assign hold_done = hold_count[3] & hold_count[2];

  assign core_hold_rst_n = core_rst_n & hold_done;
  assign cfg_hold_rst_n  = cfg_rst_n & hold_done;

endmodule
