// Salak-NBA slice testbench

`timescale 1ns/1ps

module nba_slice_tb;
  import nba_model_pkg::*;

  localparam longint WATCHDOG_CYCLES = 40000;

  // Ports

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;
  logic [2:0] slice_id = '0;

  logic row_valid = 1'b0;
  logic row_last = 1'b0;
  logic [127:0] row_data = '0;
  logic row_credit;
  logic row_open;

  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [255:0] ld_data = '0;
  logic [8:0] ld_user = '0;

  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic res_user;

  logic ring_rx_valid = 1'b0;
  logic [255:0] ring_rx_data = '0;
  logic [4:0] ring_rx_tag = '0;
  logic ring_hold = 1'b0;
  logic ring_tx_valid;
  logic ring_tx_ready = 1'b0;
  logic [255:0] ring_tx_data;
  logic [6:0] ring_tx_tag;

  logic ctl_start = 1'b0;
  logic [1:0] ctl_mode = '0;
  logic [7:0] ctl_rows = '0;
  logic [10:0] ctl_total_rows = '0;
  logic ctl_slot = 1'b0;
  logic ctl_vw_sel = 1'b0;
  logic ctl_init = 1'b0;
  logic ctl_readout = 1'b0;
  logic [4:0] ctl_shift = '0;
  logic [6:0] ctl_vr_addr = '0;
  logic sts_busy;
  logic sts_row_error;

  nba_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slice_id(slice_id),
    .row_valid(row_valid),
    .row_last(row_last),
    .row_data(row_data),
    .row_credit(row_credit),
    .row_open(row_open),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_user(ld_user),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_user(res_user),
    .ring_rx_valid(ring_rx_valid),
    .ring_rx_data(ring_rx_data),
    .ring_rx_tag(ring_rx_tag),
    .ring_hold(ring_hold),
    .ring_tx_valid(ring_tx_valid),
    .ring_tx_ready(ring_tx_ready),
    .ring_tx_data(ring_tx_data),
    .ring_tx_tag(ring_tx_tag),
    .ctl_start(ctl_start),
    .ctl_mode(ctl_mode),
    .ctl_rows(ctl_rows),
    .ctl_total_rows(ctl_total_rows),
    .ctl_slot(ctl_slot),
    .ctl_vw_sel(ctl_vw_sel),
    .ctl_init(ctl_init),
    .ctl_readout(ctl_readout),
    .ctl_shift(ctl_shift),
    .ctl_vr_addr(ctl_vr_addr),
    .sts_busy(sts_busy),
    .sts_row_error(sts_row_error)
  );

  // Clock

  real period_ns = 0.6896;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Data for loads and rows; class methods keep one copy of their code
  class stimulus;
    static function chunk_t random_chunk(int kind);
      chunk_t data;
      for (int i = 0; i < 8; i++) data[32*i +: 32] = $urandom;
      case (kind)
        1: for (int i = 0; i < 32; i++) data[8*i +: 8] = $urandom_range(1) != 0 ? 8'h80 : 8'h7F;
        2: for (int i = 0; i < 32; i++) data[8*i +: 8] = 8'h80;
        3: for (int i = 0; i < 32; i++) data[8*i +: 8] = 8'h7F;
        4: for (int i = 0; i < 32; i++) data[8*i +: 8] = 8'($signed(data[8*i +: 3]) - 3);
        default: ;
      endcase
      return data;
    endfunction

    static function void random_beats(int count, int kind, ref beat_t beats[$]);
      chunk_t data;
      beats.delete();
      for (int i = 0; i < count; i++) begin
        data = random_chunk(kind);
        beats.push_back(data[127:0]);
      end
    endfunction
  endclass

  // Bench state

  string test_name = "projection";
  int unsigned seed = 1;
  longint cycle = 0;
  int errors = 0;
  bit armed = 0;
  event tick;

  slice_model slice = new();
  bank_model bank = new();

  // outputs sampled mid-cycle, valid for the next rising edge
  logic sampled_row_credit = 1'b0;
  logic sampled_row_open = 1'b0;
  logic sampled_ld_ready = 1'b0;
  logic sampled_res_valid = 1'b0;
  logic [63:0] sampled_res_data = '0;
  logic sampled_res_user = 1'b0;
  logic sampled_ring_tx_valid = 1'b0;
  logic [255:0] sampled_ring_tx_data = '0;
  logic [6:0] sampled_ring_tx_tag = '0;
  logic sampled_sts_busy = 1'b0;
  logic sampled_sts_row_error = 1'b0;

  // Test threads set these and drive_inputs copies them to the ports. The
  // classes never write a port, because Verilator does not re-evaluate the
  // logic behind a port that a class method writes.
  logic next_core_rst_n = 1'b0;
  logic next_ctl_start = 1'b0;
  logic [1:0] next_ctl_mode = '0;
  logic [7:0] next_ctl_rows = '0;
  logic [10:0] next_ctl_total_rows = '0;
  logic next_ctl_slot = 1'b0;
  logic next_ctl_vw_sel = 1'b0;
  logic next_ctl_init = 1'b0;
  logic next_ctl_readout = 1'b0;
  logic [4:0] next_ctl_shift = '0;
  logic [6:0] next_ctl_vr_addr = '0;

  // reset bookkeeping; the slice resets synchronously at its pin, so its
  // ports are in reset in the cycle after an edge that sampled the pin low
  bit reset_at_edge = 0;
  bit in_reset = 0;
  bit reset_seen = 0;
  longint reset_last = 0;

  // loads
  chunk_t load_data[$];
  logic [8:0] load_user[$];
  bit load_gaps = 0;

  // results
  result_t expected_results[$];
  bit expected_user[$];
  int results_seen = 0;
  longint result_times[$];
  int stall_percent = 0;
  int stall_longest = 20;
  int stall_left = 0;
  int hold_left = 0;
  int hold_percent = 0;
  bit score_flow = 0;
  longint busy_expected_from = 0;
  longint busy_expected_until = 0;
  longint idle_from = 0;

  // score result latency: consume edge of every chunk, transfer edge of
  // every res beat, and res_ready at the last 16 edges
  localparam int SCORE_LATENCY = 8;
  longint score_consumed_at[$];
  realtime score_consumed_time[$];
  longint score_transfer_at[$];
  int score_latency_next = 0;
  int score_latency_checked = 0;
  bit ready_history[16];

  // row errors
  int row_errors_expected = 0;
  int row_errors_seen = 0;

  // start pulse and credits of the last operation
  longint start_edge = -1;
  longint credit_times[$];

  // ring stops by ring index 0 to 7; index i holds the stop of ring_position(i)
  typedef struct {
    bit valid;
    chunk_t data;
    logic [2:0] source;
    logic [4:0] head;
    bit turn;
  } hop_t;

  hop_t hop[8];
  bit holds_turn[8];
  bit ring_start = 0;
  logic [7:0] ring_members = '0;
  int ring_rows = 0;
  beat_t ring_rows_of[8][$];
  int train_next[8];
  int train_chunk[8];
  longint train_ready_at[8];
  int train_gap_longest = 0;
  bit dut_injects = 0;
  int dut_injected = 0;
  chunk_t ring_expected[$];
  int ring_consumed = 0;
  bit ring_check = 0;

  bit run_ended = 0;

  // Report the verdict and end the run. A failing run also raises $error,
  // so that the simulator exits with a nonzero status.
  function automatic void end_run(string failure);
    if (run_ended) return;
    run_ended = 1;
    if (failure == "") $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %s", failure);
      $error("bench failed: %s", failure);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 400) end_run($sformatf("%0d errors, run stopped", errors));
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int stop_of_slice(int slice_number);
    for (int i = 0; i < 8; i++)
      if (ring_position(i) == slice_number) return i;
    return 0;
  endfunction

  // Central cycle, as in the top bench: check the edge that just passed,
  // let the test threads act, drive the next inputs, sample mid-cycle.
  always @(negedge core_clk) begin : bench_cycle
    cycle++;
    in_reset = reset_at_edge;
    reset_at_edge = core_rst_n !== 1'b1;
    check_edge();
    ring_edge();
    -> tick;
    #0.001;
    drive_inputs();
    #0.009;
    sample_outputs();
    ring_ready();
    #0.005;
    sample_outputs();
  end

  // Edge checks

  task automatic check_edge();
    if (in_reset) begin
      reset_last = cycle;
      reset_seen = 1;
      clear_score_latency();
    end

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      end_run("watchdog");
    end

    // ports in reset
    if (in_reset) begin
      if (sampled_ld_ready !== 1'b0) fail($sformatf("ld_ready %b while the slice is in reset", sampled_ld_ready));
      if (sampled_res_valid !== 1'b0) fail($sformatf("res_valid %b while the slice is in reset", sampled_res_valid));
      if (sampled_row_credit !== 1'b0)
        fail($sformatf("row_credit %b while the slice is in reset", sampled_row_credit));
      if (sampled_row_open !== 1'b0) fail($sformatf("row_open %b while the slice is in reset", sampled_row_open));
      return;
    end
    if (reset_seen && cycle <= reset_last + longint'(ROW_OPEN_QUIET)) begin
      if (sampled_row_open !== 1'b0)
        fail($sformatf("row_open %b %0d cycles after the reset, expected 0", sampled_row_open, cycle - reset_last));
    end else if (reset_seen && sampled_row_open !== 1'b1)
      fail($sformatf("row_open %b %0d cycles after the reset, expected 1", sampled_row_open, cycle - reset_last));
    if (!armed) return;

    if (sampled_row_credit === 1'b1) credit_times.push_back(cycle);

    // status
    if (sampled_sts_row_error === 1'b1) row_errors_seen++;
    else if (sampled_sts_row_error !== 1'b0) fail("sts_row_error unknown");
    if (sampled_res_valid === 1'b1 && sampled_sts_busy !== 1'b1) fail("res_valid high while sts_busy is low");
    if (cycle >= busy_expected_from && cycle <= busy_expected_until && sampled_sts_busy !== 1'b1)
      fail("sts_busy low during an operation");
    if (cycle >= idle_from && idle_from > 0 && sampled_sts_busy !== 1'b0)
      fail($sformatf("sts_busy %b while the slice has no operation", sampled_sts_busy));

    // A beat taken at the edge that resets the slice is lost with the load
    // buffer. Keep it valid so that it is sent again after the reset.
    if (ld_valid && sampled_ld_ready === 1'b1 && !reset_at_edge) begin
      chunk_t data = load_data.pop_front();
      logic [8:0] user = load_user.pop_front();
      slice.load(user[8:6], user[5:0], data);
      ld_valid = 1'b0;
    end

    // results
    if (sampled_res_valid === 1'b1 && res_ready) check_result();
    if ($isunknown(sampled_res_valid)) fail("res_valid unknown");
    ready_history[cycle % 16] = res_ready;
    check_score_latency();
  endtask

  // A chunk consumed at edge t whose beat finds the result FIFO empty
  // (every earlier beat gone by edge t + 7) must transfer at edge t + 8 if
  // res_ready is high from edge t + 1 to t + 8. A beat is judged after it
  // has transferred, so that a late one reports its edge.
  task automatic check_score_latency();
    while (score_latency_next < score_consumed_at.size() &&
           cycle >= score_consumed_at[score_latency_next] + SCORE_LATENCY) begin
      int k = score_latency_next;
      longint t = score_consumed_at[k];
      longint expected = t + SCORE_LATENCY;
      bit ready = 1;
      bit empty;
      if (score_transfer_at.size() <= k && cycle < expected + 200) break;
      empty = k == 0 || (score_transfer_at.size() >= k && score_transfer_at[k - 1] < expected);
      for (longint e = t + 1; e <= expected; e++) ready &= ready_history[e % 16];
      score_latency_next++;
      if (!ready || !empty) continue;
      score_latency_checked++;
      if (score_transfer_at.size() <= k)
        fail($sformatf("score beat %0d of the chunk consumed at edge %0d (%0.3f ns) did not transfer by edge %0d",
                       k, t, score_consumed_time[k], cycle));
      else if (score_transfer_at[k] != expected)
        fail($sformatf("score beat %0d of the chunk consumed at edge %0d (%0.3f ns) transferred at edge %0d, expected %0d",
                       k, t, score_consumed_time[k], score_transfer_at[k], expected));
    end
  endtask

  function automatic void clear_score_latency();
    score_consumed_at.delete();
    score_consumed_time.delete();
    score_transfer_at.delete();
    score_latency_next = 0;
  endfunction

  task automatic check_result();
    result_times.push_back(cycle);
    if (ring_check) score_transfer_at.push_back(cycle);
    if (expected_results.size() == 0) begin
      fail($sformatf("res beat %h (user %b) that was not expected", sampled_res_data, sampled_res_user));
      return;
    end
    begin
      result_t expected = expected_results.pop_front();
      bit user = expected_user.pop_front();
      if (sampled_res_data !== expected)
        fail($sformatf("res beat %0d: lane 1 %h lane 0 %h, expected lane 1 %h lane 0 %h", results_seen,
                       sampled_res_data[63:32], sampled_res_data[31:0], expected[63:32], expected[31:0]));
      if (sampled_res_user !== user)
        fail($sformatf("res beat %0d: res_user %b, expected %b", results_seen, sampled_res_user, user));
    end
    results_seen++;
  endtask

  // Ring: every stop applies the turn rules at each edge without hold

  function automatic bit virtual_pass(int stop);
    int s = ring_position(stop);
    return !ring_members[s] || train_next[s] * 2 >= ring_rows;
  endfunction

  function automatic bit virtual_offer(int stop);
    int s = ring_position(stop);
    return ring_members[s] && train_next[s] * 2 < ring_rows && cycle >= train_ready_at[s];
  endfunction

  function automatic int train_length(int s);
    return (ring_rows - train_next[s] * 2 >= 2) ? 64 : 32;
  endfunction

  function automatic chunk_t virtual_chunk(int s);
    int row = train_next[s] * 2 + train_chunk[s] / 32;
    return row_chunk(ring_rows_of[s], row, train_chunk[s] % 32);
  endfunction

  task automatic ring_edge();
    hop_t next[8];
    hop_t incoming;
    int dut_stop = stop_of_slice(int'(slice_id));
    bit dut_pass = sampled_ring_tx_tag[6] === 1'b1;
    bit dut_chunk = sampled_ring_tx_valid === 1'b1 && sampled_ring_tx_tag[6] === 1'b0;

    if (reset_at_edge) begin
      for (int i = 0; i < 8; i++) begin
        hop[i] = '{1'b0, '0, '0, '0, 1'b0};
        holds_turn[i] = 0;
      end
      return;
    end

    // the slice consumes its hop register
    if (hop[dut_stop].valid && !ring_hold && ring_check) begin
      if (ring_consumed >= ring_expected.size())
        fail("the ring delivered more chunks than the operation has");
      else if (hop[dut_stop].data !== ring_expected[ring_consumed] || hop[dut_stop].head != 5'(ring_consumed % 32))
        fail($sformatf("ring chunk %0d at the slice (head %0d, from slice %0d) is not the expected chunk",
                       ring_consumed, hop[dut_stop].head, hop[dut_stop].source));
      ring_consumed++;
      score_consumed_at.push_back(cycle);
      score_consumed_time.push_back($realtime - period_ns / 2.0);
    end

    if (ring_hold) return;

    for (int i = 0; i < 8; i++) begin
      int s = ring_position(i);
      bit turn;
      bit pass, offer;
      incoming = hop[(i + 7) % 8];
      turn = holds_turn[i] || incoming.turn;
      if (incoming.valid && incoming.source == 3'(s)) incoming.valid = 0;
      if (i == dut_stop) begin
        pass = dut_pass;
        offer = dut_chunk;
      end else begin
        pass = virtual_pass(i);
        offer = virtual_offer(i);
      end
      if (turn && pass) begin
        next[i] = incoming;
        next[i].turn = 1;
        holds_turn[i] = 0;
      end else if (turn && offer && !incoming.valid) begin
        bit last;
        if (i == dut_stop) begin
          last = sampled_ring_tx_tag[5];
          check_injection(sampled_ring_tx_data, sampled_ring_tx_tag);
          next[i] = '{1'b1, sampled_ring_tx_data, 3'(s), sampled_ring_tx_tag[4:0], last};
        end else begin
          last = train_chunk[s] == train_length(s) - 1;
          next[i] = '{1'b1, virtual_chunk(s), 3'(s), 5'(train_chunk[s] % 32), last};
          if (last) begin
            train_chunk[s] = 0;
            train_next[s]++;
            train_ready_at[s] = cycle + longint'($urandom_range(train_gap_longest));
          end else begin
            train_chunk[s]++;
            if (train_gap_longest > 0 && $urandom_range(99) < 2) train_ready_at[s] = cycle + longint'($urandom_range(3));
          end
        end
        holds_turn[i] = !last;
      end else begin
        next[i] = incoming;
        next[i].turn = 0;
        holds_turn[i] = turn;
      end
    end
    for (int i = 0; i < 8; i++) hop[i] = next[i];

    if (ring_start) begin
      ring_start = 0;
      for (int i = 0; i < 8; i++) begin
        hop[i].turn = 0;
        holds_turn[i] = i == 0;
      end
    end
  endtask

  // the k-th chunk that the slice injects is chunk k mod 32 of its row k / 32
  task automatic check_injection(chunk_t data, logic [6:0] tag);
    int row = dut_injected / 32;
    int head = dut_injected % 32;
    int train_end = (row / 2) * 64 + ((ring_rows - (row / 2) * 2 >= 2) ? 64 : 32);
    if (!dut_injects) begin
      fail("the slice injected a chunk in an operation of which it is not a member");
      return;
    end
    if (row >= ring_rows) begin
      fail("the slice injected more chunks than its rows hold");
      return;
    end
    if (data !== row_chunk(ring_rows_of[int'(slice_id)], row, head) || tag[4:0] != 5'(head))
      fail($sformatf("injected chunk %0d (row %0d, head %0d) differs from the bank row, tag %b", dut_injected, row,
                     head, tag));
    if (tag[5] !== (dut_injected + 1 == train_end))
      fail($sformatf("injected chunk %0d: end-of-train flag %b, expected %b", dut_injected, tag[5],
                     dut_injected + 1 == train_end));
    dut_injected++;
  endtask

  // ring_tx_ready for the next edge, from the settled offer
  task automatic ring_ready();
    int i = stop_of_slice(int'(slice_id));
    hop_t incoming = hop[(i + 7) % 8];
    bit turn = holds_turn[i] || incoming.turn;
    bit offer = sampled_ring_tx_valid === 1'b1 && sampled_ring_tx_tag[6] === 1'b0;
    bit pass = sampled_ring_tx_tag[6] === 1'b1;
    bit empty = !incoming.valid || incoming.source == slice_id;
    ring_tx_ready = core_rst_n === 1'b1 && !ring_hold && turn && !pass && offer && empty;
  endtask

  // Inputs for the next edge

  task automatic drive_inputs();
    bit valid, last;
    beat_t data;
    int dut_stop = stop_of_slice(int'(slice_id));

    core_rst_n = next_core_rst_n;
    ctl_start = next_ctl_start;
    ctl_mode = next_ctl_mode;
    ctl_rows = next_ctl_rows;
    ctl_total_rows = next_ctl_total_rows;
    ctl_slot = next_ctl_slot;
    ctl_vw_sel = next_ctl_vw_sel;
    ctl_init = next_ctl_init;
    ctl_readout = next_ctl_readout;
    ctl_shift = next_ctl_shift;
    ctl_vr_addr = next_ctl_vr_addr;

    if (!ld_valid && load_data.size() > 0 && !(load_gaps && $urandom_range(99) < 25)) begin
      ld_valid = 1'b1;
      ld_data = load_data[0];
      ld_user = load_user[0];
    end

    // result stalls; in score mode the ring is held for the stall and
    // some cycles after it, so that the result FIFO drains
    if (stall_left > 0) begin
      stall_left--;
      res_ready = 1'b0;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(stall_longest - 1);
      res_ready = 1'b0;
      if (score_flow) hold_left = stall_left + 12 + $urandom_range(12);
    end else
      res_ready = 1'b1;
    if (hold_left > 0) begin
      hold_left--;
      ring_hold = 1'b1;
    end else
      ring_hold = hold_percent > 0 && $urandom_range(99) < hold_percent;

    ring_rx_valid = hop[dut_stop].valid;
    ring_rx_data = hop[dut_stop].data;
    ring_rx_tag = hop[dut_stop].head;

    if (armed) begin
      bank.step(cycle, sampled_row_credit === 1'b1, sampled_row_open === 1'b1, valid, last, data);
      row_valid = valid;
      row_last = last;
      row_data = data;
    end
  endtask

  task automatic sample_outputs();
    sampled_row_credit = row_credit;
    sampled_row_open = row_open;
    sampled_ld_ready = ld_ready;
    sampled_res_valid = res_valid;
    sampled_res_data = res_data;
    sampled_res_user = res_user;
    sampled_ring_tx_valid = ring_tx_valid;
    sampled_ring_tx_data = ring_tx_data;
    sampled_ring_tx_tag = ring_tx_tag;
    sampled_sts_busy = sts_busy;
    sampled_sts_row_error = sts_row_error;
  endtask

  typedef struct {
    logic [1:0] mode;
    bit slot;
    bit vw_sel;
    bit init;
    bit readout;
    int rows;
    logic [7:0] members;
    int shift;
    int vr_address;
    int latency_low;
    int latency_high;
    int data_kind;
  } operation_t;

  // Test sequences; class methods keep one copy of their code
  class flow;

    static task cycles(int count);
      repeat (count) @(tick);
    endtask

    static task reset_slice(int length);
      next_core_rst_n = 1'b0;
      cycles(length);
      next_core_rst_n = 1'b1;
    endtask

    static task power_up();
      reset_slice(10);
      cycles(ROW_OPEN_QUIET + 8);
      armed = 1;
      idle_from = cycle;
    endtask

    static function operation_t make_operation(logic [1:0] mode, int rows);
      operation_t op;
      op.mode = mode;
      op.slot = 0;
      op.vw_sel = 0;
      op.init = 0;
      op.readout = 0;
      op.rows = rows;
      op.members = 8'(1 << slice_id);
      op.shift = 0;
      op.vr_address = 0;
      op.latency_low = 1;
      op.latency_high = LONGEST_CREDIT_DELAY;
      op.data_kind = 0;
      return op;
    endfunction

    // Loads

    static task load(logic [2:0] target, int address, chunk_t data);
      load_data.push_back(data);
      load_user.push_back({target, 6'(address)});
    endtask

    static task load_random(logic [2:0] target, int first, int count, int kind = 0);
      for (int i = 0; i < count; i++) load(target, (first + i) % 64, stimulus::random_chunk(kind));
    endtask

    static task wait_loads();
      longint begin_cycle = cycle;
      while (load_data.size() > 0 || ld_valid) begin
        @(tick);
        if (cycle - begin_cycle > 5000) begin
          fail("the slice did not take the queued loads");
          return;
        end
      end
      cycles(4);
    endtask

    static task load_tokens(int kind = 0);
      load_random(3'd0, 0, 64, kind);
      load_random(3'd1, 0, 64, kind);
      wait_loads();
    endtask

    // Operations

    // expected results, bank rows and ring contents
    static task prepare(operation_t op);
      beat_t rows[$];
      result_t results[$];
      chunk_t chunks[$];
      row_ref_t order[$];

      bank.latency_low = op.latency_low;
      bank.credits = 0;
      credit_times.delete();
      bank.latency_high = op.latency_high;
      if (op.mode == MODE_PROJECTION || op.mode == MODE_SCORE) begin
        stimulus::random_beats(64 * op.rows, op.data_kind, rows);
        if (op.members[slice_id]) bank.add_rows(rows);
      end

      if (op.mode == MODE_SCORE) begin
        ring_members = op.members;
        ring_rows = op.rows;
        for (int s = 0; s < 8; s++) begin
          ring_rows_of[s].delete();
          train_next[s] = 0;
          train_chunk[s] = 0;
          train_ready_at[s] = cycle + 130 + longint'($urandom_range(train_gap_longest));
          if (s == int'(slice_id)) ring_rows_of[s] = rows;
          else if (op.members[s]) stimulus::random_beats(64 * op.rows, op.data_kind, ring_rows_of[s]);
        end
        ring_sequence(op.members, op.rows, order);
        foreach (order[i])
          for (int c = 0; c < 32; c++)
            chunks.push_back(row_chunk(ring_rows_of[order[i].slice], int'(order[i].row), c));
        ring_expected = chunks;
        ring_consumed = 0;
        clear_score_latency();
        score_latency_checked = 0;
        ring_check = op.members[slice_id];
        dut_injects = op.members[slice_id];
        dut_injected = 0;
      end

      if (!op.members[slice_id]) return;
      case (op.mode)
        MODE_PROJECTION: slice.projection(rows, results);
        MODE_SCORE: slice.score(chunks, op.slot, op.shift, results);
        default: begin
          result_t word;
          if (!slice.value_operation(op.mode == MODE_SCORE_TIMES_VALUE, op.slot, op.vw_sel, op.init,
                                     7'(op.vr_address), word))
            fail("bench error: value-result word used before it was set");
          if (op.readout) results.push_back(word);
        end
      endcase
      foreach (results[i]) begin
        expected_results.push_back(results[i]);
        expected_user.push_back(i == results.size() - 1);
      end
    endtask

    // one-cycle start pulse; the fields change right after it
    static task start(operation_t op);
      next_ctl_mode = op.mode;
      next_ctl_rows = 8'(op.rows);
      next_ctl_total_rows = 11'(op.rows * popcount8(op.members));
      next_ctl_slot = op.slot;
      next_ctl_vw_sel = op.vw_sel;
      next_ctl_init = op.init;
      next_ctl_readout = op.readout;
      next_ctl_shift = 5'(op.shift);
      next_ctl_vr_addr = 7'(op.vr_address);
      next_ctl_start = op.members[slice_id];
      start_edge = cycle;
      if (op.mode == MODE_SCORE) ring_start = 1;
      score_flow = op.mode == MODE_SCORE;
      idle_from = 0;
      cycles(1);
      next_ctl_start = 1'b0;
      if (op.members[slice_id]) begin
        busy_expected_from = cycle + 2;
        busy_expected_until = cycle + 100000;
      end else
        idle_from = cycle + 2;
      scramble_fields();
    endtask

    static task scramble_fields();
      next_ctl_mode = 2'($urandom);
      next_ctl_rows = 8'($urandom);
      next_ctl_total_rows = 11'($urandom);
      next_ctl_slot = 1'($urandom);
      next_ctl_vw_sel = 1'($urandom);
      next_ctl_init = 1'($urandom);
      next_ctl_readout = 1'($urandom);
      next_ctl_shift = 5'($urandom);
      next_ctl_vr_addr = 7'($urandom);
    endtask

    // wait for every result, then for sts_busy to fall
    static task finish(longint timeout = 20000);
      longint begin_cycle = cycle;
      while (cycle <= busy_expected_from) @(tick);
      busy_expected_until = 0;
      while (expected_results.size() > 0 && cycle - begin_cycle < timeout) @(tick);
      if (expected_results.size() > 0) begin
        fail($sformatf("%0d results still expected after %0d cycles (bank beats left %0d)",
                       expected_results.size(), timeout, bank.pending_data.size()));
        expected_results.delete();
        expected_user.delete();
      end
      while (sampled_sts_busy === 1'b1 && cycle - begin_cycle < timeout + 400) @(tick);
      if (sampled_sts_busy !== 1'b0) fail("sts_busy did not fall after the operation");
      cycles(2);
      idle_from = cycle;
      score_flow = 0;
      if (bank.unexpected_credits > 0) fail($sformatf("%0d credits beyond 64 * OP_ROWS", bank.unexpected_credits));
      if (bank.credits_while_closed > 0)
        fail($sformatf("%0d credits while row_open was low", bank.credits_while_closed));
      if (bank.pending_data.size() > 0)
        fail($sformatf("%0d beats of the rows were never requested", bank.pending_data.size()));
      bank.unexpected_credits = 0;
      bank.credits_while_closed = 0;
      if (ring_check && ring_consumed != ring_expected.size())
        fail($sformatf("the slice consumed %0d ring chunks of %0d", ring_consumed, ring_expected.size()));
      if (ring_check)
        note($sformatf("%0d of %0d score beats checked for transfer at edge t + %0d", score_latency_checked,
                       score_transfer_at.size(), SCORE_LATENCY));
      if (dut_injects && dut_injected != 32 * ring_rows)
        fail($sformatf("the slice injected %0d chunks of %0d", dut_injected, 32 * ring_rows));
      ring_check = 0;
      dut_injects = 0;
      if (row_errors_seen != row_errors_expected)
        fail($sformatf("%0d sts_row_error pulses, expected %0d", row_errors_seen, row_errors_expected));
    endtask

    static task run(operation_t op, longint timeout = 20000);
      prepare(op);
      start(op);
      finish(timeout);
    endtask

    // dot products a cycle per engine between two results
    static function real result_rate(int first, int last);
      if (last >= result_times.size() || result_times[last] <= result_times[first]) return 0.0;
      return 32.0 * real'(last - first) / real'(result_times[last] - result_times[first]);
    endfunction

    // Tests

    // The engines read a row for 64 cycles and the bank delivers a row in
    // 64 cycles, so the steady state gives one dot product a cycle.
    static task test_projection();
      operation_t op;
      real rate;
      load_tokens();
      for (int i = 0; i < 2; i++) begin
        int latency = i == 0 ? LONGEST_CREDIT_DELAY : 1;
        note($sformatf("projection of %0d rows at credit-to-beat delay %0d", 16 - i, latency));
        op = make_operation(MODE_PROJECTION, 16 - i);
        op.latency_low = latency;
        op.latency_high = latency;
        result_times.delete();
        run(op);
        rate = result_rate(4, 2 * op.rows - 5);
        note($sformatf("dot products a cycle per engine in the steady state: %0.4f", rate));
        if (rate < 0.98)
          fail($sformatf("engines retire %0.4f dot products a cycle at delay %0d, expected 1", rate, latency));
      end
      note("projection of 1 row from new tokens");
      load_tokens(4);
      op = make_operation(MODE_PROJECTION, 1);
      run(op);
    endtask

    static task test_stall();
      operation_t op;
      load_tokens();
      note("projection of 12 rows with a 400-cycle res_ready stall");
      op = make_operation(MODE_PROJECTION, 12);
      prepare(op);
      start(op);
      cycles(300);
      stall_left = 400;
      cycles(400);
      if (bank.credits > 64 * 6) note($sformatf("%0d credits before the stall ended", bank.credits));
      finish();
      note("projection with random res_ready stalls");
      stall_percent = 8;
      stall_longest = 50;
      op = make_operation(MODE_PROJECTION, 7);
      run(op);
      stall_percent = 0;

      note("value projection into word 21 with INIT, read out");
      load_random(3'd2, 0, 64);
      wait_loads();
      op = make_operation(MODE_VALUE_PROJECTION, 0);
      op.init = 1;
      op.readout = 1;
      op.vr_address = 21;
      run(op);

      note("value start with readout behind 16 held projection results");
      value_start_behind_results(8);
      note("value start with readout behind 14 held projection results");
      value_start_behind_results(7);

      note("value readout held by res_ready for the whole reduction");
      op = make_operation(MODE_VALUE_PROJECTION, 0);
      op.readout = 1;
      op.vr_address = 21;
      prepare(op);
      stall_left = int'(WATCHDOG_CYCLES);
      start(op);
      cycles(400);
      if (expected_results.size() != 1) fail("the readout beat left while res_ready was low");
      stall_left = 0;
      finish();

      // Each value readout above took one entry of the 16-entry result
      // FIFO and gave it back when its beat left. A projection held by
      // res_ready must still stop at 16 results; a 17th would be lost.
      note("projection of 12 rows held by res_ready after the value readouts");
      held_projection(12);
      note("value readout, then projection of 9 rows held by res_ready");
      op = make_operation(MODE_SCORE_TIMES_VALUE, 0);
      op.init = 1;
      op.readout = 1;
      op.vr_address = 90;
      load_random(3'd4, 0, 32);
      wait_loads();
      run(op);
      held_projection(9);
    endtask

    // A projection whose results wait for res_ready: the slice fills its
    // result FIFO, stops the engines and then the credits. Every result
    // must arrive intact when res_ready rises.
    static task held_projection(int rows);
      operation_t op;
      int seen_before = results_seen;
      op = make_operation(MODE_PROJECTION, rows);
      prepare(op);
      stall_left = int'(WATCHDOG_CYCLES);
      start(op);
      while (!bank.idle()) @(tick);
      cycles(150);
      if (results_seen != seen_before) fail("a res beat left while res_ready was low");
      if (sampled_sts_busy !== 1'b1) fail($sformatf("sts_busy %b with results held", sampled_sts_busy));
      stall_left = 0;
      finish();
      if (results_seen != seen_before + 2 * rows)
        fail($sformatf("%0d res beats after the held projection, expected %0d", results_seen - seen_before, 2 * rows));
    endtask

    // The projection results fill the FIFO while res_ready is low, so the
    // slice stays busy and must ignore the value start. The word is then
    // accumulated once more, which shows whether the ignored start wrote it.
    static task value_start_behind_results(int rows);
      operation_t op;
      int seen_before = results_seen;
      op = make_operation(MODE_PROJECTION, rows);
      prepare(op);
      stall_left = int'(WATCHDOG_CYCLES);
      start(op);
      while (!bank.idle()) @(tick);
      cycles(60);
      if (results_seen != seen_before) fail("a res beat left while res_ready was low");
      if (sampled_sts_busy !== 1'b1) fail($sformatf("sts_busy %b with %0d results held", sampled_sts_busy, 2 * rows));

      // pulse a value start with readout into the busy slice
      next_ctl_mode = MODE_VALUE_PROJECTION;
      next_ctl_rows = '0;
      next_ctl_slot = 1'b1;
      next_ctl_vw_sel = 1'b0;
      next_ctl_init = 1'b0;
      next_ctl_readout = 1'b1;
      next_ctl_vr_addr = 7'd21;
      next_ctl_start = 1'b1;
      cycles(1);
      next_ctl_start = 1'b0;
      scramble_fields();
      cycles(300);

      note($sformatf("res_ready rises with %0d results held", 2 * rows));
      stall_left = 0;
      finish();
      if (results_seen != seen_before + 2 * rows)
        fail($sformatf("%0d res beats after the held projection, expected %0d", results_seen - seen_before, 2 * rows));

      op = make_operation(MODE_VALUE_PROJECTION, 0);
      op.slot = 1;
      op.readout = 1;
      op.vr_address = 21;
      run(op);
    endtask

    static task test_score();
      operation_t op;
      load_tokens();
      train_gap_longest = 40;

      note($sformatf("score with slice %0d among five members, 3 rows, ring holds", slice_id));
      op = make_operation(MODE_SCORE, 3);
      op.members = 8'b1011_0011 | (8'd1 << slice_id);
      op.shift = 6;
      hold_percent = 3;
      stall_percent = 2;
      stall_longest = 30;
      run(op);

      note("score with every slice a member, 2 rows, saturating shift");
      op = make_operation(MODE_SCORE, 2);
      op.members = 8'hFF;
      op.shift = 0;
      op.slot = 1;
      op.data_kind = 1;
      run(op);

      note("score with the slice alone, 1 row, shift 31");
      op = make_operation(MODE_SCORE, 1);
      op.shift = 31;
      hold_percent = 10;
      run(op);

      note("score without the slice: it must pass the turn");
      op = make_operation(MODE_SCORE, 2);
      op.members = 8'hFF & ~(8'd1 << slice_id);
      hold_percent = 2;
      prepare(op);
      start(op);
      while (!virtual_done()) @(tick);
      cycles(20);
      if (bank.credits != 0) fail("credits in an operation of which the slice is not a member");
      finish();

      note("score with the slice and one other member, 5 rows, shift 12");
      load_tokens(4);
      op = make_operation(MODE_SCORE, 5);
      op.members = (8'd1 << slice_id) | (8'd1 << ((slice_id + 3) % 8));
      op.shift = 12;
      op.slot = 1;
      hold_percent = 4;
      stall_percent = 3;
      run(op);
      hold_percent = 0;
      stall_percent = 0;
    endtask

    static function bit virtual_done();
      for (int s = 0; s < 8; s++)
        if (ring_members[s] && train_next[s] * 2 < ring_rows) return 0;
      for (int i = 0; i < 8; i++)
        if (hop[i].valid) return 0;
      return 1;
    endfunction

    static task test_value();
      operation_t op;
      note("loading tokens, value-weight tiles and the score tile");
      load_random(3'd0, 0, 64);
      load_random(3'd2, 0, 64);
      load_random(3'd3, 0, 64);
      load_random(3'd4, 0, 32);
      wait_loads();

      note("value projection, INIT, no readout");
      op = make_operation(MODE_VALUE_PROJECTION, 0);
      op.init = 1;
      op.vr_address = 17;
      run(op);

      note("value projection from slot 1 and tile 1, accumulated, read out");
      op.slot = 1;
      op.vw_sel = 1;
      op.init = 0;
      op.readout = 1;
      stall_percent = 20;
      run(op);

      note("score times value accumulated onto the same word");
      op = make_operation(MODE_SCORE_TIMES_VALUE, 0);
      op.readout = 1;
      op.vr_address = 17;
      run(op);

      note("score times value with INIT into word 0, then accumulated twice");
      op.vw_sel = 1;
      op.init = 1;
      op.vr_address = 0;
      run(op);
      op.init = 0;
      op.readout = 0;
      run(op);
      load_random(3'd4, 35, 32, 1);
      wait_loads();
      op.readout = 1;
      run(op);

      note("value projection with extreme data into word 127");
      load_random(3'd0, 32, 32, 2);
      load_random(3'd2, 0, 64, 1);
      wait_loads();
      op = make_operation(MODE_VALUE_PROJECTION, 0);
      op.slot = 1;
      op.init = 1;
      op.readout = 1;
      op.vr_address = 127;
      run(op);
      stall_percent = 0;

      note("words 17 and 0 kept: read out by accumulating a zero tile");
      load_random(3'd3, 0, 64, 0);
      for (int a = 0; a < 64; a++) load(3'd3, a, '0);
      wait_loads();
      op = make_operation(MODE_SCORE_TIMES_VALUE, 0);
      op.vw_sel = 1;
      op.readout = 1;
      op.vr_address = 17;
      run(op);
      op.vr_address = 0;
      run(op);
    endtask

    // A load to memory that the running operation uses waits for it; a
    // load to any other memory goes ahead during the operation.
    static task test_loads();
      operation_t op;
      load_gaps = 1;
      load_tokens();
      load_random(3'd2, 0, 64);
      load_random(3'd3, 0, 64);
      load_random(3'd4, 0, 32);
      wait_loads();

      note("projection with loads to the tiles (proceed) and then the tokens (wait)");
      op = make_operation(MODE_PROJECTION, 10);
      prepare(op);
      start(op);
      cycles(5);
      load_random(3'd2, 10, 20);
      load_random(3'd4, 3, 8);
      wait_loads();
      if (expected_results.size() < 4) fail("loads to other memories waited for the projection");
      load_random(3'd0, 0, 64);
      load_random(3'd1, 30, 10);
      finish();
      wait_loads();
      op = make_operation(MODE_PROJECTION, 2);
      run(op);

      note("value projection on tile 1 with loads to every target");
      op = make_operation(MODE_VALUE_PROJECTION, 0);
      op.vw_sel = 1;
      op.slot = 1;
      op.init = 1;
      op.readout = 1;
      op.vr_address = 9;
      prepare(op);
      start(op);
      cycles(3);
      load_random(3'd3, 0, 64);
      load_random(3'd0, 40, 10);
      load_random(3'd1, 0, 8);
      load_random(3'd2, 0, 64);
      load_random(3'd4, 0, 32);
      finish();
      wait_loads();
      op.init = 0;
      run(op);

      note("score times value on tile 0 with loads to the score tile and tile 0");
      op = make_operation(MODE_SCORE_TIMES_VALUE, 0);
      op.init = 1;
      op.readout = 1;
      op.vr_address = 64;
      prepare(op);
      start(op);
      cycles(4);
      load_random(3'd4, 0, 32);
      load_random(3'd2, 0, 64);
      load_random(3'd0, 0, 4);
      finish();
      wait_loads();
      op.init = 0;
      run(op);

      note("score with loads to the tokens (wait) and the score tile (proceeds)");
      op = make_operation(MODE_SCORE, 2);
      op.members = (8'd1 << slice_id) | 8'h81;
      op.shift = 5;
      prepare(op);
      start(op);
      cycles(6);
      load_random(3'd4, 0, 32);
      load_random(3'd1, 0, 64);
      finish();
      wait_loads();
      op = make_operation(MODE_SCORE, 1);
      op.shift = 5;
      run(op);
      load_gaps = 0;
    endtask

    static task test_reset();
      operation_t op;
      result_t word;
      load_tokens();
      load_random(3'd2, 0, 64);
      load_random(3'd4, 0, 32);
      wait_loads();
      op = make_operation(MODE_VALUE_PROJECTION, 0);
      op.init = 1;
      op.readout = 1;
      op.vr_address = 33;
      run(op);

      note("reset of 4 cycles in mid-row of a projection at delay 10, loads and results pending");
      op = make_operation(MODE_PROJECTION, 6);
      op.latency_low = LONGEST_CREDIT_DELAY;
      op.latency_high = LONGEST_CREDIT_DELAY;
      prepare(op);
      start(op);
      while (bank.beats_sent < 64 + 20) @(tick);
      stall_left = 1000;
      cycles(40);
      res_ready_in_reset(4);
      cycles(ROW_OPEN_QUIET + 10);
      check_after_reset();

      note("full projection on the kept tokens");
      op = make_operation(MODE_PROJECTION, 4);
      run(op);

      note("reset of 20 cycles in a score operation with ring holds");
      op = make_operation(MODE_SCORE, 4);
      op.members = 8'hFF;
      op.shift = 4;
      hold_percent = 3;
      prepare(op);
      start(op);
      cycles(700);
      res_ready_in_reset(20);
      hold_percent = 0;
      cycles(ROW_OPEN_QUIET + 10);
      check_after_reset();

      note("score and value operations on the kept memories");
      op = make_operation(MODE_SCORE, 2);
      op.members = 8'h24 | (8'd1 << slice_id);
      op.shift = 3;
      run(op);
      op = make_operation(MODE_VALUE_PROJECTION, 0);
      op.readout = 1;
      op.vr_address = 33;
      run(op);
    endtask

    // hold res_ready high and a load valid through the reset
    static task res_ready_in_reset(int length);
      load(3'd1, 7, stimulus::random_chunk(0));
      stall_left = 0;
      next_core_rst_n = 1'b0;
      cycles(1);
      expected_results.delete();
      expected_user.delete();
      cycles(length - 1);
      next_core_rst_n = 1'b1;
      idle_from = cycle + 2;
      busy_expected_until = 0;
      ring_check = 0;
      dut_injects = 0;
      score_flow = 0;
      ring_members = '0;
    endtask

    static task check_after_reset();
      wait_loads();
      if (!bank.idle()) fail("bank beats still in flight long after the reset");
      if (row_errors_seen != row_errors_expected)
        fail($sformatf("%0d sts_row_error pulses around the reset, expected %0d", row_errors_seen,
                       row_errors_expected));
      if (bank.unexpected_credits > 0 || bank.credits_while_closed > 0)
        fail("credits beyond the rows or while row_open was low around the reset");
      bank.unexpected_credits = 0;
      bank.credits_while_closed = 0;
    endtask

    static task test_errors();
      operation_t op;
      load_tokens();

      note("early row_last and missing row_last");
      op = make_operation(MODE_PROJECTION, 4);
      prepare(op);
      bank.set_last(64 + 5, 1'b1);
      bank.set_last(64 + 63, 1'b0);
      bank.set_last(3 * 64 + 63, 1'b0);
      row_errors_expected += 3;
      start(op);
      finish();

      note("beat with no credit at the idle slice");
      bank.stray_data = '1;
      bank.stray_request = 1;
      row_errors_expected++;
      cycles(10);
      op = make_operation(MODE_PROJECTION, 2);
      run(op);

      note("start pulses while busy are ignored");
      op = make_operation(MODE_PROJECTION, 3);
      prepare(op);
      start(op);
      cycles(50);
      next_ctl_mode = MODE_SCORE;
      next_ctl_rows = 8'd9;
      next_ctl_start = 1'b1;
      cycles(1);
      next_ctl_start = 1'b0;
      cycles(150);
      next_ctl_mode = MODE_VALUE_PROJECTION;
      next_ctl_readout = 1'b1;
      next_ctl_start = 1'b1;
      cycles(1);
      next_ctl_start = 1'b0;
      finish();

      note("value operation directly after a projection");
      op = make_operation(MODE_PROJECTION, 1);
      run(op);
      load_random(3'd2, 0, 64);
      wait_loads();
      op = make_operation(MODE_VALUE_PROJECTION, 0);
      op.init = 1;
      op.readout = 1;
      op.vr_address = 3;
      run(op);
    endtask

    // A beat that arrives without a credit is dropped, also when it is
    // sampled at the very edge that drives a credit.
    static task test_credit_edge();
      operation_t op;
      load_tokens();

      note("beat without credit sampled at the edge of the first credit, 2 rows");
      op = make_operation(MODE_PROJECTION, 2);
      op.latency_high = 1;
      uncredited_beat(op, 0, 0, 0);

      note("the same beat one edge earlier");
      uncredited_beat(op, 0, 0, 1);

      note("beat without credit at the first credit after a 1500-cycle res_ready stall, 40 rows");
      op = make_operation(MODE_PROJECTION, 40);
      op.latency_high = 1;
      uncredited_beat(op, 1500, 1, 0);
    endtask

    // credit cycle: the first of the operation, or the first after the
    // longest pause between credits
    static function longint credit_edge(bit after_pause);
      longint found = credit_times.size() > 0 ? credit_times[0] : -1;
      longint longest = 0;
      if (after_pause)
        for (int i = 1; i < credit_times.size(); i++)
          if (credit_times[i] - credit_times[i - 1] > longest) begin
            longest = credit_times[i] - credit_times[i - 1];
            found = credit_times[i];
          end
      return found;
    endfunction

    // The bench cannot see a credit before the edge that drives it, so the
    // operation runs twice. The first run finds that credit's cycle relative
    // to the start pulse. The second run sends the uncredited beat so that
    // it is sampled at the credit's driving edge, or `early` edges before
    // it. Both runs stall res_ready from the same edge.
    static task uncredited_beat(operation_t op, int stall, bit after_pause, int early);
      longint offset, stray_cycle, aimed, seen;
      chunk_t stray = stimulus::random_chunk(0);

      // find the credit
      prepare(op);
      start(op);
      stall_left = stall;
      finish();
      offset = credit_edge(after_pause) - start_edge;
      note($sformatf("credit %0d cycles after the start pulse", offset));

      // Send the beat two cycles before the credit is seen. A credit driven
      // at edge t is seen in the cycle after edge t + 1, and a beat set in a
      // cycle is sampled at the edge that ends that cycle.
      prepare(op);
      stray_cycle = cycle + offset - 2 - longint'(early);
      fork
        begin
          start(op);
          stall_left = stall;
        end
        begin
          while (cycle < stray_cycle) @(tick);
          if (cycle != stray_cycle)
            fail($sformatf("uncredited beat planned for cycle %0d, now %0d", stray_cycle, cycle));
          bank.stray_data = stray[127:0];
          bank.stray_last = 1'b1;
          bank.stray_request = 1;
        end
      join
      row_errors_expected++;
      finish();

      // check that the beat met the edge it was aimed at
      aimed = stray_cycle + 2 + longint'(early);
      seen = credit_edge(after_pause);
      if (bank.stray_request) fail("the bank never sent the uncredited beat");
      if (seen != aimed)
        fail($sformatf("credit seen at cycle %0d, the uncredited beat was aimed at the credit of cycle %0d", seen,
                       aimed));
    endtask
  endclass

  // Run

  initial begin : main
    automatic int id = 2;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slice_id=%d", id));
    void'($urandom(seed));
    slice_id = 3'(id);
    for (int i = 0; i < 8; i++) begin
      hop[i] = '{1'b0, '0, '0, '0, 1'b0};
      holds_turn[i] = 0;
      train_next[i] = 0;
      train_chunk[i] = 0;
      train_ready_at[i] = 0;
    end
    note($sformatf("seed %0d, slice %0d, core_clk period %0.4f ns", seed, slice_id, period_ns));

    flow::power_up();

    case (test_name)
      "projection": flow::test_projection();
      "stall": flow::test_stall();
      "score": flow::test_score();
      "value": flow::test_value();
      "loads": flow::test_loads();
      "reset": flow::test_reset();
      "errors": flow::test_errors();
      "credit_edge": flow::test_credit_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    flow::cycles(40);
    if (expected_results.size() > 0)
      fail($sformatf("%0d results still expected at the end", expected_results.size()));
    if (row_errors_seen != row_errors_expected)
      fail($sformatf("%0d sts_row_error pulses, expected %0d", row_errors_seen, row_errors_expected));
    note($sformatf("%0d cycles", cycle));
    end_run(errors == 0 ? "" : $sformatf("%0d errors", errors));
  end

endmodule
