// Four-state reset testbench

`timescale 1ps / 1ps

module four_state_reset_tb
  import nba_pkg::*;
#(
  parameter int PERIOD = 690,
  parameter int RESET_CYCLES = 16,
  parameter int CHECK_FROM = 8,
  parameter int AFTER_CYCLES = 64,
  parameter bit CHECK_SCAN_OUT = 1'b1
);

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Idle inputs
  // Every input is known from the start, so an X seen at an output can only
  // come from a register that the resets left unknown.
  logic                        test_mode = 1'b0;
  logic                        scan_en = 1'b0;
  logic [SLICES-1:0]           scan_in = '0;
  logic [SLICES-1:0]           row_valid = '0;
  logic [SLICES-1:0]           row_last = '0;
  logic [SLICES*BEAT_BITS-1:0] row_data = '0;
  logic                        ingress_valid = 1'b0;
  logic [CHUNK_BITS-1:0]       ingress_data = '0;
  logic                        ingress_user = 1'b0;
  logic                        egress_ready = 1'b1;
  logic                        axil_awvalid = 1'b0;
  logic [11:0]                 axil_awaddr = '0;
  logic                        axil_wvalid = 1'b0;
  logic [31:0]                 axil_wdata = '0;
  logic [3:0]                  axil_wstrb = '0;
  logic                        axil_bready = 1'b1;
  logic                        axil_arvalid = 1'b0;
  logic [11:0]                 axil_araddr = '0;
  logic                        axil_rready = 1'b1;

  // Outputs
  wire [SLICES-1:0]     scan_out;
  wire                  cfg_phase;
  wire [SLICES-1:0]     row_credit;
  wire [SLICES-1:0]     row_open;
  wire                  ingress_ready;
  wire                  egress_valid;
  wire [CHUNK_BITS-1:0] egress_data;
  wire [3:0]            egress_user;
  wire                  axil_awready;
  wire                  axil_wready;
  wire                  axil_bvalid;
  wire [1:0]            axil_bresp;
  wire                  axil_arready;
  wire                  axil_rvalid;
  wire [31:0]           axil_rdata;
  wire [1:0]            axil_rresp;
  wire                  axil_irq;

  nba_top dut (.*);

  // Control outputs under check
  // The data outputs (egress_data, axil_rdata, axil_bresp, axil_rresp) are
  // left out, because each is read only while its valid is high and
  // axil_rdata comes from registers without reset. In a routed netlist
  // scan_out shows the last flop of each slice's chain, a data register
  // that only shift mode reads, so netlist runs set CHECK_SCAN_OUT to 0.
  localparam int OUTPUTS = 13;
  localparam string NAMES [OUTPUTS] = '{
    "ingress_ready", "egress_valid", "egress_user", "row_credit", "row_open",
    "axil_awready", "axil_wready", "axil_arready", "axil_bvalid", "axil_rvalid",
    "axil_irq", "cfg_phase", "scan_out"
  };

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {
      $isunknown(scan_out), $isunknown(cfg_phase), $isunknown(axil_irq),
      $isunknown(axil_rvalid), $isunknown(axil_bvalid), $isunknown(axil_arready),
      $isunknown(axil_wready), $isunknown(axil_awready), $isunknown(row_open),
      $isunknown(row_credit), $isunknown(egress_user), $isunknown(egress_valid),
      $isunknown(ingress_ready)
    };
  endfunction

  int known_at [OUTPUTS];
  int errors = 0;

  // Reset and check
  // Checks start CHECK_FROM cycles after both resets fall, while they are
  // still held, and go on through the release and AFTER_CYCLES beyond it.
  initial begin
    logic [OUTPUTS-1:0] unknown;
    foreach (known_at[index]) known_at[index] = -1;
    $display("four_state: both resets low for %0d cycles, checks from cycle %0d to %0d",
             RESET_CYCLES, CHECK_FROM, RESET_CYCLES + AFTER_CYCLES);
    if (!CHECK_SCAN_OUT) $display("four_state: scan_out is not checked");
    for (int cycle = 1; cycle <= RESET_CYCLES + AFTER_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        $display("four_state: cycle %0d, resets released", cycle);
      end
      unknown = unknown_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (NAMES[index] == "scan_out" && !CHECK_SCAN_OUT) continue;
        if (!unknown[index] && known_at[index] < 0) begin
          known_at[index] = cycle;
          $display("four_state: cycle %0d, %s known", cycle, NAMES[index]);
        end
        if (unknown[index] && cycle >= CHECK_FROM) begin
          errors++;
          if (errors <= 20) $error("four_state: cycle %0d, %s is unknown", cycle, NAMES[index]);
        end
      end
      if (cycle % 16 == 0) $display("four_state: cycle %0d, %0d error(s)", cycle, errors);
    end

    if (errors == 0) $display("four_state: PASS, no control output unknown from cycle %0d", CHECK_FROM);
    else $error("four_state: FAIL with %0d unknown output sample(s)", errors);
    $finish;
  end

endmodule
