// Load distribution along the strip

module nba_dist
  import nba_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_mode,

  // beats from the ingress
  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [CHUNK_BITS-1:0]          in_data,
  input  logic [LD_USER_BITS-1:0]        in_user,
  input  logic [SLICES-1:0]              in_mask,

  // load ports, one per slice
  output logic [SLICES-1:0]              ld_valid,
  input  logic [SLICES-1:0]              ld_ready,
  output logic [SLICES*CHUNK_BITS-1:0]   ld_data,
  output logic [SLICES*LD_USER_BITS-1:0] ld_user
);

  localparam int LOAD_BITS = LD_USER_BITS + CHUNK_BITS;

  typedef logic [LOAD_BITS-1:0] load_t;

  // root branches
  localparam int ROOT_SLICE_2 = 0;
  localparam int ROOT_SLICE_3 = 1;
  localparam int ROOT_WEST = 2;
  localparam int ROOT_EAST = 3;

  load_t      root_load;
  logic [3:0] root_need;
  logic [3:0] root_valid;
  logic [3:0] root_ready;
  logic [3:0] root_taken;

  logic [1:0] west_valid;
  logic [1:0] west_ready;
  load_t      west_load;
  logic       west_occupied;
  logic [2:0] east_valid;
  logic [2:0] east_ready;
  logic [1:0] east_mask;
  load_t      east_load;
  logic       east_occupied;
  logic [1:0] far_valid;
  logic [1:0] far_ready;
  load_t      far_load;
  logic       far_occupied;

  load_t      slice_load [SLICES];

  // fork at the ingress
  // The root holds no word of its own. The ingress output register drives slices 2 and 3
  // directly and keeps its beat until every branch has taken it.
  assign root_load = {in_user, in_data};
  assign root_need[ROOT_SLICE_2] = in_mask[2];
  assign root_need[ROOT_SLICE_3] = in_mask[3];
  assign root_need[ROOT_WEST] = |in_mask[1:0];
  assign root_need[ROOT_EAST] = |in_mask[7:4];
  assign root_valid = in_valid ? (root_need & ~root_taken) : '0;
  assign in_ready = ((root_taken | (root_valid & root_ready) | ~root_need) == '1) && !rst;

  always_ff @(posedge clk) begin
    if (rst || (in_valid && in_ready)) begin
      root_taken <= '0;
    end else begin
      root_taken <= root_taken | (root_valid & root_ready);
    end
  end

  // pass west to the node between slices 0 and 1
  // The nodes sit far from the reset synchronizer and take ld_ready late, so each keeps its
  // own reset register, one cycle behind the root, and keeps ld_ready off its clock gates.
  nba_skid #(
    .WIDTH       (LOAD_BITS),
    .BRANCHES    (2),
    .LOCAL_RESET (1'b1),
    .LATE_READY  (1'b1)
  ) u_node_01 (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (root_valid[ROOT_WEST]),
    .in_ready  (root_ready[ROOT_WEST]),
    .in_data   (root_load),
    .in_need   (in_mask[1:0]),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  (west_load),
    .occupied  (west_occupied)
  );

  // pass east to the node between slices 4 and 5
  nba_skid #(
    .WIDTH       (2 + LOAD_BITS),
    .BRANCHES    (3),
    .LOCAL_RESET (1'b1),
    .LATE_READY  (1'b1)
  ) u_node_45 (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (root_valid[ROOT_EAST]),
    .in_ready  (root_ready[ROOT_EAST]),
    .in_data   ({in_mask[7:6], root_load}),
    .in_need   ({|in_mask[7:6], in_mask[5:4]}),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_data  ({east_mask, east_load}),
    .occupied  (east_occupied)
  );

  // pass on to the node between slices 6 and 7
  nba_skid #(
    .WIDTH       (LOAD_BITS),
    .BRANCHES    (2),
    .LOCAL_RESET (1'b1),
    .LATE_READY  (1'b1)
  ) u_node_67 (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (east_valid[2]),
    .in_ready  (east_ready[2]),
    .in_data   (east_load),
    .in_need   (east_mask),
    .out_valid (far_valid),
    .out_ready (far_ready),
    .out_data  (far_load),
    .occupied  (far_occupied)
  );

  // connect the load ports
  assign ld_valid = {far_valid, east_valid[1:0], root_valid[ROOT_SLICE_3], root_valid[ROOT_SLICE_2], west_valid};
  assign west_ready = ld_ready[1:0];
  assign root_ready[ROOT_SLICE_2] = ld_ready[2];
  assign root_ready[ROOT_SLICE_3] = ld_ready[3];
  assign east_ready[1:0] = ld_ready[5:4];
  assign far_ready = ld_ready[7:6];

  assign slice_load[0] = west_load;
  assign slice_load[1] = west_load;
  assign slice_load[2] = root_load;
  assign slice_load[3] = root_load;
  assign slice_load[4] = east_load;
  assign slice_load[5] = east_load;
  assign slice_load[6] = far_load;
  assign slice_load[7] = far_load;

  for (genvar k = 0; k < SLICES; k++) begin : g_load
    assign ld_data[k*CHUNK_BITS +: CHUNK_BITS] = slice_load[k][CHUNK_BITS-1:0];
    assign ld_user[k*LD_USER_BITS +: LD_USER_BITS] = slice_load[k][LOAD_BITS-1:CHUNK_BITS];
  end

endmodule
