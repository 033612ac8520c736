// Near-bank attention unit, one channel

module nba_top
  import nba_pkg::*;
(
  // clock, reset, test
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          cfg_rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SLICES-1:0]             scan_in,
  output logic [SLICES-1:0]             scan_out,
  output logic                          cfg_phase,

  // row bursts, one lane per slice
  input  logic [SLICES-1:0]             row_valid,
  input  logic [SLICES-1:0]             row_last,
  input  logic [SLICES*BEAT_BITS-1:0]   row_data,
  output logic [SLICES-1:0]             row_credit,
  output logic [SLICES-1:0]             row_open,

  // ingress
  input  logic                          ingress_valid,
  output logic                          ingress_ready,
  input  logic [CHUNK_BITS-1:0]         ingress_data,
  input  logic                          ingress_user,

  // egress
  output logic                          egress_valid,
  input  logic                          egress_ready,
  output logic [CHUNK_BITS-1:0]         egress_data,
  output logic [3:0]                    egress_user,

  // AXI4-Lite
  input  logic                          axil_awvalid,
  output logic                          axil_awready,
  input  logic [11:0]                   axil_awaddr,
  input  logic                          axil_wvalid,
  output logic                          axil_wready,
  input  logic [31:0]                   axil_wdata,
  input  logic [3:0]                    axil_wstrb,
  output logic                          axil_bvalid,
  input  logic                          axil_bready,
  output logic [1:0]                    axil_bresp,
  input  logic                          axil_arvalid,
  output logic                          axil_arready,
  input  logic [11:0]                   axil_araddr,
  output logic                          axil_rvalid,
  input  logic                          axil_rready,
  output logic [31:0]                   axil_rdata,
  output logic [1:0]                    axil_rresp,
  output logic                          axil_irq
);

endmodule
