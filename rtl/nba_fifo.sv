// Synchronous FIFO

module nba_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // advance pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // store data
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign pop_data = storage[read_pointer];
  assign empty = (count == '0);
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));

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

  // never overrun or underrun
  assert property (@(posedge clk) !(checking === 1'b1) || reset || !(push && full));
  assert property (@(posedge clk) !(checking === 1'b1) || reset || !(pop && empty));

endmodule
