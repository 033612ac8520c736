// Slice sequencer

module nba_sequencer
  import nba_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           port_reset,

  // control and status
  input  logic                           ctl_start,
  input  logic [1:0]                     ctl_mode,
  input  logic [7:0]                     ctl_rows,
  input  logic [10:0]                    ctl_total_rows,
  input  logic                           ctl_slot,
  input  logic                           ctl_vw_sel,
  input  logic                           ctl_init,
  input  logic                           ctl_readout,
  input  logic [4:0]                     ctl_shift,
  input  logic [6:0]                     ctl_vr_addr,
  output logic                           sts_busy,

  // row stager
  output logic                           stage_start,
  output logic [7:0]                     stage_rows,
  input  logic [1:0]                     half_full,
  input  logic [1:0]                     half_double,
  output logic [1:0]                     release_half,
  input  logic                           stage_write,
  input  logic                           stage_write_half,
  input  logic [5:0]                     stage_write_address,

  // load port
  input  logic                           ld_valid,
  output logic                           ld_ready,
  input  logic [CHUNK_BITS-1:0]          ld_data,
  input  logic [LD_USER_BITS-1:0]        ld_user,
  output logic [CHUNK_BITS-1:0]          load_beat,
  output logic [63:0]                    load_value_weight_word,
  output logic [31:0]                    load_score_word,

  // ring
  input  logic                           ring_rx_valid,
  input  logic [RING_RX_TAG_BITS-1:0]    ring_rx_tag,
  input  logic                           ring_hold,
  output logic                           ring_capture,
  output logic                           chunk_advance,
  output logic                           ring_tx_valid,
  input  logic                           ring_tx_ready,
  output logic [CHUNK_BITS-1:0]          ring_tx_data,
  output logic [RING_TX_TAG_BITS-1:0]    ring_tx_tag,

  // memory controls
  output logic [ENGINES-1:0][1:0]        weight_enable,
  output logic [ENGINES-1:0][1:0]        weight_write,
  output logic [1:0][5:0]                weight_address,
  input  logic [1:0][CHUNK_BITS-1:0]     transmit_data,
  output logic [ENGINES-1:0]             token_enable,
  output logic [ENGINES-1:0]             token_write,
  output logic [ENGINES-1:0][5:0]        token_address,
  output logic [1:0]                     value_weight_enable,
  output logic [1:0]                     value_weight_write,
  output logic [1:0][7:0]                value_weight_address,
  output logic                           score_enable,
  output logic                           score_write,
  output logic [7:0]                     score_address,
  output logic                           value_result_enable,
  output logic                           value_result_write,
  output logic [6:0]                     value_result_address,

  // dot-product engines
  output logic                           engine_enable,
  output logic                           engine_use_ring,
  output logic                           engine_half,
  output logic                           engine_accumulate,
  output logic                           engine_clear,
  output logic                           engine_score,
  output logic [4:0]                     engine_shift,
  input  logic [ENGINES-1:0][LANE_BITS-1:0] engine_result,

  // systolic array
  output logic                           systolic_enable,
  output logic                           systolic_use_scores,
  output logic                           systolic_select,
  output logic                           systolic_init,
  output logic                           systolic_issue,
  output logic                           systolic_first,
  output logic                           systolic_last,
  output logic [2:0]                     systolic_group,
  input  logic                           systolic_done,
  input  logic                           systolic_busy,
  input  logic [63:0]                    systolic_result,

  // result port
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [RES_BITS-1:0]            res_data,
  output logic                           res_user
);

  // operation fields
  logic        op_active;
  logic        op_running;
  logic [1:0]  op_mode;
  logic [7:0]  op_rows;
  logic [15:0] op_chunks;
  logic        op_slot;
  logic        op_vw_sel;
  logic        op_init;
  logic        op_readout;
  logic [4:0]  op_shift;
  logic [6:0]  op_vr_addr;
  logic        start_accept;
  logic        op_finish;
  logic        mode_projection;
  logic        mode_score;
  logic        mode_value;
  logic [7:0]  target_blocked;
  logic [7:0]  target_blocked_next;
  logic [7:0]  target_use;

  // load port
  logic                  load_writing;
  logic [2:0]            load_target;
  logic [7:0]            load_address;

  // projection issue
  logic        projection_issue;
  logic        consume_half;
  logic        row_in_half;
  logic        token;
  logic [4:0]  chunk;
  logic [7:0]  rows_consumed;
  logic        row_end;
  logic        half_end;
  logic        e0_valid;
  logic        e0_half;
  logic [5:0]  e0_weight_address;
  logic [5:0]  e0_token_address;
  logic        e0_clear;
  logic        e0_result;
  logic        e0_user;

  // score receive
  logic        rx_valid_q;
  logic [4:0]  rx_tag_q;
  logic        score_take;
  logic [15:0] chunks_seen;
  logic        transmit_done;
  logic        transmit_read;
  logic        transmit_half;
  logic [5:0]  transmit_address;
  logic [1:0]  transmit_release;

  // engine pipeline flags
  logic        s0_valid;
  logic        s0_clear;
  logic        s0_result;
  logic        s0_user;
  logic [6:1]  s_valid;
  logic [5:1]  s_clear;
  logic [6:1]  s_result;
  logic [6:1]  s_user;
  logic        s1_ring;
  logic        s1_half;
  logic        engine_pipe_busy;

  // value reduction
  logic        value_issue;
  logic        value_started;
  logic        value_issued;
  logic [7:0]  value_step;
  logic        v0_valid;
  logic        v0_first;
  logic        v0_last;
  logic [7:0]  v0_step;

  // results
  logic                result_room;
  logic                result_pending;
  logic                result_reserve;
  logic                result_write;
  logic [RES_BITS-1:0] result_data;
  logic                result_user;

  // copy the operation at its start
  // The start is taken straight from the port into the operation
  // registers. The ring offer then stops passing in the cycle after the
  // start pulse, before the turn placed with it can move on.
  assign start_accept = ctl_start && !op_active && !result_pending;
  assign mode_projection = (op_mode == MODE_PROJECTION);
  assign mode_score = (op_mode == MODE_SCORE);
  assign mode_value = (op_mode == MODE_VALUE_PROJECTION) || (op_mode == MODE_SCORE_TIMES_VALUE);

  always_comb begin
    target_use = '0;
    case (ctl_mode)
      MODE_PROJECTION,
      MODE_SCORE: begin
        target_use[ENGINES-1:0] = '1;
      end
      MODE_VALUE_PROJECTION: begin
        target_use[TARGET_TOKEN_0] = 1'b1;
        target_use[ctl_vw_sel ? TARGET_VALUE_WEIGHT_1 : TARGET_VALUE_WEIGHT_0] = 1'b1;
      end
      default: begin
        target_use[ctl_vw_sel ? TARGET_VALUE_WEIGHT_1 : TARGET_VALUE_WEIGHT_0] = 1'b1;
        target_use[TARGET_SCORE_TILE] = 1'b1;
      end
    endcase
  end

  always_comb begin
    target_blocked_next = target_blocked;
    if (start_accept) begin
      target_blocked_next = target_use;
    end else if (op_finish) begin
      target_blocked_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_active <= 1'b0;
      op_running <= 1'b0;
      target_blocked <= '0;
    end else begin
      target_blocked <= target_blocked_next;
      if (start_accept) begin
        op_active <= 1'b1;
        op_running <= 1'b0;
      end else if (op_finish) begin
        op_active <= 1'b0;
        op_running <= 1'b0;
      end else if (op_active && !(load_writing && target_blocked[load_target])) begin
        op_running <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      op_mode <= ctl_mode;
      op_rows <= ctl_rows;
      op_chunks <= {ctl_total_rows, 5'd0};
      op_slot <= ctl_slot;
      op_vw_sel <= ctl_vw_sel;
      op_init <= ctl_init;
      op_readout <= ctl_readout;
      op_shift <= ctl_shift;
      op_vr_addr <= ctl_vr_addr;
    end
  end

  assign stage_start = start_accept && ((ctl_mode == MODE_PROJECTION) || (ctl_mode == MODE_SCORE));
  assign stage_rows = ctl_rows;

  // finish when the last result is written
  always_comb begin
    op_finish = 1'b0;
    if (op_running) begin
      case (op_mode)
        MODE_PROJECTION: op_finish = (rows_consumed == op_rows) && !e0_valid && !engine_pipe_busy;
        MODE_SCORE: op_finish = (chunks_seen == op_chunks) && transmit_done && !engine_pipe_busy;
        default: op_finish = systolic_done;
      endcase
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= start_accept || op_active || result_pending;
    end
  end

  // load port
  nba_slice_load u_load (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .ld_valid            (ld_valid),
    .ld_ready            (ld_ready),
    .ld_data             (ld_data),
    .ld_user             (ld_user),
    .target_blocked      (target_blocked),
    .target_blocked_next (target_blocked_next),
    .write               (load_writing),
    .target              (load_target),
    .address             (load_address),
    .beat                (load_beat),
    .value_weight_word   (load_value_weight_word),
    .score_word          (load_score_word)
  );

  // issue projection reads
  assign projection_issue = op_running && mode_projection && half_full[consume_half]
                         && ((chunk != 5'd0) || result_room);
  assign row_end = (chunk == 5'd31) && token;
  assign half_end = row_end && (row_in_half == half_double[consume_half]);

  always_ff @(posedge clk) begin
    if (reset) begin
      consume_half <= 1'b0;
      row_in_half <= 1'b0;
      token <= 1'b0;
      chunk <= '0;
      rows_consumed <= '0;
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= projection_issue;
      if (start_accept) begin
        consume_half <= 1'b0;
        row_in_half <= 1'b0;
        token <= 1'b0;
        chunk <= '0;
        rows_consumed <= '0;
      end else if (projection_issue) begin
        chunk <= chunk + 1'b1;
        if (chunk == 5'd31) begin
          token <= !token;
        end
        if (row_end) begin
          rows_consumed <= rows_consumed + 1'b1;
          row_in_half <= !half_end;
        end
        if (half_end) begin
          consume_half <= !consume_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (projection_issue) begin
      e0_half <= consume_half;
      e0_weight_address <= {row_in_half, chunk};
      e0_token_address <= {token, chunk};
      e0_clear <= (chunk == 5'd0);
      e0_result <= (chunk == 5'd31);
      e0_user <= row_end && (rows_consumed + 8'd1 == op_rows);
    end
  end

  // receive ring chunks
  assign ring_capture = ring_rx_valid && !ring_hold && op_active && mode_score;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= ring_capture;
    end
    if (ring_capture) begin
      rx_tag_q <= ring_rx_tag;
    end
  end

  assign score_take = rx_valid_q && op_running && mode_score && (chunks_seen != op_chunks);
  assign chunk_advance = score_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunks_seen <= '0;
    end else if (start_accept) begin
      chunks_seen <= '0;
    end else if (score_take) begin
      chunks_seen <= chunks_seen + 1'b1;
    end
  end

  // transmit own K rows
  nba_slice_ring_tx u_ring_tx (
    .clk           (clk),
    .reset         (reset),
    .start         (start_accept && (ctl_mode == MODE_SCORE)),
    .running       (op_active && mode_score),
    .rows          (ctl_rows),
    .half_full     (half_full),
    .half_double   (half_double),
    .read_enable   (transmit_read),
    .read_half     (transmit_half),
    .read_address  (transmit_address),
    .release_half  (transmit_release),
    .weight_data_0 (transmit_data[0]),
    .weight_data_1 (transmit_data[1]),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_ready (ring_tx_ready),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_tag   (ring_tx_tag)
  );

  assign transmit_done = ring_tx_tag[6];
  assign release_half[0] = (projection_issue && half_end && !consume_half) || transmit_release[0];
  assign release_half[1] = (projection_issue && half_end && consume_half) || transmit_release[1];

  // pipeline flags, E0 to E6
  assign s0_valid = e0_valid || score_take;
  assign s0_clear = score_take || e0_clear;
  assign s0_result = score_take || e0_result;
  assign s0_user = score_take ? (chunks_seen + 16'd1 == op_chunks) : e0_user;

  always_ff @(posedge clk) begin
    if (reset) begin
      s_valid <= '0;
    end else begin
      s_valid <= {s_valid[5:1], s0_valid};
    end
    s_clear <= {s_clear[4:1], s0_clear};
    s_result <= {s_result[5:1], s0_result};
    s_user <= {s_user[5:1], s0_user};
    s1_ring <= score_take;
    s1_half <= e0_half;
  end

  assign engine_pipe_busy = |s_valid;
  assign engine_enable = (op_active && !mode_value) || engine_pipe_busy || e0_valid;
  assign engine_use_ring = s1_ring;
  assign engine_half = s1_half;
  assign engine_accumulate = s_valid[5];
  assign engine_clear = s_clear[5];
  assign engine_score = mode_score;
  assign engine_shift = op_shift;

  // issue value reduction reads
  assign value_issue = op_running && mode_value && !value_issued
                    && (value_started || result_room || !op_readout);

  always_ff @(posedge clk) begin
    if (reset) begin
      value_started <= 1'b0;
      value_issued <= 1'b0;
      value_step <= '0;
      v0_valid <= 1'b0;
    end else begin
      v0_valid <= value_issue;
      if (start_accept) begin
        value_started <= 1'b0;
        value_issued <= 1'b0;
        value_step <= '0;
      end else if (value_issue) begin
        value_started <= 1'b1;
        value_issued <= (value_step == 8'd255);
        value_step <= value_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (value_issue) begin
      v0_first <= !value_started;
      v0_last <= (value_step == 8'd255);
      v0_step <= value_step;
    end
  end

  assign systolic_enable = (op_active && mode_value) || systolic_busy || v0_valid;
  assign systolic_use_scores = (op_mode == MODE_SCORE_TIMES_VALUE);
  assign systolic_select = op_vw_sel;
  assign systolic_init = op_init;
  assign systolic_issue = v0_valid;
  assign systolic_first = v0_first;
  assign systolic_last = v0_last;
  assign systolic_group = v0_step[2:0];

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

  // arbitrate weight memories
  // The running operation reads only the half that no stager write
  // targets. Op reads and stager writes therefore never meet.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_weight
    for (genvar half = 0; half < 2; half++) begin : gen_half
      logic operation_read;
      logic stager_write;

      assign operation_read = (e0_valid && (e0_half == 1'(half)))
                           || ((engine == 0) && transmit_read && (transmit_half == 1'(half)));
      assign stager_write = stage_write && (stage_write_half == 1'(half));
      assign weight_enable[engine][half] = operation_read || stager_write;
      assign weight_write[engine][half] = stager_write && !operation_read;

      // one access a cycle
      assert property (@(posedge clk) !(checking === 1'b1) || reset || !(operation_read && stager_write));
    end
  end

  for (genvar half = 0; half < 2; half++) begin : gen_weight_address
    always_comb begin
      if (stage_write && (stage_write_half == 1'(half))) begin
        weight_address[half] = stage_write_address;
      end else if (mode_score) begin
        weight_address[half] = transmit_address;
      end else begin
        weight_address[half] = e0_weight_address;
      end
    end
  end

  // arbitrate token memories
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_token
    logic operation_read;
    logic load_write;

    assign operation_read = e0_valid || score_take
                         || ((engine == 0) && v0_valid && (op_mode == MODE_VALUE_PROJECTION));
    assign load_write = load_writing && (load_target == 3'(engine));
    assign token_enable[engine] = operation_read || load_write;
    assign token_write[engine] = load_write && !operation_read;

    always_comb begin
      if (load_write && !operation_read) begin
        token_address[engine] = load_address[5:0];
      end else if (mode_score) begin
        token_address[engine] = {op_slot, rx_tag_q};
      end else if (mode_value) begin
        token_address[engine] = {op_slot, v0_step[7:3]};
      end else begin
        token_address[engine] = e0_token_address;
      end
    end

    // one access a cycle
    assert property (@(posedge clk) !(checking === 1'b1) || reset || !(operation_read && load_write));
  end

  // arbitrate value-weight memories
  for (genvar tile = 0; tile < 2; tile++) begin : gen_value_weight
    logic operation_read;
    logic load_write;

    assign operation_read = v0_valid && (op_vw_sel == 1'(tile));
    assign load_write = load_writing && (load_target == (TARGET_VALUE_WEIGHT_0 + 3'(tile)));
    assign value_weight_enable[tile] = operation_read || load_write;
    assign value_weight_write[tile] = load_write && !operation_read;
    assign value_weight_address[tile] = (load_write && !operation_read) ? load_address : v0_step;

    // one access a cycle
    assert property (@(posedge clk) !(checking === 1'b1) || reset || !(operation_read && load_write));
  end

  // arbitrate the score tile
  logic score_read;
  logic score_load;

  assign score_read = v0_valid && (op_mode == MODE_SCORE_TIMES_VALUE);
  assign score_load = load_writing && (load_target == TARGET_SCORE_TILE);
  assign score_enable = score_read || score_load;
  assign score_write = score_load && !score_read;
  assign score_address = (score_load && !score_read) ? load_address : v0_step;

  assert property (@(posedge clk) !(checking === 1'b1) || reset || !(score_read && score_load));

  // value result, read once and written once
  assign value_result_enable = (v0_valid && v0_first && !op_init) || systolic_done;
  assign value_result_write = systolic_done;
  assign value_result_address = op_vr_addr;

  assert property (@(posedge clk) !(checking === 1'b1) || reset || !(v0_valid && v0_first && systolic_done));

  // collect results
  always_comb begin
    if (mode_value) begin
      result_write = systolic_done && op_readout;
      result_data = systolic_result;
      result_user = 1'b1;
      result_reserve = value_issue && !value_started && op_readout;
    end else begin
      result_write = s_valid[6] && s_result[6];
      result_data = engine_result;
      result_user = s_user[6];
      result_reserve = projection_issue && (chunk == 5'd0);
    end
  end

  nba_slice_result u_result (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .reserve        (result_reserve),
    .write          (result_write),
    .write_reserved (!mode_score),
    .write_data     (result_data),
    .write_user     (result_user),
    .room           (result_room),
    .pending        (result_pending),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_user       (res_user)
  );

  // check result latency
  // A result whose last read meets an idle result path must reach the
  // port within nine cycles while res_ready stays high.
  logic       latency_armed;
  logic [3:0] latency_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      latency_armed <= 1'b0;
      latency_count <= '0;
    end else if (s0_valid && s0_result && !result_pending && !(|(s_valid & s_result)) && res_ready) begin
      latency_armed <= 1'b1;
      latency_count <= 4'd1;
    end else if (latency_armed && (res_valid || !res_ready)) begin
      latency_armed <= 1'b0;
    end else if (latency_armed) begin
      latency_count <= latency_count + 1'b1;
    end
  end

  assert property (@(posedge clk) !(checking === 1'b1) || reset || !(latency_armed && latency_count > 4'd9));

endmodule
