// Bank-group slice

module nba_slice
  import nba_pkg::*;
(
  // clock, reset, test
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic                        scan_in,
  output logic                        scan_out,
  input  logic [2:0]                  slice_id,

  // row bursts
  input  logic                        row_valid,
  input  logic                        row_last,
  input  logic [BEAT_BITS-1:0]        row_data,
  output logic                        row_credit,
  output logic                        row_open,

  // loads from the top
  input  logic                        ld_valid,
  output logic                        ld_ready,
  input  logic [CHUNK_BITS-1:0]       ld_data,
  input  logic [LD_USER_BITS-1:0]     ld_user,

  // results to the top
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [RES_BITS-1:0]         res_data,
  output logic                        res_user,

  // ring
  input  logic                        ring_rx_valid,
  input  logic [CHUNK_BITS-1:0]       ring_rx_data,
  input  logic [RING_RX_TAG_BITS-1:0] ring_rx_tag,
  input  logic                        ring_hold,
  output logic                        ring_tx_valid,
  input  logic                        ring_tx_ready,
  output logic [CHUNK_BITS-1:0]       ring_tx_data,
  output logic [RING_TX_TAG_BITS-1:0] ring_tx_tag,

  // control and status
  input  logic                        ctl_start,
  input  logic [1:0]                  ctl_mode,
  input  logic [7:0]                  ctl_rows,
  input  logic [10:0]                 ctl_total_rows,
  input  logic                        ctl_slot,
  input  logic                        ctl_vw_sel,
  input  logic                        ctl_init,
  input  logic                        ctl_readout,
  input  logic [4:0]                  ctl_shift,
  input  logic [6:0]                  ctl_vr_addr,
  output logic                        sts_busy,
  output logic                        sts_row_error
);

endmodule
