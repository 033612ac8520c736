// Clocks and resets

module nba_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic core_reset,
  output logic cfg_reset
);

  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic both_reset;
  logic skip_pulse;

  // synchronize the resets
  nba_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  nba_sync u_cfg_sync (
    .clk (core_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign core_reset = !core_rst_n_sync;
  assign cfg_reset = !cfg_rst_n_sync;
  assign both_reset = core_reset && cfg_reset;

  // toggle the divider phase
  // Clear the phase only while both domains are in reset, so a reset of one domain leaves
  // cfg_clk running. Drive the gate enable and cfg_phase from this one register, so that
  // cfg_phase also marks the extra cfg_clk edges in that reset and its port path starts
  // at a register.
  always_ff @(posedge core_clk) begin
    if (both_reset) begin
      skip_pulse <= 1'b0;
    end else begin
      skip_pulse <= !skip_pulse;
    end
  end

  assign cfg_phase = !skip_pulse;

  // pass every second core_clk pulse
  nba_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (!skip_pulse),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
