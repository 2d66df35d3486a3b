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

  logic       both_now;
  logic       both_seen;
  logic [6:0] stop_delay;
  logic       toggle_reset_n;
  logic       enable;
  logic [3:0] hold_count;
  logic       hold_done;

  // --------------------------------------------------------------------------
  // Toggle reset
  // --------------------------------------------------------------------------

  // The toggle is reset only while both resets are asserted, so that a reset
  // of one domain alone never stops or speeds cfg_clk. It stops once both
  // pins have been sampled asserted together at nine core_clk edges, which
  // gives the register block three cfg_clk edges to take its reset and lower
  // its handshakes first. The delay is a shift register and not a count, so
  // that it starts known from power-up.
  //
  // No pin reaches the divider's registers through logic in the cycle that
  // samples it: both_now is the only register that takes the pins, and the
  // toggle reset is decoded from registers alone. It therefore acts one edge
  // after the pins' last sample, and at the edge that samples a release it
  // can still act once. The internal resets are then held from that edge
  // (core_hold_rst_n and cfg_hold_rst_n below), so the release is not seen
  // by the reset pipelines until the extension has ended, and nothing is
  // reset after the ports have reopened.
  always_ff @(posedge core_clk) begin
    both_now  <= !core_rst_n && !cfg_rst_n;
    both_seen <= both_now;
  end

  always_ff @(posedge core_clk) begin
    stop_delay <= {stop_delay[5:0], both_seen};
  end

  assign toggle_reset_n = !((&stop_delay) && both_seen && both_now);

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

  // A toggle reset at the edge that samples a release also holds the
  // internal resets, so that the extension follows without a gap.
  assign core_hold_rst_n = core_rst_n & hold_done & toggle_reset_n;
  assign cfg_hold_rst_n  = cfg_rst_n & hold_done & toggle_reset_n;

endmodule
