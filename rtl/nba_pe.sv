// Systolic processing element

module nba_pe (
  input  logic               clk,
  input  logic signed [7:0]  x,
  input  logic signed [7:0]  weight,
  output logic signed [15:0] product
);

  // multiply
  always_ff @(posedge clk) begin
    product <= x * weight;
  end

endmodule
