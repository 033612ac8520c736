// Value systolic array

module nba_systolic (
  input  logic         clk,
  input  logic         reset,

  // operation fields
  input  logic         use_scores,
  input  logic         value_weight_select,
  input  logic         init,

  // stage E0 controls
  input  logic         issue,
  input  logic         first,
  input  logic         last,
  input  logic [2:0]   token_group,

  // memory read data
  input  logic [255:0] token_data,
  input  logic [31:0]  score_data,
  input  logic [63:0]  value_weight_data_0,
  input  logic [63:0]  value_weight_data_1,
  input  logic [63:0]  value_result_data,

  // finished word
  output logic         done,
  output logic [63:0]  result,
  output logic         busy
);

  // stage flags
  logic [4:1] valid_pipe;
  logic [4:1] first_pipe;
  logic [6:1] last_pipe;
  logic [2:0] group_pipe;

  // datapath
  logic [31:0]        x_register;
  logic [63:0]        weight_register;
  logic signed [15:0] product [4][2];
  logic signed [17:0] column_total [2];
  logic signed [17:0] column_sum [2];
  logic [31:0]        running_sum [2];
  logic [63:0]        old_word;

  // shift control flags
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:1], issue};
      first_pipe <= {first_pipe[3:1], issue && first};
      last_pipe <= {last_pipe[5:1], issue && last};
    end
  end

  always_ff @(posedge clk) begin
    group_pipe <= token_group;
  end

  // capture operands (E1)
  always_ff @(posedge clk) begin
    if (use_scores) begin
      x_register <= score_data;
    end else begin
      x_register <= token_data[32*group_pipe +: 32];
    end
    weight_register <= value_weight_select ? value_weight_data_1 : value_weight_data_0;
    if (first_pipe[1]) begin
      old_word <= init ? 64'd0 : value_result_data;
    end
  end

  // multiply (E2)
  for (genvar row = 0; row < 4; row++) begin : gen_row
    for (genvar column = 0; column < 2; column++) begin : gen_column
      nba_pe u_pe (
        .clk          (clk),
        .x            (x_register[8*row +: 8]),
        .weight       (weight_register[8*(2*row + column) +: 8]),
        .product      (product[row][column])
      );
    end
  end

  // add columns (E3) and accumulate (E4)
  for (genvar column = 0; column < 2; column++) begin : gen_sum
    always_comb begin
      column_total[column] = '0;
      for (int row = 0; row < 4; row++) begin
        column_total[column] = column_total[column] + 18'(product[row][column]);
      end
    end

    always_ff @(posedge clk) begin
      column_sum[column] <= column_total[column];
    end

    always_ff @(posedge clk) begin
      if (valid_pipe[4]) begin
        if (first_pipe[4]) begin
          running_sum[column] <= 32'(column_sum[column]);
        end else begin
          running_sum[column] <= running_sum[column] + 32'(column_sum[column]);
        end
      end
    end
  end

  // add into the old word (E5)
  always_ff @(posedge clk) begin
    if (last_pipe[5]) begin
      result[31:0] <= old_word[31:0] + running_sum[0];
      result[63:32] <= old_word[63:32] + running_sum[1];
    end
  end

  assign done = last_pipe[6];
  assign busy = (|valid_pipe) || (|last_pipe);

endmodule
