// Slice result FIFO

module nba_slice_result
  import nba_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                port_reset,

  // results from the engines and the array
  input  logic                reserve,
  input  logic                write,
  input  logic                write_reserved,
  input  logic [RES_BITS-1:0] write_data,
  input  logic                write_user,
  output logic                room,
  output logic                pending,

  // result port
  output logic                res_valid,
  input  logic                res_ready,
  output logic [RES_BITS-1:0] res_data,
  output logic                res_user
);

  localparam int FREE_BITS = $clog2(RESULT_FIFO_DEPTH + 1);

  logic                 output_valid;
  logic                 bypass;
  logic                 pop;
  logic                 storage_empty;
  logic                 storage_full;
  logic                 storage_push;
  logic                 storage_pop;
  logic [RES_BITS:0]    storage_data;
  logic [FREE_BITS-1:0] free_entries;

  // hand over at the port
  // The registered reset masks valid in the first reset cycle, before the
  // output register clears.
  assign res_valid = output_valid && !port_reset;
  assign pop = output_valid && !reset && res_ready;

  // bypass the storage when it is empty
  assign bypass = storage_empty && (!output_valid || pop);
  assign storage_push = write && !bypass;
  assign storage_pop = !storage_empty && (!output_valid || pop);

  nba_fifo #(
    .WIDTH (RES_BITS + 1),
    .DEPTH (RESULT_FIFO_DEPTH - 1)
  ) u_storage (
    .clk       (clk),
    .reset     (reset),
    .push      (storage_push),
    .push_data ({write_user, write_data}),
    .pop       (storage_pop),
    .pop_data  (storage_data),
    .empty     (storage_empty),
    .full      (storage_full)
  );

  // load the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= storage_pop || (write && bypass) || (output_valid && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (storage_pop) begin
      res_data <= storage_data[RES_BITS-1:0];
      res_user <= storage_data[RES_BITS];
    end else if (write && bypass) begin
      res_data <= write_data;
      res_user <= write_user;
    end
  end

  // count free entries
  always_ff @(posedge clk) begin
    if (reset) begin
      free_entries <= FREE_BITS'(RESULT_FIFO_DEPTH);
    end else begin
      free_entries <= free_entries
                    - FREE_BITS'(reserve)
                    - FREE_BITS'(write && !write_reserved)
                    + FREE_BITS'(pop);
    end
  end

  assign room = (free_entries != '0);
  assign pending = output_valid || !storage_empty;

  // arm the checks at the first reset
  // The checks stay off until a reset has loaded the code. A two-state
  // simulation starts every register at random, and a one-bit flag then
  // armed the checks before the slice's reset had arrived through the top.
  logic [31:0] armed;
  logic checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 32'hA5C3_5A3C;
    end
  end

  assign checking = (armed === 32'hA5C3_5A3C);

  // never overfilled, no transfer in reset
  assert property (@(posedge clk) !(checking === 1'b1) || reset || !(write && !bypass && storage_full));
  assert property (@(posedge clk) !(checking === 1'b1) || !(reset && res_valid && res_ready));

endmodule
