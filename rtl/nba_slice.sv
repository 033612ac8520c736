// Bank-group slice

module nba_slice
  import nba_pkg::*;
(
  // clock, reset, test
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic                        scan_in,
  output logic                        scan_out,
  input  logic [2:0]                  slice_id,

  // row bursts
  input  logic                        row_valid,
  input  logic                        row_last,
  input  logic [BEAT_BITS-1:0]        row_data,
  output logic                        row_credit,
  output logic                        row_open,

  // loads from the top
  input  logic                        ld_valid,
  output logic                        ld_ready,
  input  logic [CHUNK_BITS-1:0]       ld_data,
  input  logic [LD_USER_BITS-1:0]     ld_user,

  // results to the top
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [RES_BITS-1:0]         res_data,
  output logic                        res_user,

  // ring
  input  logic                        ring_rx_valid,
  input  logic [CHUNK_BITS-1:0]       ring_rx_data,
  input  logic [RING_RX_TAG_BITS-1:0] ring_rx_tag,
  input  logic                        ring_hold,
  output logic                        ring_tx_valid,
  input  logic                        ring_tx_ready,
  output logic [CHUNK_BITS-1:0]       ring_tx_data,
  output logic [RING_TX_TAG_BITS-1:0] ring_tx_tag,

  // control and status
  input  logic                        ctl_start,
  input  logic [1:0]                  ctl_mode,
  input  logic [7:0]                  ctl_rows,
  input  logic [10:0]                 ctl_total_rows,
  input  logic                        ctl_slot,
  input  logic                        ctl_vw_sel,
  input  logic                        ctl_init,
  input  logic                        ctl_readout,
  input  logic [4:0]                  ctl_shift,
  input  logic [6:0]                  ctl_vr_addr,
  output logic                        sts_busy,
  output logic                        sts_row_error
);

  // slice reset
  logic slice_reset;
  logic port_reset;

  // staging
  logic                  stager_clk;
  logic                  stager_busy;
  logic                  stage_start;
  logic [7:0]            stage_rows;
  logic [1:0]            half_full;
  logic [1:0]            half_double;
  logic [1:0]            release_half;
  logic                  stage_write;
  logic                  stage_write_half;
  logic [5:0]            stage_write_address;
  logic [CHUNK_BITS-1:0] stage_write_data;

  // loads
  logic [CHUNK_BITS-1:0] load_beat;
  logic [63:0]           load_value_weight_word;
  logic [31:0]           load_score_word;

  // ring chunks
  logic                  ring_capture;
  logic                  chunk_advance;
  logic [CHUNK_BITS-1:0] ring_chunk;
  logic [CHUNK_BITS-1:0] ring_chunk_delayed;

  // memory controls
  logic [ENGINES-1:0][1:0]                 weight_enable;
  logic [ENGINES-1:0][1:0]                 weight_write;
  logic [1:0][5:0]                         weight_address;
  logic [ENGINES-1:0][1:0][CHUNK_BITS-1:0] weight_read;
  logic [ENGINES-1:0]                      token_enable;
  logic [ENGINES-1:0]                      token_write;
  logic [ENGINES-1:0][5:0]                 token_address;
  logic [ENGINES-1:0][CHUNK_BITS-1:0]      token_read;
  logic [1:0]                              value_weight_enable;
  logic [1:0]                              value_weight_write;
  logic [1:0][7:0]                         value_weight_address;
  logic [1:0][63:0]                        value_weight_read;
  logic                                    score_enable;
  logic                                    score_write;
  logic [7:0]                              score_address;
  logic [31:0]                             score_read;
  logic                                    value_result_enable;
  logic                                    value_result_write;
  logic [6:0]                              value_result_address;
  logic [63:0]                             value_result_read;

  // engines
  logic                                    engine_enable;
  logic                                    engine_use_ring;
  logic                                    engine_half;
  logic                                    engine_accumulate;
  logic                                    engine_clear;
  logic                                    engine_score;
  logic [4:0]                              engine_shift;
  logic [ENGINES-1:0][LANE_BITS-1:0]       engine_result;

  // systolic array
  logic        systolic_clk;
  logic        systolic_enable;
  logic        systolic_use_scores;
  logic        systolic_select;
  logic        systolic_init;
  logic        systolic_issue;
  logic        systolic_first;
  logic        systolic_last;
  logic [2:0]  systolic_group;
  logic        systolic_done;
  logic        systolic_busy;
  logic [63:0] systolic_result;

  // register the reset
  // Every output is driven from registers, so the pin reaches no port in
  // the same cycle. The second copy only masks the handshake outputs, which
  // keeps their paths to the port short while the first drives every register.
  always_ff @(posedge core_clk) begin
    slice_reset <= !core_rst_n;
    port_reset <= !core_rst_n;
  end

  // scan is stitched in layout
  assign scan_out = 1'b0;

  // row stager
  nba_clock_gate u_stager_gate (
    .clk         (core_clk),
    .enable      (stager_busy || slice_reset),
    .test_enable (test_mode),
    .gated_clk   (stager_clk)
  );

  nba_row_stager u_row_stager (
    .clk           (core_clk),
    .gated_clk     (stager_clk),
    .reset         (slice_reset),
    .port_reset_next (!core_rst_n),
    .row_valid     (row_valid),
    .row_last      (row_last),
    .row_data      (row_data),
    .row_credit    (row_credit),
    .row_open      (row_open),
    .row_error     (sts_row_error),
    .start         (stage_start),
    .rows          (stage_rows),
    .release_half  (release_half),
    .half_full     (half_full),
    .half_double   (half_double),
    .write_enable  (stage_write),
    .write_half    (stage_write_half),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .busy          (stager_busy)
  );

  // sequencer
  nba_sequencer u_sequencer (
    .clk                    (core_clk),
    .reset                  (slice_reset),
    .port_reset             (port_reset),
    .ctl_start              (ctl_start),
    .ctl_mode               (ctl_mode),
    .ctl_rows               (ctl_rows),
    .ctl_total_rows         (ctl_total_rows),
    .ctl_slot               (ctl_slot),
    .ctl_vw_sel             (ctl_vw_sel),
    .ctl_init               (ctl_init),
    .ctl_readout            (ctl_readout),
    .ctl_shift              (ctl_shift),
    .ctl_vr_addr            (ctl_vr_addr),
    .sts_busy               (sts_busy),
    .stage_start            (stage_start),
    .stage_rows             (stage_rows),
    .half_full              (half_full),
    .half_double            (half_double),
    .release_half           (release_half),
    .stage_write            (stage_write),
    .stage_write_half       (stage_write_half),
    .stage_write_address    (stage_write_address),
    .ld_valid               (ld_valid),
    .ld_ready               (ld_ready),
    .ld_data                (ld_data),
    .ld_user                (ld_user),
    .load_beat              (load_beat),
    .load_value_weight_word (load_value_weight_word),
    .load_score_word        (load_score_word),
    .ring_rx_valid          (ring_rx_valid),
    .ring_rx_tag            (ring_rx_tag),
    .ring_hold              (ring_hold),
    .ring_capture           (ring_capture),
    .chunk_advance          (chunk_advance),
    .ring_tx_valid          (ring_tx_valid),
    .ring_tx_ready          (ring_tx_ready),
    .ring_tx_data           (ring_tx_data),
    .ring_tx_tag            (ring_tx_tag),
    .weight_enable          (weight_enable),
    .weight_write           (weight_write),
    .weight_address         (weight_address),
    .transmit_data          (weight_read[0]),
    .token_enable           (token_enable),
    .token_write            (token_write),
    .token_address          (token_address),
    .value_weight_enable    (value_weight_enable),
    .value_weight_write     (value_weight_write),
    .value_weight_address   (value_weight_address),
    .score_enable           (score_enable),
    .score_write            (score_write),
    .score_address          (score_address),
    .value_result_enable    (value_result_enable),
    .value_result_write     (value_result_write),
    .value_result_address   (value_result_address),
    .engine_enable          (engine_enable),
    .engine_use_ring        (engine_use_ring),
    .engine_half            (engine_half),
    .engine_accumulate      (engine_accumulate),
    .engine_clear           (engine_clear),
    .engine_score           (engine_score),
    .engine_shift           (engine_shift),
    .engine_result          (engine_result),
    .systolic_enable        (systolic_enable),
    .systolic_use_scores    (systolic_use_scores),
    .systolic_select        (systolic_select),
    .systolic_init          (systolic_init),
    .systolic_issue         (systolic_issue),
    .systolic_first         (systolic_first),
    .systolic_last          (systolic_last),
    .systolic_group         (systolic_group),
    .systolic_done          (systolic_done),
    .systolic_busy          (systolic_busy),
    .systolic_result        (systolic_result),
    .res_valid              (res_valid),
    .res_ready              (res_ready),
    .res_data               (res_data),
    .res_user               (res_user)
  );

  // hold ring chunks, R1 then E1
  always_ff @(posedge core_clk) begin
    if (ring_capture) begin
      ring_chunk <= ring_rx_data;
    end
    if (chunk_advance) begin
      ring_chunk_delayed <= ring_chunk;
    end
  end

  // engines and their memories
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    logic engine_clk;

    nba_clock_gate u_engine_gate (
      .clk         (core_clk),
      .enable      (engine_enable || slice_reset),
      .test_enable (test_mode),
      .gated_clk   (engine_clk)
    );

    nba_dot_engine u_dot_engine (
      .clk           (engine_clk),
      .use_ring      (engine_use_ring),
      .weight_half   (engine_half),
      .weight_data_0 (weight_read[engine][0]),
      .weight_data_1 (weight_read[engine][1]),
      .ring_chunk    (ring_chunk_delayed),
      .token_data    (token_read[engine]),
      .accumulate    (engine_accumulate),
      .clear         (engine_clear),
      .score         (engine_score),
      .shift         (engine_shift),
      .result        (engine_result[engine])
    );

    // name macros by engine for placement
    if (engine == 0) begin : gen_memory_e0
      nba_sram_64x256 u_weight_e0_h0 (
        .clk        (core_clk),
        .enable     (weight_enable[engine][0]),
        .write      (weight_write[engine][0]),
        .address    (weight_address[0]),
        .write_data (stage_write_data),
        .read_data  (weight_read[engine][0])
      );

      nba_sram_64x256 u_weight_e0_h1 (
        .clk        (core_clk),
        .enable     (weight_enable[engine][1]),
        .write      (weight_write[engine][1]),
        .address    (weight_address[1]),
        .write_data (stage_write_data),
        .read_data  (weight_read[engine][1])
      );

      nba_sram_64x256 u_token_e0 (
        .clk        (core_clk),
        .enable     (token_enable[engine]),
        .write      (token_write[engine]),
        .address    (token_address[engine]),
        .write_data (load_beat),
        .read_data  (token_read[engine])
      );
    end
    if (engine == 1) begin : gen_memory_e1
      nba_sram_64x256 u_weight_e1_h0 (
        .clk        (core_clk),
        .enable     (weight_enable[engine][0]),
        .write      (weight_write[engine][0]),
        .address    (weight_address[0]),
        .write_data (stage_write_data),
        .read_data  (weight_read[engine][0])
      );

      nba_sram_64x256 u_weight_e1_h1 (
        .clk        (core_clk),
        .enable     (weight_enable[engine][1]),
        .write      (weight_write[engine][1]),
        .address    (weight_address[1]),
        .write_data (stage_write_data),
        .read_data  (weight_read[engine][1])
      );

      nba_sram_64x256 u_token_e1 (
        .clk        (core_clk),
        .enable     (token_enable[engine]),
        .write      (token_write[engine]),
        .address    (token_address[engine]),
        .write_data (load_beat),
        .read_data  (token_read[engine])
      );
    end
    if (engine == 2) begin : gen_memory_e2
      nba_sram_64x256 u_weight_e2_h0 (
        .clk        (core_clk),
        .enable     (weight_enable[engine][0]),
        .write      (weight_write[engine][0]),
        .address    (weight_address[0]),
        .write_data (stage_write_data),
        .read_data  (weight_read[engine][0])
      );

      nba_sram_64x256 u_weight_e2_h1 (
        .clk        (core_clk),
        .enable     (weight_enable[engine][1]),
        .write      (weight_write[engine][1]),
        .address    (weight_address[1]),
        .write_data (stage_write_data),
        .read_data  (weight_read[engine][1])
      );

      nba_sram_64x256 u_token_e2 (
        .clk        (core_clk),
        .enable     (token_enable[engine]),
        .write      (token_write[engine]),
        .address    (token_address[engine]),
        .write_data (load_beat),
        .read_data  (token_read[engine])
      );
    end
  end

  // systolic array
  nba_clock_gate u_systolic_gate (
    .clk         (core_clk),
    .enable      (systolic_enable || slice_reset),
    .test_enable (test_mode),
    .gated_clk   (systolic_clk)
  );

  nba_systolic u_systolic (
    .clk                 (systolic_clk),
    .reset               (slice_reset),
    .use_scores          (systolic_use_scores),
    .value_weight_select (systolic_select),
    .init                (systolic_init),
    .issue               (systolic_issue),
    .first               (systolic_first),
    .last                (systolic_last),
    .token_group         (systolic_group),
    .token_data          (token_read[0]),
    .score_data          (score_read),
    .value_weight_data_0 (value_weight_read[0]),
    .value_weight_data_1 (value_weight_read[1]),
    .value_result_data   (value_result_read),
    .done                (systolic_done),
    .result              (systolic_result),
    .busy                (systolic_busy)
  );

  // value memories
  nba_sram_256x64 u_value_weight_0 (
    .clk        (core_clk),
    .enable     (value_weight_enable[0]),
    .write      (value_weight_write[0]),
    .address    (value_weight_address[0]),
    .write_data (load_value_weight_word),
    .read_data  (value_weight_read[0])
  );

  nba_sram_256x64 u_value_weight_1 (
    .clk        (core_clk),
    .enable     (value_weight_enable[1]),
    .write      (value_weight_write[1]),
    .address    (value_weight_address[1]),
    .write_data (load_value_weight_word),
    .read_data  (value_weight_read[1])
  );

  nba_sram_256x32 u_score_tile (
    .clk        (core_clk),
    .enable     (score_enable),
    .write      (score_write),
    .address    (score_address),
    .write_data (load_score_word),
    .read_data  (score_read)
  );

  nba_sram_128x64 u_value_result (
    .clk        (core_clk),
    .enable     (value_result_enable),
    .write      (value_result_write),
    .address    (value_result_address),
    .write_data (systolic_result),
    .read_data  (value_result_read)
  );

endmodule
