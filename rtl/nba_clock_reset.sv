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
  logic phase;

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
  // Clear the phase only while both domains are in reset, so a reset of one domain leaves cfg_clk running.
  always_ff @(posedge core_clk) begin
    if (both_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign cfg_phase = phase;

  // pass every second core_clk pulse
  nba_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (phase || both_reset),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
