// Result collector and egress

module nba_collector
  import nba_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic                       start,
  input  logic [1:0]                 mode,

  // results from the slice ports
  input  logic [SLICES-1:0]          res_valid,
  output logic [SLICES-1:0]          res_ready,
  input  logic [SLICES*RES_BITS-1:0] res_data,
  input  logic [SLICES-1:0]          res_last,

  // egress port
  output logic                       egress_valid,
  input  logic                       egress_ready,
  output logic [CHUNK_BITS-1:0]      egress_data,
  output logic [3:0]                 egress_user,

  output logic                       hold,
  output logic                       busy
);

  localparam int GROUP_SLOTS = CHUNK_BITS / LANE_BITS;

  // Transport stages from each slice port to its side's group storage, which lies in the strip
  // below slices 1 and 2 for the western half and below slices 5 and 6 for the eastern half.
  localparam int PIPE_STAGES [SLICES] = '{1, 1, 1, 1, 1, 1, 1, 1};
  localparam int SIDE_SLICES = SLICES / 2;

  logic                  score_mode;

  logic [SLICES-1:0]     beat_valid;
  logic [SLICES-1:0]     beat_ready;
  logic [RES_BITS-1:0]   beat_data [SLICES];
  logic [SLICES-1:0]     beat_last;
  logic [SLICES-1:0]     pipe_busy;

  logic [CHUNK_BITS-1:0] slice_data [SLICES];
  logic [SLICES-1:0]     group_valid;
  logic [SLICES-1:0]     group_take;
  logic [SLICES-1:0]     slice_last;
  logic [SLICES-1:0]     packer_busy;

  logic [SLICES-1:0]     priority_mask;
  logic [SLICES-1:0]     request;
  logic [SLICES-1:0]     masked_request;
  logic [SLICES-1:0]     masked_onehot;
  logic [SLICES-1:0]     request_onehot;
  logic [SLICES-1:0]     next_onehot;
  logic [2:0]            next_grant;
  logic                  next_valid;
  logic [2:0]            grant;
  logic [SLICES-1:0]     grant_onehot;
  logic                  grant_valid;
  logic                  group_move;
  logic                  select_load;
  logic [CHUNK_BITS-1:0] grant_data;
  logic                  grant_last;
  logic                  egress_in_ready;
  logic                  egress_busy;

  // latch the group layout at start
  always_ff @(posedge clk) begin
    if (rst) begin
      score_mode <= 1'b0;
    end else if (start) begin
      score_mode <= (mode == MODE_SCORE);
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int STAGES = PIPE_STAGES[k];

    logic [STAGES:0]      stage_valid;
    logic [STAGES:0]      stage_ready;
    logic [RES_BITS:0]    stage_data [STAGES+1];
    logic [STAGES:0]      stage_busy;

    logic [1:0]           full;
    logic [1:0]           last;
    logic                 write_select;
    logic                 read_select;
    logic [2:0]           index;
    logic                 accept;
    logic                 group_end;
    logic [LANE_BITS-1:0] even_value;
    logic [LANE_BITS-1:0] odd_value;
    logic [GROUP_SLOTS-1:0] hit;
    logic                 link_reset;
    logic [1:0][GROUP_SLOTS-1:0] filled;
    logic [1:0][GROUP_SLOTS-1:0] slot_select;
    logic [1:0][GROUP_SLOTS-1:0][LANE_BITS-1:0] word;
    logic                 group_ready;
    logic                 last_select;
    logic                 ready_if_kept;
    logic                 ready_if_taken;

    // carry results towards the egress
    // The transport stages and the ready towards the slice port follow a registered copy of
    // the reset, one cycle late, so that the long reset net gates no handshake at the port.
    always_ff @(posedge clk) begin
      link_reset <= rst;
    end

    assign stage_valid[0] = res_valid[k];
    assign res_ready[k] = stage_ready[0];
    assign stage_data[0] = {res_last[k], res_data[k*RES_BITS +: RES_BITS]};
    assign stage_busy[0] = 1'b0;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      nba_skid #(
        .WIDTH       (RES_BITS + 1),
        .LOCAL_RESET (1'b1)
      ) u_stage (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .in_valid  (stage_valid[s]),
        .in_ready  (stage_ready[s]),
        .in_data   (stage_data[s]),
        .in_need   (1'b1),
        .out_valid (stage_valid[s+1]),
        .out_ready (stage_ready[s+1]),
        .out_data  (stage_data[s+1]),
        .occupied  (stage_busy[s+1])
      );
    end

    assign beat_valid[k] = stage_valid[STAGES];
    assign stage_ready[STAGES] = beat_ready[k];
    assign beat_data[k] = stage_data[STAGES][RES_BITS-1:0];
    assign beat_last[k] = stage_data[STAGES][RES_BITS];
    assign pipe_busy[k] = |stage_busy;

    // pack results into two group buffers
    assign beat_ready[k] = !full[write_select] && !link_reset;
    assign accept = beat_valid[k] && beat_ready[k];
    assign group_end = beat_last[k] || (index == (score_mode ? 3'd7 : 3'd3));

    // Score beats keep the low 16 bits of each lane, other beats fill two slots.
    assign even_value = score_mode ? {beat_data[k][LANE_BITS+15:LANE_BITS], beat_data[k][15:0]}
                                   : beat_data[k][LANE_BITS-1:0];
    assign odd_value = score_mode ? {beat_data[k][LANE_BITS+15:LANE_BITS], beat_data[k][15:0]}
                                  : beat_data[k][RES_BITS-1:LANE_BITS];

    for (genvar j = 0; j < GROUP_SLOTS; j++) begin : g_hit
      assign hit[j] = score_mode ? (index == 3'(j)) : (index == 3'(j / 2));
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      // Slots that the group has not written read as zero, so the last group comes out zero-filled.
      always_ff @(posedge clk) begin
        if (rst) begin
          filled[e] <= '0;
        end else if (accept && write_select == 1'(e)) begin
          filled[e] <= (index == '0) ? hit : (filled[e] | hit);
        end
      end

      for (genvar j = 0; j < GROUP_SLOTS; j++) begin : g_slot
        logic                 slot_clk;
        logic [LANE_BITS-1:0] stored;

        nba_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      ((accept && write_select == 1'(e) && hit[j]) || rst),
          .test_enable (test_mode),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          stored <= (j % 2 == 0) ? even_value : odd_value;
        end

        assign word[e][j] = stored;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        full <= '0;
        last <= '0;
        write_select <= 1'b0;
        read_select <= 1'b0;
        index <= '0;
      end else begin
        if (accept && group_end) begin
          full[write_select] <= 1'b1;
          last[write_select] <= beat_last[k];
          write_select <= !write_select;
          index <= '0;
        end else if (accept) begin
          index <= index + 3'd1;
        end
        if (group_take[k]) begin
          full[read_select] <= 1'b0;
          read_select <= !read_select;
        end
      end
    end

    // keep the group's readiness in a register of its own
    // The arbiter sits between the two storage halves, so its requests start from registers
    // beside it, not from the far half's entry flags. The register always equals
    // full[read_select].
    assign ready_if_kept = full[read_select] || (accept && group_end && write_select == read_select);
    assign ready_if_taken = full[!read_select] || (accept && group_end && write_select != read_select);

    always_ff @(posedge clk) begin
      if (rst) begin
        group_ready <= 1'b0;
      end else begin
        group_ready <= group_take[k] ? ready_if_taken : ready_if_kept;
      end
    end

    assign group_valid[k] = group_ready;
    assign packer_busy[k] = (full != '0) || (index != '0);

    // register the slot selects and the last flag with the grant
    // A granted group is full, so its entry, filled slots and last flag hold until it leaves.
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_select <= '0;
        last_select <= 1'b0;
      end else if (select_load) begin
        for (int e = 0; e < 2; e++) begin
          slot_select[e] <= (next_onehot[k] && read_select == 1'(e)) ? filled[e] : '0;
        end
        last_select <= next_onehot[k] && last[read_select];
      end
    end

    assign slice_last[k] = last_select;

    // select the granted group's slots
    always_comb begin
      slice_data[k] = '0;
      for (int e = 0; e < 2; e++) begin
        for (int j = 0; j < GROUP_SLOTS; j++) begin
          if (slot_select[e][j]) begin
            slice_data[k][j*LANE_BITS +: LANE_BITS] = slice_data[k][j*LANE_BITS +: LANE_BITS] | word[e][j];
          end
        end
      end
    end
  end

  // grant complete groups round robin
  // Register the grant a cycle ahead of the group select to keep the arbiter off the select path.
  // A slice whose group leaves sits out the next grant. A new grant loads only when the current
  // one is invalid or leaves, so the mask needs the grant alone and not the egress ready.
  assign group_move = grant_valid && egress_in_ready;
  assign request = group_valid & ~(grant_valid ? grant_onehot : '0);

  // Pick the lowest request above the last grant, else the lowest request.
  assign masked_request = request & priority_mask;
  assign masked_onehot = masked_request & (~masked_request + 1'b1);
  assign request_onehot = request & (~request + 1'b1);
  assign next_onehot = (masked_request != '0) ? masked_onehot : request_onehot;
  assign next_valid = (request != '0);

  always_comb begin
    next_grant = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (next_onehot[k]) begin
        next_grant = next_grant | 3'(k);
      end
    end
  end

  assign select_load = !grant_valid || group_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant <= '0;
      grant_onehot <= '0;
      priority_mask <= '1;
    end else if (select_load) begin
      grant_valid <= next_valid;
      grant <= next_grant;
      grant_onehot <= next_onehot;
      if (next_valid) begin
        priority_mask <= ~(next_onehot | (next_onehot - 1'b1));
      end
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_take
    assign group_take[k] = group_move && grant_onehot[k];
  end

  // merge each side's groups apart
  // The two halves of the group storage lie on either side of the notch, and only their merged
  // words cross the strip above it. Keeping the two sums keeps synthesis from mixing the halves.
  (* keep *) logic [CHUNK_BITS:0] west_data;
  (* keep *) logic [CHUNK_BITS:0] east_data;

  always_comb begin
    west_data = '0;
    east_data = '0;
    for (int k = 0; k < SIDE_SLICES; k++) begin
      west_data = west_data | {slice_last[k], slice_data[k]};
      east_data = east_data | {slice_last[SIDE_SLICES + k], slice_data[SIDE_SLICES + k]};
    end
  end

  assign {grant_last, grant_data} = west_data | east_data;

  // register the egress
  // The egress port's ready reaches only registers, because a clock gate sits
  // early in the tree and leaves no room for the pin's budget.
  nba_skid #(
    .WIDTH      (CHUNK_BITS + 4),
    .LATE_READY (1'b1)
  ) u_egress (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (grant_valid),
    .in_ready  (egress_in_ready),
    .in_data   ({grant_last, grant, grant_data}),
    .in_need   (1'b1),
    .out_valid (egress_valid),
    .out_ready (egress_ready),
    .out_data  ({egress_user, egress_data}),
    .occupied  (egress_busy)
  );

  // raise the ring hold
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= egress_valid && !egress_ready;
    end
  end

  assign busy = (pipe_busy != '0) || (packer_busy != '0) || egress_busy;

  // arm the checks at the first reset
  // The checks stay off until a reset has loaded the code. A two-state simulation starts
  // every register at random, and a one-bit flag could arm the checks before any reset.
  logic [31:0] armed;
  logic        checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 32'hA5C3_5A3C;
    end
  end

  assign checking = (armed === 32'hA5C3_5A3C);

  // check each readiness register against its entry flags
  for (genvar k = 0; k < SLICES; k++) begin : g_check
    assert property (@(posedge clk) !(checking === 1'b1) || rst ||
                     (g_slice[k].group_ready == g_slice[k].full[g_slice[k].read_select]));
  end

endmodule
