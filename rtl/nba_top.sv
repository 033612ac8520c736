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

  // clocks and resets
  logic                        cfg_clk;
  logic                        core_reset;
  logic                        cfg_reset;

  // operation from the register block
  logic                        start;
  logic [1:0]                  op_mode;
  logic                        op_slot;
  logic                        op_vw_sel;
  logic                        op_init;
  logic                        op_readout;
  logic [SLICES-1:0]           op_slices;
  logic [7:0]                  op_rows;
  logic [4:0]                  op_shift;
  logic [6:0]                  op_vr_addr;
  logic [10:0]                 op_total_rows;

  // status
  logic                        busy_live;
  logic                        header_error;
  logic                        collector_busy;
  logic                        hold;

  // ingress to distribution
  logic                        load_valid;
  logic                        load_ready;
  logic [CHUNK_BITS-1:0]       load_data;
  logic [LD_USER_BITS-1:0]     load_user;
  logic [SLICES-1:0]           load_mask;

  // per slice
  logic [SLICES-1:0]           slice_rst_n;
  logic [SLICES-1:0]           ctl_start;
  logic [1:0]                  ctl_mode [SLICES];
  logic [7:0]                  ctl_rows [SLICES];
  logic [10:0]                 ctl_total_rows [SLICES];
  logic [SLICES-1:0]           ctl_slot;
  logic [SLICES-1:0]           ctl_vw_sel;
  logic [SLICES-1:0]           ctl_init;
  logic [SLICES-1:0]           ctl_readout;
  logic [4:0]                  ctl_shift [SLICES];
  logic [6:0]                  ctl_vr_addr [SLICES];
  logic [SLICES-1:0]           sts_busy;
  logic [SLICES-1:0]           sts_row_error;
  logic [SLICES-1:0]           slice_busy;
  logic [SLICES-1:0]           slice_row_error;
  logic [SLICES-1:0]           slice_scan_out;

  logic [SLICES-1:0]           ld_valid;
  logic [SLICES-1:0]           ld_ready;
  logic [SLICES*CHUNK_BITS-1:0]   ld_data;
  logic [SLICES*LD_USER_BITS-1:0] ld_user;

  logic [SLICES-1:0]           res_valid;
  logic [SLICES-1:0]           res_ready;
  logic [RES_BITS-1:0]         res_data [SLICES];
  logic [SLICES-1:0]           res_user;
  logic [SLICES-1:0]           collect_valid;
  logic [SLICES-1:0]           collect_ready;
  logic [SLICES*RES_BITS-1:0]  collect_data;
  logic [SLICES-1:0]           collect_last;

  // ring
  logic [SLICES-1:0]           stop_rst;
  logic [SLICES-1:0]           place_turn;
  logic [SLICES-1:0]           ring_hold;
  logic [SLICES-1:0]           hop_valid;
  logic [CHUNK_BITS-1:0]       hop_data [SLICES];
  logic [2:0]                  hop_source [SLICES];
  logic [4:0]                  hop_head [SLICES];
  logic [SLICES-1:0]           hop_turn;
  logic [SLICES-1:0]           hop_free;
  logic [SLICES-1:0]           turn_held;
  logic [SLICES-1:0]           tx_valid;
  logic [SLICES-1:0]           tx_ready;
  logic [CHUNK_BITS-1:0]       tx_data [SLICES];
  logic [RING_TX_TAG_BITS-1:0] tx_tag [SLICES];

  // checks
  logic                        checking;

  // derive clocks and resets
  nba_clock_reset u_clock_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .cfg_clk    (cfg_clk),
    .cfg_phase  (cfg_phase),
    .core_reset (core_reset),
    .cfg_reset  (cfg_reset)
  );

  // collect live status for the register block
  assign busy_live = (slice_busy != '0) || (hop_valid != '0) || collector_busy || start;

  nba_axil_regs u_regs (
    .cfg_clk       (cfg_clk),
    .cfg_reset     (cfg_reset),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_irq      (axil_irq),
    .busy_live     (busy_live),
    .slice_busy    (slice_busy),
    .row_error     (slice_row_error != '0),
    .header_error  (header_error),
    .start         (start),
    .op_mode       (op_mode),
    .op_slot       (op_slot),
    .op_vw_sel     (op_vw_sel),
    .op_init       (op_init),
    .op_readout    (op_readout),
    .op_slices     (op_slices),
    .op_rows       (op_rows),
    .op_shift      (op_shift),
    .op_vr_addr    (op_vr_addr),
    .op_total_rows (op_total_rows)
  );

  // decode the ingress
  nba_ingress u_ingress (
    .clk           (core_clk),
    .rst           (core_reset),
    .test_mode     (test_mode),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_user  (ingress_user),
    .out_valid     (load_valid),
    .out_ready     (load_ready),
    .out_data      (load_data),
    .out_user      (load_user),
    .out_mask      (load_mask),
    .header_error  (header_error)
  );

  // distribute loads
  nba_dist u_dist (
    .clk       (core_clk),
    .rst       (core_reset),
    .test_mode (test_mode),
    .in_valid  (load_valid),
    .in_ready  (load_ready),
    .in_data   (load_data),
    .in_user   (load_user),
    .in_mask   (load_mask),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_data   (ld_data),
    .ld_user   (ld_user)
  );

  // collect results
  nba_collector u_collector (
    .clk          (core_clk),
    .rst          (core_reset),
    .test_mode    (test_mode),
    .start        (start),
    .mode         (op_mode),
    .res_valid    (collect_valid),
    .res_ready    (collect_ready),
    .res_data     (collect_data),
    .res_last     (collect_last),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_user  (egress_user),
    .hold         (hold),
    .busy         (collector_busy)
  );

  // tie scan outputs low until the chains are stitched
  assign scan_out = '0;

  // slice 0
  nba_slice_port u_port_0 (
    .clk            (core_clk),
    .core_rst_n     (!core_reset),
    .test_mode      (test_mode),
    .start          (start),
    .member         (op_slices[0]),
    .mode           (op_mode),
    .rows           (op_rows),
    .total_rows     (op_total_rows),
    .slot           (op_slot),
    .vw_sel         (op_vw_sel),
    .init           (op_init),
    .readout        (op_readout),
    .shift          (op_shift),
    .vr_addr        (op_vr_addr),
    .hold           (hold),
    .slice_rst_n    (slice_rst_n[0]),
    .ctl_start      (ctl_start[0]),
    .ctl_mode       (ctl_mode[0]),
    .ctl_rows       (ctl_rows[0]),
    .ctl_total_rows (ctl_total_rows[0]),
    .ctl_slot       (ctl_slot[0]),
    .ctl_vw_sel     (ctl_vw_sel[0]),
    .ctl_init       (ctl_init[0]),
    .ctl_readout    (ctl_readout[0]),
    .ctl_shift      (ctl_shift[0]),
    .ctl_vr_addr    (ctl_vr_addr[0]),
    .ring_hold      (ring_hold[0]),
    .sts_busy       (sts_busy[0]),
    .sts_row_error  (sts_row_error[0]),
    .stop_rst       (stop_rst[0]),
    .place_turn     (place_turn[0]),
    .busy           (slice_busy[0]),
    .row_error      (slice_row_error[0]),
    .res_valid      (res_valid[0]),
    .res_ready      (res_ready[0]),
    .res_data       (res_data[0]),
    .res_user       (res_user[0]),
    .out_valid      (collect_valid[0]),
    .out_ready      (collect_ready[0]),
    .out_data       (collect_data[0*RES_BITS +: RES_BITS]),
    .out_last       (collect_last[0])
  );

  nba_ring_stop #(
    .POSITION      (3'd0),
    .NEXT_POSITION (3'd2)
  ) u_stop_0 (
    .clk        (core_clk),
    .rst        (stop_rst[0]),
    .test_mode  (test_mode),
    .hold       (ring_hold[0]),
    .place_turn (place_turn[0]),
    .in_valid   (hop_valid[1]),
    .in_data    (hop_data[1]),
    .in_source  (hop_source[1]),
    .in_head    (hop_head[1]),
    .in_turn    (hop_turn[1]),
    .in_free    (hop_free[1]),
    .tx_valid   (tx_valid[0]),
    .tx_ready   (tx_ready[0]),
    .tx_data    (tx_data[0]),
    .tx_tag     (tx_tag[0]),
    .hop_valid  (hop_valid[0]),
    .hop_data   (hop_data[0]),
    .hop_source (hop_source[0]),
    .hop_head   (hop_head[0]),
    .hop_turn   (hop_turn[0]),
    .hop_free   (hop_free[0]),
    .turn_held  (turn_held[0])
  );

  nba_slice u_slice_0 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (slice_scan_out[0]),
    .slice_id       (3'd0),
    .row_valid      (row_valid[0]),
    .row_last       (row_last[0]),
    .row_data       (row_data[0*BEAT_BITS +: BEAT_BITS]),
    .row_credit     (row_credit[0]),
    .row_open       (row_open[0]),
    .ld_valid       (ld_valid[0]),
    .ld_ready       (ld_ready[0]),
    .ld_data        (ld_data[0*CHUNK_BITS +: CHUNK_BITS]),
    .ld_user        (ld_user[0*LD_USER_BITS +: LD_USER_BITS]),
    .res_valid      (res_valid[0]),
    .res_ready      (res_ready[0]),
    .res_data       (res_data[0]),
    .res_user       (res_user[0]),
    .ring_rx_valid  (hop_valid[0]),
    .ring_rx_data   (hop_data[0]),
    .ring_rx_tag    (hop_head[0]),
    .ring_hold      (ring_hold[0]),
    .ring_tx_valid  (tx_valid[0]),
    .ring_tx_ready  (tx_ready[0]),
    .ring_tx_data   (tx_data[0]),
    .ring_tx_tag    (tx_tag[0]),
    .ctl_start      (ctl_start[0]),
    .ctl_mode       (ctl_mode[0]),
    .ctl_rows       (ctl_rows[0]),
    .ctl_total_rows (ctl_total_rows[0]),
    .ctl_slot       (ctl_slot[0]),
    .ctl_vw_sel     (ctl_vw_sel[0]),
    .ctl_init       (ctl_init[0]),
    .ctl_readout    (ctl_readout[0]),
    .ctl_shift      (ctl_shift[0]),
    .ctl_vr_addr    (ctl_vr_addr[0]),
    .sts_busy       (sts_busy[0]),
    .sts_row_error  (sts_row_error[0])
  );

  // slice 1
  nba_slice_port u_port_1 (
    .clk            (core_clk),
    .core_rst_n     (!core_reset),
    .test_mode      (test_mode),
    .start          (start),
    .member         (op_slices[1]),
    .mode           (op_mode),
    .rows           (op_rows),
    .total_rows     (op_total_rows),
    .slot           (op_slot),
    .vw_sel         (op_vw_sel),
    .init           (op_init),
    .readout        (op_readout),
    .shift          (op_shift),
    .vr_addr        (op_vr_addr),
    .hold           (hold),
    .slice_rst_n    (slice_rst_n[1]),
    .ctl_start      (ctl_start[1]),
    .ctl_mode       (ctl_mode[1]),
    .ctl_rows       (ctl_rows[1]),
    .ctl_total_rows (ctl_total_rows[1]),
    .ctl_slot       (ctl_slot[1]),
    .ctl_vw_sel     (ctl_vw_sel[1]),
    .ctl_init       (ctl_init[1]),
    .ctl_readout    (ctl_readout[1]),
    .ctl_shift      (ctl_shift[1]),
    .ctl_vr_addr    (ctl_vr_addr[1]),
    .ring_hold      (ring_hold[1]),
    .sts_busy       (sts_busy[1]),
    .sts_row_error  (sts_row_error[1]),
    .stop_rst       (stop_rst[1]),
    .place_turn     (place_turn[1]),
    .busy           (slice_busy[1]),
    .row_error      (slice_row_error[1]),
    .res_valid      (res_valid[1]),
    .res_ready      (res_ready[1]),
    .res_data       (res_data[1]),
    .res_user       (res_user[1]),
    .out_valid      (collect_valid[1]),
    .out_ready      (collect_ready[1]),
    .out_data       (collect_data[1*RES_BITS +: RES_BITS]),
    .out_last       (collect_last[1])
  );

  nba_ring_stop #(
    .POSITION      (3'd1),
    .NEXT_POSITION (3'd0)
  ) u_stop_1 (
    .clk        (core_clk),
    .rst        (stop_rst[1]),
    .test_mode  (test_mode),
    .hold       (ring_hold[1]),
    .place_turn (place_turn[1]),
    .in_valid   (hop_valid[3]),
    .in_data    (hop_data[3]),
    .in_source  (hop_source[3]),
    .in_head    (hop_head[3]),
    .in_turn    (hop_turn[3]),
    .in_free    (hop_free[3]),
    .tx_valid   (tx_valid[1]),
    .tx_ready   (tx_ready[1]),
    .tx_data    (tx_data[1]),
    .tx_tag     (tx_tag[1]),
    .hop_valid  (hop_valid[1]),
    .hop_data   (hop_data[1]),
    .hop_source (hop_source[1]),
    .hop_head   (hop_head[1]),
    .hop_turn   (hop_turn[1]),
    .hop_free   (hop_free[1]),
    .turn_held  (turn_held[1])
  );

  nba_slice u_slice_1 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .scan_out       (slice_scan_out[1]),
    .slice_id       (3'd1),
    .row_valid      (row_valid[1]),
    .row_last       (row_last[1]),
    .row_data       (row_data[1*BEAT_BITS +: BEAT_BITS]),
    .row_credit     (row_credit[1]),
    .row_open       (row_open[1]),
    .ld_valid       (ld_valid[1]),
    .ld_ready       (ld_ready[1]),
    .ld_data        (ld_data[1*CHUNK_BITS +: CHUNK_BITS]),
    .ld_user        (ld_user[1*LD_USER_BITS +: LD_USER_BITS]),
    .res_valid      (res_valid[1]),
    .res_ready      (res_ready[1]),
    .res_data       (res_data[1]),
    .res_user       (res_user[1]),
    .ring_rx_valid  (hop_valid[1]),
    .ring_rx_data   (hop_data[1]),
    .ring_rx_tag    (hop_head[1]),
    .ring_hold      (ring_hold[1]),
    .ring_tx_valid  (tx_valid[1]),
    .ring_tx_ready  (tx_ready[1]),
    .ring_tx_data   (tx_data[1]),
    .ring_tx_tag    (tx_tag[1]),
    .ctl_start      (ctl_start[1]),
    .ctl_mode       (ctl_mode[1]),
    .ctl_rows       (ctl_rows[1]),
    .ctl_total_rows (ctl_total_rows[1]),
    .ctl_slot       (ctl_slot[1]),
    .ctl_vw_sel     (ctl_vw_sel[1]),
    .ctl_init       (ctl_init[1]),
    .ctl_readout    (ctl_readout[1]),
    .ctl_shift      (ctl_shift[1]),
    .ctl_vr_addr    (ctl_vr_addr[1]),
    .sts_busy       (sts_busy[1]),
    .sts_row_error  (sts_row_error[1])
  );

  // slice 2
  nba_slice_port u_port_2 (
    .clk            (core_clk),
    .core_rst_n     (!core_reset),
    .test_mode      (test_mode),
    .start          (start),
    .member         (op_slices[2]),
    .mode           (op_mode),
    .rows           (op_rows),
    .total_rows     (op_total_rows),
    .slot           (op_slot),
    .vw_sel         (op_vw_sel),
    .init           (op_init),
    .readout        (op_readout),
    .shift          (op_shift),
    .vr_addr        (op_vr_addr),
    .hold           (hold),
    .slice_rst_n    (slice_rst_n[2]),
    .ctl_start      (ctl_start[2]),
    .ctl_mode       (ctl_mode[2]),
    .ctl_rows       (ctl_rows[2]),
    .ctl_total_rows (ctl_total_rows[2]),
    .ctl_slot       (ctl_slot[2]),
    .ctl_vw_sel     (ctl_vw_sel[2]),
    .ctl_init       (ctl_init[2]),
    .ctl_readout    (ctl_readout[2]),
    .ctl_shift      (ctl_shift[2]),
    .ctl_vr_addr    (ctl_vr_addr[2]),
    .ring_hold      (ring_hold[2]),
    .sts_busy       (sts_busy[2]),
    .sts_row_error  (sts_row_error[2]),
    .stop_rst       (stop_rst[2]),
    .place_turn     (place_turn[2]),
    .busy           (slice_busy[2]),
    .row_error      (slice_row_error[2]),
    .res_valid      (res_valid[2]),
    .res_ready      (res_ready[2]),
    .res_data       (res_data[2]),
    .res_user       (res_user[2]),
    .out_valid      (collect_valid[2]),
    .out_ready      (collect_ready[2]),
    .out_data       (collect_data[2*RES_BITS +: RES_BITS]),
    .out_last       (collect_last[2])
  );

  nba_ring_stop #(
    .POSITION      (3'd2),
    .NEXT_POSITION (3'd4)
  ) u_stop_2 (
    .clk        (core_clk),
    .rst        (stop_rst[2]),
    .test_mode  (test_mode),
    .hold       (ring_hold[2]),
    .place_turn (place_turn[2]),
    .in_valid   (hop_valid[0]),
    .in_data    (hop_data[0]),
    .in_source  (hop_source[0]),
    .in_head    (hop_head[0]),
    .in_turn    (hop_turn[0]),
    .in_free    (hop_free[0]),
    .tx_valid   (tx_valid[2]),
    .tx_ready   (tx_ready[2]),
    .tx_data    (tx_data[2]),
    .tx_tag     (tx_tag[2]),
    .hop_valid  (hop_valid[2]),
    .hop_data   (hop_data[2]),
    .hop_source (hop_source[2]),
    .hop_head   (hop_head[2]),
    .hop_turn   (hop_turn[2]),
    .hop_free   (hop_free[2]),
    .turn_held  (turn_held[2])
  );

  nba_slice u_slice_2 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (slice_scan_out[2]),
    .slice_id       (3'd2),
    .row_valid      (row_valid[2]),
    .row_last       (row_last[2]),
    .row_data       (row_data[2*BEAT_BITS +: BEAT_BITS]),
    .row_credit     (row_credit[2]),
    .row_open       (row_open[2]),
    .ld_valid       (ld_valid[2]),
    .ld_ready       (ld_ready[2]),
    .ld_data        (ld_data[2*CHUNK_BITS +: CHUNK_BITS]),
    .ld_user        (ld_user[2*LD_USER_BITS +: LD_USER_BITS]),
    .res_valid      (res_valid[2]),
    .res_ready      (res_ready[2]),
    .res_data       (res_data[2]),
    .res_user       (res_user[2]),
    .ring_rx_valid  (hop_valid[2]),
    .ring_rx_data   (hop_data[2]),
    .ring_rx_tag    (hop_head[2]),
    .ring_hold      (ring_hold[2]),
    .ring_tx_valid  (tx_valid[2]),
    .ring_tx_ready  (tx_ready[2]),
    .ring_tx_data   (tx_data[2]),
    .ring_tx_tag    (tx_tag[2]),
    .ctl_start      (ctl_start[2]),
    .ctl_mode       (ctl_mode[2]),
    .ctl_rows       (ctl_rows[2]),
    .ctl_total_rows (ctl_total_rows[2]),
    .ctl_slot       (ctl_slot[2]),
    .ctl_vw_sel     (ctl_vw_sel[2]),
    .ctl_init       (ctl_init[2]),
    .ctl_readout    (ctl_readout[2]),
    .ctl_shift      (ctl_shift[2]),
    .ctl_vr_addr    (ctl_vr_addr[2]),
    .sts_busy       (sts_busy[2]),
    .sts_row_error  (sts_row_error[2])
  );

  // slice 3
  nba_slice_port u_port_3 (
    .clk            (core_clk),
    .core_rst_n     (!core_reset),
    .test_mode      (test_mode),
    .start          (start),
    .member         (op_slices[3]),
    .mode           (op_mode),
    .rows           (op_rows),
    .total_rows     (op_total_rows),
    .slot           (op_slot),
    .vw_sel         (op_vw_sel),
    .init           (op_init),
    .readout        (op_readout),
    .shift          (op_shift),
    .vr_addr        (op_vr_addr),
    .hold           (hold),
    .slice_rst_n    (slice_rst_n[3]),
    .ctl_start      (ctl_start[3]),
    .ctl_mode       (ctl_mode[3]),
    .ctl_rows       (ctl_rows[3]),
    .ctl_total_rows (ctl_total_rows[3]),
    .ctl_slot       (ctl_slot[3]),
    .ctl_vw_sel     (ctl_vw_sel[3]),
    .ctl_init       (ctl_init[3]),
    .ctl_readout    (ctl_readout[3]),
    .ctl_shift      (ctl_shift[3]),
    .ctl_vr_addr    (ctl_vr_addr[3]),
    .ring_hold      (ring_hold[3]),
    .sts_busy       (sts_busy[3]),
    .sts_row_error  (sts_row_error[3]),
    .stop_rst       (stop_rst[3]),
    .place_turn     (place_turn[3]),
    .busy           (slice_busy[3]),
    .row_error      (slice_row_error[3]),
    .res_valid      (res_valid[3]),
    .res_ready      (res_ready[3]),
    .res_data       (res_data[3]),
    .res_user       (res_user[3]),
    .out_valid      (collect_valid[3]),
    .out_ready      (collect_ready[3]),
    .out_data       (collect_data[3*RES_BITS +: RES_BITS]),
    .out_last       (collect_last[3])
  );

  nba_ring_stop #(
    .POSITION      (3'd3),
    .NEXT_POSITION (3'd1)
  ) u_stop_3 (
    .clk        (core_clk),
    .rst        (stop_rst[3]),
    .test_mode  (test_mode),
    .hold       (ring_hold[3]),
    .place_turn (place_turn[3]),
    .in_valid   (hop_valid[5]),
    .in_data    (hop_data[5]),
    .in_source  (hop_source[5]),
    .in_head    (hop_head[5]),
    .in_turn    (hop_turn[5]),
    .in_free    (hop_free[5]),
    .tx_valid   (tx_valid[3]),
    .tx_ready   (tx_ready[3]),
    .tx_data    (tx_data[3]),
    .tx_tag     (tx_tag[3]),
    .hop_valid  (hop_valid[3]),
    .hop_data   (hop_data[3]),
    .hop_source (hop_source[3]),
    .hop_head   (hop_head[3]),
    .hop_turn   (hop_turn[3]),
    .hop_free   (hop_free[3]),
    .turn_held  (turn_held[3])
  );

  nba_slice u_slice_3 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (slice_scan_out[3]),
    .slice_id       (3'd3),
    .row_valid      (row_valid[3]),
    .row_last       (row_last[3]),
    .row_data       (row_data[3*BEAT_BITS +: BEAT_BITS]),
    .row_credit     (row_credit[3]),
    .row_open       (row_open[3]),
    .ld_valid       (ld_valid[3]),
    .ld_ready       (ld_ready[3]),
    .ld_data        (ld_data[3*CHUNK_BITS +: CHUNK_BITS]),
    .ld_user        (ld_user[3*LD_USER_BITS +: LD_USER_BITS]),
    .res_valid      (res_valid[3]),
    .res_ready      (res_ready[3]),
    .res_data       (res_data[3]),
    .res_user       (res_user[3]),
    .ring_rx_valid  (hop_valid[3]),
    .ring_rx_data   (hop_data[3]),
    .ring_rx_tag    (hop_head[3]),
    .ring_hold      (ring_hold[3]),
    .ring_tx_valid  (tx_valid[3]),
    .ring_tx_ready  (tx_ready[3]),
    .ring_tx_data   (tx_data[3]),
    .ring_tx_tag    (tx_tag[3]),
    .ctl_start      (ctl_start[3]),
    .ctl_mode       (ctl_mode[3]),
    .ctl_rows       (ctl_rows[3]),
    .ctl_total_rows (ctl_total_rows[3]),
    .ctl_slot       (ctl_slot[3]),
    .ctl_vw_sel     (ctl_vw_sel[3]),
    .ctl_init       (ctl_init[3]),
    .ctl_readout    (ctl_readout[3]),
    .ctl_shift      (ctl_shift[3]),
    .ctl_vr_addr    (ctl_vr_addr[3]),
    .sts_busy       (sts_busy[3]),
    .sts_row_error  (sts_row_error[3])
  );

  // slice 4
  nba_slice_port u_port_4 (
    .clk            (core_clk),
    .core_rst_n     (!core_reset),
    .test_mode      (test_mode),
    .start          (start),
    .member         (op_slices[4]),
    .mode           (op_mode),
    .rows           (op_rows),
    .total_rows     (op_total_rows),
    .slot           (op_slot),
    .vw_sel         (op_vw_sel),
    .init           (op_init),
    .readout        (op_readout),
    .shift          (op_shift),
    .vr_addr        (op_vr_addr),
    .hold           (hold),
    .slice_rst_n    (slice_rst_n[4]),
    .ctl_start      (ctl_start[4]),
    .ctl_mode       (ctl_mode[4]),
    .ctl_rows       (ctl_rows[4]),
    .ctl_total_rows (ctl_total_rows[4]),
    .ctl_slot       (ctl_slot[4]),
    .ctl_vw_sel     (ctl_vw_sel[4]),
    .ctl_init       (ctl_init[4]),
    .ctl_readout    (ctl_readout[4]),
    .ctl_shift      (ctl_shift[4]),
    .ctl_vr_addr    (ctl_vr_addr[4]),
    .ring_hold      (ring_hold[4]),
    .sts_busy       (sts_busy[4]),
    .sts_row_error  (sts_row_error[4]),
    .stop_rst       (stop_rst[4]),
    .place_turn     (place_turn[4]),
    .busy           (slice_busy[4]),
    .row_error      (slice_row_error[4]),
    .res_valid      (res_valid[4]),
    .res_ready      (res_ready[4]),
    .res_data       (res_data[4]),
    .res_user       (res_user[4]),
    .out_valid      (collect_valid[4]),
    .out_ready      (collect_ready[4]),
    .out_data       (collect_data[4*RES_BITS +: RES_BITS]),
    .out_last       (collect_last[4])
  );

  nba_ring_stop #(
    .POSITION      (3'd4),
    .NEXT_POSITION (3'd6)
  ) u_stop_4 (
    .clk        (core_clk),
    .rst        (stop_rst[4]),
    .test_mode  (test_mode),
    .hold       (ring_hold[4]),
    .place_turn (place_turn[4]),
    .in_valid   (hop_valid[2]),
    .in_data    (hop_data[2]),
    .in_source  (hop_source[2]),
    .in_head    (hop_head[2]),
    .in_turn    (hop_turn[2]),
    .in_free    (hop_free[2]),
    .tx_valid   (tx_valid[4]),
    .tx_ready   (tx_ready[4]),
    .tx_data    (tx_data[4]),
    .tx_tag     (tx_tag[4]),
    .hop_valid  (hop_valid[4]),
    .hop_data   (hop_data[4]),
    .hop_source (hop_source[4]),
    .hop_head   (hop_head[4]),
    .hop_turn   (hop_turn[4]),
    .hop_free   (hop_free[4]),
    .turn_held  (turn_held[4])
  );

  nba_slice u_slice_4 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (slice_scan_out[4]),
    .slice_id       (3'd4),
    .row_valid      (row_valid[4]),
    .row_last       (row_last[4]),
    .row_data       (row_data[4*BEAT_BITS +: BEAT_BITS]),
    .row_credit     (row_credit[4]),
    .row_open       (row_open[4]),
    .ld_valid       (ld_valid[4]),
    .ld_ready       (ld_ready[4]),
    .ld_data        (ld_data[4*CHUNK_BITS +: CHUNK_BITS]),
    .ld_user        (ld_user[4*LD_USER_BITS +: LD_USER_BITS]),
    .res_valid      (res_valid[4]),
    .res_ready      (res_ready[4]),
    .res_data       (res_data[4]),
    .res_user       (res_user[4]),
    .ring_rx_valid  (hop_valid[4]),
    .ring_rx_data   (hop_data[4]),
    .ring_rx_tag    (hop_head[4]),
    .ring_hold      (ring_hold[4]),
    .ring_tx_valid  (tx_valid[4]),
    .ring_tx_ready  (tx_ready[4]),
    .ring_tx_data   (tx_data[4]),
    .ring_tx_tag    (tx_tag[4]),
    .ctl_start      (ctl_start[4]),
    .ctl_mode       (ctl_mode[4]),
    .ctl_rows       (ctl_rows[4]),
    .ctl_total_rows (ctl_total_rows[4]),
    .ctl_slot       (ctl_slot[4]),
    .ctl_vw_sel     (ctl_vw_sel[4]),
    .ctl_init       (ctl_init[4]),
    .ctl_readout    (ctl_readout[4]),
    .ctl_shift      (ctl_shift[4]),
    .ctl_vr_addr    (ctl_vr_addr[4]),
    .sts_busy       (sts_busy[4]),
    .sts_row_error  (sts_row_error[4])
  );

  // slice 5
  nba_slice_port u_port_5 (
    .clk            (core_clk),
    .core_rst_n     (!core_reset),
    .test_mode      (test_mode),
    .start          (start),
    .member         (op_slices[5]),
    .mode           (op_mode),
    .rows           (op_rows),
    .total_rows     (op_total_rows),
    .slot           (op_slot),
    .vw_sel         (op_vw_sel),
    .init           (op_init),
    .readout        (op_readout),
    .shift          (op_shift),
    .vr_addr        (op_vr_addr),
    .hold           (hold),
    .slice_rst_n    (slice_rst_n[5]),
    .ctl_start      (ctl_start[5]),
    .ctl_mode       (ctl_mode[5]),
    .ctl_rows       (ctl_rows[5]),
    .ctl_total_rows (ctl_total_rows[5]),
    .ctl_slot       (ctl_slot[5]),
    .ctl_vw_sel     (ctl_vw_sel[5]),
    .ctl_init       (ctl_init[5]),
    .ctl_readout    (ctl_readout[5]),
    .ctl_shift      (ctl_shift[5]),
    .ctl_vr_addr    (ctl_vr_addr[5]),
    .ring_hold      (ring_hold[5]),
    .sts_busy       (sts_busy[5]),
    .sts_row_error  (sts_row_error[5]),
    .stop_rst       (stop_rst[5]),
    .place_turn     (place_turn[5]),
    .busy           (slice_busy[5]),
    .row_error      (slice_row_error[5]),
    .res_valid      (res_valid[5]),
    .res_ready      (res_ready[5]),
    .res_data       (res_data[5]),
    .res_user       (res_user[5]),
    .out_valid      (collect_valid[5]),
    .out_ready      (collect_ready[5]),
    .out_data       (collect_data[5*RES_BITS +: RES_BITS]),
    .out_last       (collect_last[5])
  );

  nba_ring_stop #(
    .POSITION      (3'd5),
    .NEXT_POSITION (3'd3)
  ) u_stop_5 (
    .clk        (core_clk),
    .rst        (stop_rst[5]),
    .test_mode  (test_mode),
    .hold       (ring_hold[5]),
    .place_turn (place_turn[5]),
    .in_valid   (hop_valid[7]),
    .in_data    (hop_data[7]),
    .in_source  (hop_source[7]),
    .in_head    (hop_head[7]),
    .in_turn    (hop_turn[7]),
    .in_free    (hop_free[7]),
    .tx_valid   (tx_valid[5]),
    .tx_ready   (tx_ready[5]),
    .tx_data    (tx_data[5]),
    .tx_tag     (tx_tag[5]),
    .hop_valid  (hop_valid[5]),
    .hop_data   (hop_data[5]),
    .hop_source (hop_source[5]),
    .hop_head   (hop_head[5]),
    .hop_turn   (hop_turn[5]),
    .hop_free   (hop_free[5]),
    .turn_held  (turn_held[5])
  );

  nba_slice u_slice_5 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (slice_scan_out[5]),
    .slice_id       (3'd5),
    .row_valid      (row_valid[5]),
    .row_last       (row_last[5]),
    .row_data       (row_data[5*BEAT_BITS +: BEAT_BITS]),
    .row_credit     (row_credit[5]),
    .row_open       (row_open[5]),
    .ld_valid       (ld_valid[5]),
    .ld_ready       (ld_ready[5]),
    .ld_data        (ld_data[5*CHUNK_BITS +: CHUNK_BITS]),
    .ld_user        (ld_user[5*LD_USER_BITS +: LD_USER_BITS]),
    .res_valid      (res_valid[5]),
    .res_ready      (res_ready[5]),
    .res_data       (res_data[5]),
    .res_user       (res_user[5]),
    .ring_rx_valid  (hop_valid[5]),
    .ring_rx_data   (hop_data[5]),
    .ring_rx_tag    (hop_head[5]),
    .ring_hold      (ring_hold[5]),
    .ring_tx_valid  (tx_valid[5]),
    .ring_tx_ready  (tx_ready[5]),
    .ring_tx_data   (tx_data[5]),
    .ring_tx_tag    (tx_tag[5]),
    .ctl_start      (ctl_start[5]),
    .ctl_mode       (ctl_mode[5]),
    .ctl_rows       (ctl_rows[5]),
    .ctl_total_rows (ctl_total_rows[5]),
    .ctl_slot       (ctl_slot[5]),
    .ctl_vw_sel     (ctl_vw_sel[5]),
    .ctl_init       (ctl_init[5]),
    .ctl_readout    (ctl_readout[5]),
    .ctl_shift      (ctl_shift[5]),
    .ctl_vr_addr    (ctl_vr_addr[5]),
    .sts_busy       (sts_busy[5]),
    .sts_row_error  (sts_row_error[5])
  );

  // slice 6
  nba_slice_port u_port_6 (
    .clk            (core_clk),
    .core_rst_n     (!core_reset),
    .test_mode      (test_mode),
    .start          (start),
    .member         (op_slices[6]),
    .mode           (op_mode),
    .rows           (op_rows),
    .total_rows     (op_total_rows),
    .slot           (op_slot),
    .vw_sel         (op_vw_sel),
    .init           (op_init),
    .readout        (op_readout),
    .shift          (op_shift),
    .vr_addr        (op_vr_addr),
    .hold           (hold),
    .slice_rst_n    (slice_rst_n[6]),
    .ctl_start      (ctl_start[6]),
    .ctl_mode       (ctl_mode[6]),
    .ctl_rows       (ctl_rows[6]),
    .ctl_total_rows (ctl_total_rows[6]),
    .ctl_slot       (ctl_slot[6]),
    .ctl_vw_sel     (ctl_vw_sel[6]),
    .ctl_init       (ctl_init[6]),
    .ctl_readout    (ctl_readout[6]),
    .ctl_shift      (ctl_shift[6]),
    .ctl_vr_addr    (ctl_vr_addr[6]),
    .ring_hold      (ring_hold[6]),
    .sts_busy       (sts_busy[6]),
    .sts_row_error  (sts_row_error[6]),
    .stop_rst       (stop_rst[6]),
    .place_turn     (place_turn[6]),
    .busy           (slice_busy[6]),
    .row_error      (slice_row_error[6]),
    .res_valid      (res_valid[6]),
    .res_ready      (res_ready[6]),
    .res_data       (res_data[6]),
    .res_user       (res_user[6]),
    .out_valid      (collect_valid[6]),
    .out_ready      (collect_ready[6]),
    .out_data       (collect_data[6*RES_BITS +: RES_BITS]),
    .out_last       (collect_last[6])
  );

  nba_ring_stop #(
    .POSITION      (3'd6),
    .NEXT_POSITION (3'd7)
  ) u_stop_6 (
    .clk        (core_clk),
    .rst        (stop_rst[6]),
    .test_mode  (test_mode),
    .hold       (ring_hold[6]),
    .place_turn (place_turn[6]),
    .in_valid   (hop_valid[4]),
    .in_data    (hop_data[4]),
    .in_source  (hop_source[4]),
    .in_head    (hop_head[4]),
    .in_turn    (hop_turn[4]),
    .in_free    (hop_free[4]),
    .tx_valid   (tx_valid[6]),
    .tx_ready   (tx_ready[6]),
    .tx_data    (tx_data[6]),
    .tx_tag     (tx_tag[6]),
    .hop_valid  (hop_valid[6]),
    .hop_data   (hop_data[6]),
    .hop_source (hop_source[6]),
    .hop_head   (hop_head[6]),
    .hop_turn   (hop_turn[6]),
    .hop_free   (hop_free[6]),
    .turn_held  (turn_held[6])
  );

  nba_slice u_slice_6 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .scan_out       (slice_scan_out[6]),
    .slice_id       (3'd6),
    .row_valid      (row_valid[6]),
    .row_last       (row_last[6]),
    .row_data       (row_data[6*BEAT_BITS +: BEAT_BITS]),
    .row_credit     (row_credit[6]),
    .row_open       (row_open[6]),
    .ld_valid       (ld_valid[6]),
    .ld_ready       (ld_ready[6]),
    .ld_data        (ld_data[6*CHUNK_BITS +: CHUNK_BITS]),
    .ld_user        (ld_user[6*LD_USER_BITS +: LD_USER_BITS]),
    .res_valid      (res_valid[6]),
    .res_ready      (res_ready[6]),
    .res_data       (res_data[6]),
    .res_user       (res_user[6]),
    .ring_rx_valid  (hop_valid[6]),
    .ring_rx_data   (hop_data[6]),
    .ring_rx_tag    (hop_head[6]),
    .ring_hold      (ring_hold[6]),
    .ring_tx_valid  (tx_valid[6]),
    .ring_tx_ready  (tx_ready[6]),
    .ring_tx_data   (tx_data[6]),
    .ring_tx_tag    (tx_tag[6]),
    .ctl_start      (ctl_start[6]),
    .ctl_mode       (ctl_mode[6]),
    .ctl_rows       (ctl_rows[6]),
    .ctl_total_rows (ctl_total_rows[6]),
    .ctl_slot       (ctl_slot[6]),
    .ctl_vw_sel     (ctl_vw_sel[6]),
    .ctl_init       (ctl_init[6]),
    .ctl_readout    (ctl_readout[6]),
    .ctl_shift      (ctl_shift[6]),
    .ctl_vr_addr    (ctl_vr_addr[6]),
    .sts_busy       (sts_busy[6]),
    .sts_row_error  (sts_row_error[6])
  );

  // slice 7
  nba_slice_port u_port_7 (
    .clk            (core_clk),
    .core_rst_n     (!core_reset),
    .test_mode      (test_mode),
    .start          (start),
    .member         (op_slices[7]),
    .mode           (op_mode),
    .rows           (op_rows),
    .total_rows     (op_total_rows),
    .slot           (op_slot),
    .vw_sel         (op_vw_sel),
    .init           (op_init),
    .readout        (op_readout),
    .shift          (op_shift),
    .vr_addr        (op_vr_addr),
    .hold           (hold),
    .slice_rst_n    (slice_rst_n[7]),
    .ctl_start      (ctl_start[7]),
    .ctl_mode       (ctl_mode[7]),
    .ctl_rows       (ctl_rows[7]),
    .ctl_total_rows (ctl_total_rows[7]),
    .ctl_slot       (ctl_slot[7]),
    .ctl_vw_sel     (ctl_vw_sel[7]),
    .ctl_init       (ctl_init[7]),
    .ctl_readout    (ctl_readout[7]),
    .ctl_shift      (ctl_shift[7]),
    .ctl_vr_addr    (ctl_vr_addr[7]),
    .ring_hold      (ring_hold[7]),
    .sts_busy       (sts_busy[7]),
    .sts_row_error  (sts_row_error[7]),
    .stop_rst       (stop_rst[7]),
    .place_turn     (place_turn[7]),
    .busy           (slice_busy[7]),
    .row_error      (slice_row_error[7]),
    .res_valid      (res_valid[7]),
    .res_ready      (res_ready[7]),
    .res_data       (res_data[7]),
    .res_user       (res_user[7]),
    .out_valid      (collect_valid[7]),
    .out_ready      (collect_ready[7]),
    .out_data       (collect_data[7*RES_BITS +: RES_BITS]),
    .out_last       (collect_last[7])
  );

  nba_ring_stop #(
    .POSITION      (3'd7),
    .NEXT_POSITION (3'd5)
  ) u_stop_7 (
    .clk        (core_clk),
    .rst        (stop_rst[7]),
    .test_mode  (test_mode),
    .hold       (ring_hold[7]),
    .place_turn (place_turn[7]),
    .in_valid   (hop_valid[6]),
    .in_data    (hop_data[6]),
    .in_source  (hop_source[6]),
    .in_head    (hop_head[6]),
    .in_turn    (hop_turn[6]),
    .in_free    (hop_free[6]),
    .tx_valid   (tx_valid[7]),
    .tx_ready   (tx_ready[7]),
    .tx_data    (tx_data[7]),
    .tx_tag     (tx_tag[7]),
    .hop_valid  (hop_valid[7]),
    .hop_data   (hop_data[7]),
    .hop_source (hop_source[7]),
    .hop_head   (hop_head[7]),
    .hop_turn   (hop_turn[7]),
    .hop_free   (hop_free[7]),
    .turn_held  (turn_held[7])
  );

  nba_slice u_slice_7 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .scan_out       (slice_scan_out[7]),
    .slice_id       (3'd7),
    .row_valid      (row_valid[7]),
    .row_last       (row_last[7]),
    .row_data       (row_data[7*BEAT_BITS +: BEAT_BITS]),
    .row_credit     (row_credit[7]),
    .row_open       (row_open[7]),
    .ld_valid       (ld_valid[7]),
    .ld_ready       (ld_ready[7]),
    .ld_data        (ld_data[7*CHUNK_BITS +: CHUNK_BITS]),
    .ld_user        (ld_user[7*LD_USER_BITS +: LD_USER_BITS]),
    .res_valid      (res_valid[7]),
    .res_ready      (res_ready[7]),
    .res_data       (res_data[7]),
    .res_user       (res_user[7]),
    .ring_rx_valid  (hop_valid[7]),
    .ring_rx_data   (hop_data[7]),
    .ring_rx_tag    (hop_head[7]),
    .ring_hold      (ring_hold[7]),
    .ring_tx_valid  (tx_valid[7]),
    .ring_tx_ready  (tx_ready[7]),
    .ring_tx_data   (tx_data[7]),
    .ring_tx_tag    (tx_tag[7]),
    .ctl_start      (ctl_start[7]),
    .ctl_mode       (ctl_mode[7]),
    .ctl_rows       (ctl_rows[7]),
    .ctl_total_rows (ctl_total_rows[7]),
    .ctl_slot       (ctl_slot[7]),
    .ctl_vw_sel     (ctl_vw_sel[7]),
    .ctl_init       (ctl_init[7]),
    .ctl_readout    (ctl_readout[7]),
    .ctl_shift      (ctl_shift[7]),
    .ctl_vr_addr    (ctl_vr_addr[7]),
    .sts_busy       (sts_busy[7]),
    .sts_row_error  (sts_row_error[7])
  );

  // arm the checks at the first reset
  // The flag stays unknown in four-state simulation until a reset is seen, which keeps the
  // checks below off at power-up.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      checking <= 1'b1;
    end
  end

  // check handshakes and the turn
  assert property (@(posedge core_clk) !(checking === 1'b1) || !(core_reset && ingress_valid && ingress_ready));

  // Slices 2 and 3 load from the ingress register. The other slices load from a distribution
  // node, which is in reset in the same cycles as the stage below the slice.
  for (genvar k = 0; k < SLICES; k++) begin : g_check
    localparam bit FROM_ROOT = (k == 2) || (k == 3);

    assert property (@(posedge core_clk)
      !(checking === 1'b1) || !((!slice_rst_n[k] || (FROM_ROOT && core_reset)) && ld_valid[k] && ld_ready[k]));
    assert property (@(posedge core_clk) !(checking === 1'b1) || !(!slice_rst_n[k] && res_valid[k] && res_ready[k]));
  end

  assert property (@(posedge core_clk) !(checking === 1'b1) || stop_rst[0] || $countones({turn_held, hop_turn}) == 1);

endmodule
