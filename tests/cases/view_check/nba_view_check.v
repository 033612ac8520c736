// View check wrapper

module nba_view_check (
  core_clk, core_rst_n, cfg_rst_n, test_mode, scan_en, scan_in, scan_out, cfg_phase,
  row_valid, row_last, row_data, row_credit, row_open,
  ingress_valid, ingress_ready, ingress_data, ingress_user,
  egress_valid, egress_ready, egress_data, egress_user,
  axil_awvalid, axil_awready, axil_awaddr, axil_wvalid, axil_wready, axil_wdata, axil_wstrb,
  axil_bvalid, axil_bready, axil_bresp, axil_arvalid, axil_arready, axil_araddr,
  axil_rvalid, axil_rready, axil_rdata, axil_rresp, axil_irq
);
  input core_clk;
  input core_rst_n;
  input cfg_rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  output cfg_phase;
  input [7:0] row_valid;
  input [7:0] row_last;
  input [1023:0] row_data;
  output [7:0] row_credit;
  output [7:0] row_open;
  input ingress_valid;
  output ingress_ready;
  input [255:0] ingress_data;
  input ingress_user;
  output egress_valid;
  input egress_ready;
  output [255:0] egress_data;
  output [3:0] egress_user;
  input axil_awvalid;
  output axil_awready;
  input [11:0] axil_awaddr;
  input axil_wvalid;
  output axil_wready;
  input [31:0] axil_wdata;
  input [3:0] axil_wstrb;
  output axil_bvalid;
  input axil_bready;
  output [1:0] axil_bresp;
  input axil_arvalid;
  output axil_arready;
  input [11:0] axil_araddr;
  output axil_rvalid;
  input axil_rready;
  output [31:0] axil_rdata;
  output [1:0] axil_rresp;
  output axil_irq;

  // registered block inputs
  wire row_valid_0_q;
  wire row_data_5_q;
  wire ingress_valid_q;
  wire ingress_data_0_q;
  wire egress_ready_q;
  wire axil_awvalid_q;
  wire axil_wdata_0_q;
  wire scan_in_0_q;
  wire core_rst_n_q;

  // registered block outputs
  wire row_credit_0_d;
  wire row_open_7_d;
  wire ingress_ready_d;
  wire egress_valid_d;
  wire egress_data_0_d;
  wire axil_rdata_0_d;
  wire axil_bvalid_d;
  wire cfg_phase_d;
  wire scan_out_0_d;

  DFFHQNx1_ASAP7_75t_R ext_row_valid_0 (.CLK(core_clk), .D(row_valid[0]), .QN(row_valid_0_q));
  DFFHQNx1_ASAP7_75t_R ext_row_data_5 (.CLK(core_clk), .D(row_data[5]), .QN(row_data_5_q));
  DFFHQNx1_ASAP7_75t_R ext_ingress_valid (.CLK(core_clk), .D(ingress_valid), .QN(ingress_valid_q));
  DFFHQNx1_ASAP7_75t_R ext_ingress_data_0 (.CLK(core_clk), .D(ingress_data[0]), .QN(ingress_data_0_q));
  DFFHQNx1_ASAP7_75t_R ext_egress_ready (.CLK(core_clk), .D(egress_ready), .QN(egress_ready_q));
  DFFHQNx1_ASAP7_75t_R ext_axil_awvalid (.CLK(core_clk), .D(axil_awvalid), .QN(axil_awvalid_q));
  DFFHQNx1_ASAP7_75t_R ext_axil_wdata_0 (.CLK(core_clk), .D(axil_wdata[0]), .QN(axil_wdata_0_q));
  DFFHQNx1_ASAP7_75t_R ext_scan_in_0 (.CLK(core_clk), .D(scan_in[0]), .QN(scan_in_0_q));
  DFFHQNx1_ASAP7_75t_R ext_core_rst_n (.CLK(core_clk), .D(core_rst_n), .QN(core_rst_n_q));

  DFFHQNx1_ASAP7_75t_R ext_row_credit_0 (.CLK(core_clk), .D(row_credit_0_d), .QN(row_credit[0]));
  DFFHQNx1_ASAP7_75t_R ext_row_open_7 (.CLK(core_clk), .D(row_open_7_d), .QN(row_open[7]));
  DFFHQNx1_ASAP7_75t_R ext_ingress_ready (.CLK(core_clk), .D(ingress_ready_d), .QN(ingress_ready));
  DFFHQNx1_ASAP7_75t_R ext_egress_valid (.CLK(core_clk), .D(egress_valid_d), .QN(egress_valid));
  DFFHQNx1_ASAP7_75t_R ext_egress_data_0 (.CLK(core_clk), .D(egress_data_0_d), .QN(egress_data[0]));
  DFFHQNx1_ASAP7_75t_R ext_axil_rdata_0 (.CLK(core_clk), .D(axil_rdata_0_d), .QN(axil_rdata[0]));
  DFFHQNx1_ASAP7_75t_R ext_axil_bvalid (.CLK(core_clk), .D(axil_bvalid_d), .QN(axil_bvalid));
  DFFHQNx1_ASAP7_75t_R ext_cfg_phase (.CLK(core_clk), .D(cfg_phase_d), .QN(cfg_phase));
  DFFHQNx1_ASAP7_75t_R ext_scan_out_0 (.CLK(core_clk), .D(scan_out_0_d), .QN(scan_out[0]));

  nba_top u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_q),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({scan_in[7:1], scan_in_0_q}),
    .scan_out({scan_out[7:1], scan_out_0_d}),
    .cfg_phase(cfg_phase_d),
    .row_valid({row_valid[7:1], row_valid_0_q}),
    .row_last(row_last),
    .row_data({row_data[1023:6], row_data_5_q, row_data[4:0]}),
    .row_credit({row_credit[7:1], row_credit_0_d}),
    .row_open({row_open_7_d, row_open[6:0]}),
    .ingress_valid(ingress_valid_q),
    .ingress_ready(ingress_ready_d),
    .ingress_data({ingress_data[255:1], ingress_data_0_q}),
    .ingress_user(ingress_user),
    .egress_valid(egress_valid_d),
    .egress_ready(egress_ready_q),
    .egress_data({egress_data[255:1], egress_data_0_d}),
    .egress_user(egress_user),
    .axil_awvalid(axil_awvalid_q),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata({axil_wdata[31:1], axil_wdata_0_q}),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid_d),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata({axil_rdata[31:1], axil_rdata_0_d}),
    .axil_rresp(axil_rresp),
    .axil_irq(axil_irq)
  );
endmodule
