// Skid buffer with a registered ready

module nba_skid #(
  parameter int WIDTH = 8,
  parameter int BRANCHES = 1,
  parameter int ENTRIES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // upstream
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  input  logic [BRANCHES-1:0] in_need,

  // downstream, one handshake per branch
  output logic [BRANCHES-1:0] out_valid,
  input  logic [BRANCHES-1:0] out_ready,
  output logic [WIDTH-1:0]    out_data,

  output logic                occupied
);

  logic                main_valid;
  logic [BRANCHES-1:0] main_pending;
  logic [BRANCHES-1:0] remaining;
  logic                main_free;
  logic                main_load;
  logic                main_clk;
  logic                spare_valid;
  logic [BRANCHES-1:0] spare_need;
  logic [WIDTH-1:0]    spare_data;
  logic                in_fire;

  // drive the handshakes
  assign in_fire = in_valid && in_ready;
  assign out_valid = (main_valid && !rst) ? main_pending : '0;
  assign occupied = main_valid || spare_valid;

  // A beat leaves once every branch it needs has taken it.
  assign remaining = main_pending & ~out_ready;
  assign main_free = !main_valid || (remaining == '0);
  assign main_load = main_free && (spare_valid || in_fire);

  // track the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      main_pending <= '0;
    end else if (main_free) begin
      main_valid <= spare_valid || in_fire;
      main_pending <= spare_valid ? spare_need : in_need;
    end else begin
      main_pending <= remaining;
    end
  end

  // load the main register
  nba_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || rst),
    .test_enable (test_mode),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  if (ENTRIES > 1) begin : g_spare
    logic spare_clk;

    // The spare entry makes in_ready a register, at the cost of a second word.
    assign in_ready = !spare_valid && !rst;

    always_ff @(posedge clk) begin
      if (rst || main_free) begin
        spare_valid <= 1'b0;
      end else if (in_fire) begin
        spare_valid <= 1'b1;
      end
    end

    nba_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      ((!main_free && in_fire) || rst),
      .test_enable (test_mode),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_data <= in_data;
      spare_need <= in_need;
    end
  end else begin : g_single
    assign in_ready = main_free && !rst;
    assign spare_valid = 1'b0;
    assign spare_data = '0;
    assign spare_need = '0;
  end

endmodule
