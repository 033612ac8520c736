// Register stage below one slice

module nba_slice_port
  import nba_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                test_mode,

  // from the register block and the collector
  input  logic                start,
  input  logic                member,
  input  logic [1:0]          mode,
  input  logic [7:0]          rows,
  input  logic [10:0]         total_rows,
  input  logic                slot,
  input  logic                vw_sel,
  input  logic                init,
  input  logic                readout,
  input  logic [4:0]          shift,
  input  logic [6:0]          vr_addr,
  input  logic                hold,

  // to the slice
  output logic                slice_rst_n,
  output logic                ctl_start,
  output logic [1:0]          ctl_mode,
  output logic [7:0]          ctl_rows,
  output logic [10:0]         ctl_total_rows,
  output logic                ctl_slot,
  output logic                ctl_vw_sel,
  output logic                ctl_init,
  output logic                ctl_readout,
  output logic [4:0]          ctl_shift,
  output logic [6:0]          ctl_vr_addr,
  output logic                ring_hold,
  input  logic                sts_busy,
  input  logic                sts_row_error,

  // to the ring stop
  output logic                stop_rst,
  output logic                place_turn,

  // status back to the top
  output logic                busy,
  output logic                row_error,

  // results from the slice
  input  logic                res_valid,
  output logic                res_ready,
  input  logic [RES_BITS-1:0] res_data,
  input  logic                res_user,

  // results towards the collector
  output logic                out_valid,
  input  logic                out_ready,
  output logic [RES_BITS-1:0] out_data,
  output logic                out_last
);

  logic rst;
  logic busy_flag;
  logic res_occupied;

  // copy the reset
  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

  assign rst = !slice_rst_n;
  assign stop_rst = rst;

  // register the operation fields
  always_ff @(posedge clk) begin
    ctl_mode <= mode;
    ctl_rows <= rows;
    ctl_total_rows <= total_rows;
    ctl_slot <= slot;
    ctl_vw_sel <= vw_sel;
    ctl_init <= init;
    ctl_readout <= readout;
    ctl_shift <= shift;
    ctl_vr_addr <= vr_addr;
  end

  // register start, turn, hold and status
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_start <= 1'b0;
      place_turn <= 1'b0;
      ring_hold <= 1'b0;
      busy_flag <= 1'b0;
      row_error <= 1'b0;
    end else begin
      ctl_start <= start && member;
      place_turn <= start && (mode == MODE_SCORE);
      ring_hold <= hold;
      busy_flag <= sts_busy;
      row_error <= sts_row_error;
    end
  end

  // take results through a skid buffer
  nba_skid #(
    .WIDTH (RES_BITS + 1)
  ) u_res_stage (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (res_valid),
    .in_ready  (res_ready),
    .in_data   ({res_user, res_data}),
    .in_need   (1'b1),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_last, out_data}),
    .occupied  (res_occupied)
  );

  assign busy = busy_flag || res_occupied;

endmodule
