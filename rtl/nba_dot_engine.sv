// Dot-product engine

module nba_dot_engine (
  input  logic         clk,

  // stage E1 controls
  input  logic         use_ring,
  input  logic         weight_half,

  // operands
  input  logic [255:0] weight_data_0,
  input  logic [255:0] weight_data_1,
  input  logic [255:0] ring_chunk,
  input  logic [255:0] token_data,

  // stage E5 controls
  input  logic         accumulate,
  input  logic         clear,

  // stage E6 rounding
  input  logic         score,
  input  logic [4:0]   shift,
  output logic [31:0]  result
);

  logic [255:0]       operand_a;
  logic [255:0]       operand_b;
  logic signed [15:0] product [32];
  logic signed [18:0] group_total [4];
  logic signed [18:0] partial_sum [4];
  logic signed [20:0] chunk_total;
  logic signed [20:0] chunk_sum;
  logic [31:0]        accumulator;
  logic signed [31:0] shifted;
  logic               overflow;
  logic               underflow;

  // capture read registers (E1)
  always_ff @(posedge clk) begin
    if (use_ring) begin
      operand_a <= ring_chunk;
    end else begin
      operand_a <= weight_half ? weight_data_1 : weight_data_0;
    end
    operand_b <= token_data;
  end

  // multiply bytes (E2)
  for (genvar lane = 0; lane < 32; lane++) begin : gen_product
    always_ff @(posedge clk) begin
      product[lane] <= $signed(operand_a[8*lane +: 8]) * $signed(operand_b[8*lane +: 8]);
    end
  end

  // add groups of eight (E3)
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_total[group] = '0;
      for (int lane = 8 * group; lane < 8 * group + 8; lane++) begin
        group_total[group] = group_total[group] + 19'(product[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_sum <= group_total;
  end

  // add the groups (E4)
  always_comb begin
    chunk_total = '0;
    for (int group = 0; group < 4; group++) begin
      chunk_total = chunk_total + 21'(partial_sum[group]);
    end
  end

  always_ff @(posedge clk) begin
    chunk_sum <= chunk_total;
  end

  // accumulate or clear (E5)
  always_ff @(posedge clk) begin
    if (accumulate) begin
      if (clear) begin
        accumulator <= 32'(chunk_sum);
      end else begin
        accumulator <= accumulator + 32'(chunk_sum);
      end
    end
  end

  // shift and saturate scores (E6)
  assign shifted = $signed(accumulator) >>> shift;
  assign overflow = !shifted[31] && (shifted[30:15] != 16'h0000);
  assign underflow = shifted[31] && (shifted[30:15] != 16'hffff);

  always_comb begin
    if (!score) begin
      result = accumulator;
    end else if (overflow) begin
      result = 32'h0000_7fff;
    end else if (underflow) begin
      result = 32'hffff_8000;
    end else begin
      result = {{16{shifted[15]}}, shifted[15:0]};
    end
  end

endmodule
