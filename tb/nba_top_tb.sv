// Salak-NBA top testbench

`timescale 1ns/1ps

module nba_top_tb;
  import nba_model_pkg::*;

  localparam longint WATCHDOG_CYCLES = 60000;
  localparam real DOT_RATE_TARGET = 0.95;

  // Ports

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic cfg_phase;

  logic [7:0] row_valid = '0;
  logic [7:0] row_last = '0;
  logic [1023:0] row_data = '0;
  logic [7:0] row_credit;
  logic [7:0] row_open;

  logic ingress_valid = 1'b0;
  logic ingress_ready;
  logic [255:0] ingress_data = '0;
  logic ingress_user = 1'b0;

  logic egress_valid;
  logic egress_ready = 1'b0;
  logic [255:0] egress_data;
  logic [3:0] egress_user;

  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_irq;

  nba_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_phase(cfg_phase),
    .row_valid(row_valid),
    .row_last(row_last),
    .row_data(row_data),
    .row_credit(row_credit),
    .row_open(row_open),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_user(ingress_user),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_user(egress_user),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_irq(axil_irq)
  );

  // Clock

  real period_ns = 0.6896;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Data for packets and rows; class methods keep one copy of their code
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

    static function chunk_t header(logic [7:0] mask, logic [2:0] target, int first, int count);
      chunk_t data = random_chunk(0);
      data[7:0] = mask;
      data[10:8] = target;
      data[21:16] = 6'(first);
      data[29:24] = 6'(count - 1);
      return data;
    endfunction

    static function void random_beats(int count, int kind, ref chunk_t beats[$]);
      beats.delete();
      for (int i = 0; i < count; i++) beats.push_back(random_chunk(kind));
    endfunction

    static function string describe_group(chunk_t expected, chunk_t seen);
      for (int i = 0; i < 16; i++)
        if (expected[16*i +: 16] !== seen[16*i +: 16])
          return $sformatf("first difference in bits [%0d:%0d]: expected %h, seen %h (expected group %h, seen %h)",
                           16*i + 15, 16*i, expected[16*i +: 16], seen[16*i +: 16], expected, seen);
      return "no difference";
    endfunction
  endclass

  // Bench state

  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  int errors = 0;

  slice_model slices[8];
  register_model registers = new();
  ingress_model ingress = new();
  bank_model banks[8];

  // outputs sampled mid-cycle, valid for the next rising edge
  logic sampled_cfg_phase = 1'b0;
  logic [7:0] sampled_row_credit = '0;
  logic [7:0] sampled_row_open = '0;
  logic sampled_ingress_ready = 1'b0;
  logic sampled_egress_valid = 1'b0;
  logic [255:0] sampled_egress_data = '0;
  logic [3:0] sampled_egress_user = '0;
  logic sampled_axil_awready = 1'b0;
  logic sampled_axil_wready = 1'b0;
  logic sampled_axil_bvalid = 1'b0;
  logic [1:0] sampled_axil_bresp = '0;
  logic sampled_axil_arready = 1'b0;
  logic sampled_axil_rvalid = 1'b0;
  logic [31:0] sampled_axil_rdata = '0;
  logic [1:0] sampled_axil_rresp = '0;
  logic sampled_axil_irq = 1'b0;

  // Test threads set these and drive_inputs copies them to the ports. The
  // classes never write a port, because Verilator does not re-evaluate the
  // logic behind a port that a class method writes.
  logic next_core_rst_n = 1'b0;
  logic next_cfg_rst_n = 1'b0;
  logic next_axil_awvalid = 1'b0;
  logic [11:0] next_axil_awaddr = '0;
  logic next_axil_wvalid = 1'b0;
  logic [31:0] next_axil_wdata = '0;
  logic [3:0] next_axil_wstrb = '0;
  logic next_axil_bready = 1'b0;
  logic next_axil_arvalid = 1'b0;
  logic [11:0] next_axil_araddr = '0;
  logic next_axil_rready = 1'b0;

  // bench copy of the reset synchronizers; bits 2 and 3 add the stage below
  // each slice and the slice's own reset register
  logic [3:0] core_sync = '1;
  logic [1:0] cfg_sync = '1;
  bit core_in_reset = 0;
  bit slice_in_reset = 0;
  bit cfg_in_reset = 0;
  bit cfg_sampled_reset = 0;
  bit core_was_in_reset = 0;
  bit cfg_was_in_reset = 0;
  bit core_leaving_reset = 0;
  bit cfg_leaving_reset = 0;
  bit cfg_edge = 0;
  int cfg_reset_count = 0;
  longint slice_reset_last = 0;
  bit slice_reset_seen = 0;
  bit cfg_reset_seen = 0;
  longint both_reset_last = 0;
  bit armed = 0;
  bit cfg_phase_previous = 1'b0;

  event tick;

  // ingress host queue
  chunk_t ingress_queue_data[$];
  bit ingress_queue_user[$];
  bit ingress_gaps = 0;
  bit ingress_flush = 0;

  // egress expectations
  chunk_t expected_groups[8][$];
  bit expected_last[8][$];
  int groups_seen[8];
  int egress_stall_percent = 0;
  int egress_stall_left = 0;
  int egress_stall_longest = 40;
  bit egress_valid_previous = 0;
  bit egress_ready_previous = 0;
  logic [255:0] egress_data_previous = '0;
  logic [3:0] egress_user_previous = '0;
  longint egress_times[$];
  bit record_egress = 0;

  // operation tracking
  logic [7:0] credit_window = '0;
  longint first_credit[8];
  longint credit_times[8][$];
  bit op_active = 0;
  bit op_aborted = 0;
  int cfg_cycles_busy = 0;
  logic [31:0] busy_cycles_before = '0;
  int cfg_cycles_since_start = 0;

  // AXI4-Lite master
  bit axi_write_waiting = 0;
  bit axi_read_waiting = 0;
  bit axi_skew = 0;
  bit axi_slow_response = 0;
  longint axi_write_edge = -1;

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

  // Central cycle: check the rising edge that just passed, let the test
  // threads act, drive inputs for the next edge and sample the outputs
  // mid-cycle, far from any edge, so that no simulator race can occur.
  always @(negedge core_clk) begin : bench_cycle
    cycle++;

    core_in_reset = !core_sync[1];
    slice_in_reset = !core_sync[3];
    cfg_edge = sampled_cfg_phase === 1'b1;

    // The register block sees cfg_rst_n only at cfg_clk edges, so it stays
    // in reset for the whole cfg_clk cycle after an edge that sampled it low.
    cfg_in_reset = cfg_sampled_reset;
    cfg_leaving_reset = 0;
    if (cfg_edge) begin
      cfg_leaving_reset = cfg_sampled_reset && cfg_sync[1];
      cfg_sampled_reset = !cfg_sync[1];
    end

    if (core_in_reset && !core_was_in_reset) on_core_reset_entry();
    if (slice_in_reset) credit_window = '0;
    if (cfg_in_reset && !cfg_was_in_reset) on_cfg_reset_entry();
    core_was_in_reset = core_in_reset;
    cfg_was_in_reset = cfg_in_reset;

    check_edge();

    if (core_rst_n !== core_sync[0] && armed)
      note($sformatf("core_rst_n %s before edge %0d", core_rst_n ? "rose" : "fell", cycle));
    if (cfg_rst_n !== cfg_sync[0] && armed)
      note($sformatf("cfg_rst_n %s before edge %0d", cfg_rst_n ? "rose" : "fell", cycle));
    core_leaving_reset = !core_sync[1] && core_sync[0];
    core_sync = {core_sync[2:0], core_rst_n};
    cfg_sync = {cfg_sync[0], cfg_rst_n};

    -> tick;
    #0.001;
    drive_inputs();
    #0.009;
    sample_outputs();
  end

  // Edge checks and bookkeeping

  task automatic on_core_reset_entry();
    for (int s = 0; s < 8; s++) begin
      expected_groups[s].delete();
      expected_last[s].delete();
    end
    ingress.reset();
    if (op_active) begin
      op_active = 0;
      op_aborted = 1;
      registers.error_event(ERROR_ABORT);
    end
  endtask

  task automatic on_cfg_reset_entry();
    cfg_reset_count++;
    registers.reset();
    cfg_cycles_since_start = 0;
    cfg_cycles_busy = 0;
  endtask

  task automatic check_edge();
    logic [7:0] mask;
    logic [2:0] target;
    logic [5:0] address;
    bit header_error;

    if (core_in_reset && !cfg_sync[1]) both_reset_last = cycle;
    if (slice_in_reset) begin
      slice_reset_last = cycle;
      slice_reset_seen = 1;
    end
    if (cfg_in_reset) cfg_reset_seen = 1;

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      end_run("watchdog");
    end

    // ports of the core domain in reset
    if (core_in_reset) begin
      if (sampled_ingress_ready !== 1'b0)
        fail($sformatf("ingress_ready %b while the core domain is in reset", sampled_ingress_ready));
      if (sampled_egress_valid !== 1'b0)
        fail($sformatf("egress_valid %b while the core domain is in reset", sampled_egress_valid));
    end
    if (slice_in_reset) begin
      if (sampled_row_credit !== '0)
        fail($sformatf("row_credit %b while the slices are in reset", sampled_row_credit));
      if (sampled_row_open !== '0) fail($sformatf("row_open %b while the slices are in reset", sampled_row_open));
    end else if (slice_reset_seen && cycle <= slice_reset_last + longint'(ROW_OPEN_QUIET)) begin
      if (sampled_row_open !== '0)
        fail($sformatf("row_open %b only %0d cycles after the reset, expected 0", sampled_row_open,
                       cycle - slice_reset_last));
    end else if (slice_reset_seen) begin
      if (sampled_row_open !== 8'hFF)
        fail($sformatf("row_open %b %0d cycles after the reset, expected FF", sampled_row_open,
                       cycle - slice_reset_last));
    end
    if (!slice_in_reset && armed)
      for (int s = 0; s < 8; s++)
        if (sampled_row_credit[s] === 1'b1 && !credit_window[s])
          fail($sformatf("row_credit from slice %0d outside a projection or score operation with it", s));

    // register block in reset
    // The response registers power up at random, so the handshakes are judged
    // only after a cfg reset has reached the block.
    if (cfg_in_reset) begin
      if ({sampled_axil_awready, sampled_axil_wready, sampled_axil_arready, sampled_axil_bvalid, sampled_axil_rvalid,
           sampled_axil_irq} !== '0)
        fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b axil_irq %b in a cfg reset",
                       sampled_axil_awready, sampled_axil_wready, sampled_axil_arready, sampled_axil_bvalid,
                       sampled_axil_rvalid, sampled_axil_irq));
    end else if (cfg_edge && cfg_reset_seen) begin
      if (sampled_axil_bvalid === 1'b1 && !axi_write_waiting) fail("axil_bvalid without a write that took place");
      if (sampled_axil_rvalid === 1'b1 && !axi_read_waiting) fail("axil_rvalid without a read that took place");
    end

    // cfg_clk keeps its phase outside the power-on reset
    if (armed && cycle > both_reset_last + 3) begin
      if (sampled_cfg_phase === cfg_phase_previous || $isunknown(sampled_cfg_phase))
        fail($sformatf("cfg_phase %b did not alternate", sampled_cfg_phase));
    end
    cfg_phase_previous = sampled_cfg_phase;

    if (!armed) return;

    if (cfg_edge && !cfg_sampled_reset) begin
      cfg_cycles_since_start++;
      if (op_active) cfg_cycles_busy++;
    end

    // egress
    if (!core_in_reset && egress_valid_previous && !egress_ready_previous) begin
      if (sampled_egress_valid !== 1'b1) fail("egress_valid fell before the beat transferred");
      else if (sampled_egress_data !== egress_data_previous || sampled_egress_user !== egress_user_previous)
        fail("egress beat changed while waiting for egress_ready");
    end
    if (sampled_egress_valid === 1'b1 && egress_ready && !core_in_reset) check_egress_beat();
    egress_valid_previous = (sampled_egress_valid === 1'b1) && !core_in_reset;
    egress_ready_previous = egress_ready;
    egress_data_previous = sampled_egress_data;
    egress_user_previous = sampled_egress_user;

    // ingress
    if (ingress_valid && sampled_ingress_ready === 1'b1 && !core_in_reset) begin
      chunk_t data = ingress_queue_data.pop_front();
      bit user = ingress_queue_user.pop_front();
      if (ingress.transfer(user, data, header_error, mask, target, address))
        for (int s = 0; s < 8; s++)
          if (mask[s]) slices[s].load(target, address, data);
      if (header_error) registers.error_event(ERROR_INGRESS_HEADER);
      ingress_valid = 1'b0;
    end

    // bank credits
    for (int s = 0; s < 8; s++)
      if (sampled_row_credit[s] === 1'b1) begin
        if (first_credit[s] < 0) first_credit[s] = cycle;
        credit_times[s].push_back(cycle);
      end
  endtask

  task automatic check_egress_beat();
    int s = int'(sampled_egress_user[2:0]);
    if ($isunknown(sampled_egress_user) || $isunknown(sampled_egress_data)) begin
      fail($sformatf("egress beat with unknown bits, user %b", sampled_egress_user));
      return;
    end
    if (record_egress) egress_times.push_back(cycle);
    if (expected_groups[s].size() == 0) begin
      fail($sformatf("egress beat from slice %0d that was not expected (user %h, data %h)", s, sampled_egress_user,
                     sampled_egress_data));
      return;
    end
    begin
      chunk_t expected = expected_groups[s].pop_front();
      bit last = expected_last[s].pop_front();
      if (sampled_egress_data !== expected)
        fail($sformatf("slice %0d group %0d: %s", s, groups_seen[s],
                       stimulus::describe_group(expected, sampled_egress_data)));
      if (sampled_egress_user[3] !== last)
        fail($sformatf("slice %0d group %0d: egress_user[3] %b, expected %b", s, groups_seen[s],
                       sampled_egress_user[3], last));
    end
    groups_seen[s]++;
  endtask

  // Inputs for the next edge

  task automatic drive_inputs();
    bit valid, last;
    beat_t data;

    core_rst_n = next_core_rst_n;
    cfg_rst_n = next_cfg_rst_n;
    axil_awvalid = next_axil_awvalid;
    axil_awaddr = next_axil_awaddr;
    axil_wvalid = next_axil_wvalid;
    axil_wdata = next_axil_wdata;
    axil_wstrb = next_axil_wstrb;
    axil_bready = next_axil_bready;
    axil_arvalid = next_axil_arvalid;
    axil_araddr = next_axil_araddr;
    axil_rready = next_axil_rready;

    if (ingress_flush) begin
      ingress_queue_data.delete();
      ingress_queue_user.delete();
      ingress_valid = 1'b0;
      ingress_flush = 0;
    end
    if (!ingress_valid && ingress_queue_data.size() > 0 && !(ingress_gaps && $urandom_range(99) < 20)) begin
      ingress_valid = 1'b1;
      ingress_data = ingress_queue_data[0];
      ingress_user = ingress_queue_user[0];
    end

    // Scan inputs carry random values in every functional run while every
    // output is still checked against the model. This shows that scan_in has
    // no effect with test_mode and scan_en low, which is why the scan ports are
    // left out of functional-mode timing.
    if (!test_mode && !scan_en) scan_in = 8'($urandom);

    if (egress_stall_left > 0) begin
      egress_stall_left--;
      egress_ready = 1'b0;
    end else if (egress_stall_percent > 0 && $urandom_range(99) < egress_stall_percent) begin
      egress_stall_left = $urandom_range(egress_stall_longest - 1);
      egress_ready = 1'b0;
    end else
      egress_ready = 1'b1;

    if (armed)
      for (int s = 0; s < 8; s++) begin
        banks[s].step(cycle, sampled_row_credit[s] === 1'b1, sampled_row_open[s] === 1'b1, valid, last, data);
        row_valid[s] = valid;
        row_last[s] = last;
        row_data[128*s +: 128] = data;
      end
  endtask

  task automatic sample_outputs();
    sampled_cfg_phase = cfg_phase;
    sampled_row_credit = row_credit;
    sampled_row_open = row_open;
    sampled_ingress_ready = ingress_ready;
    sampled_egress_valid = egress_valid;
    sampled_egress_data = egress_data;
    sampled_egress_user = egress_user;
    sampled_axil_awready = axil_awready;
    sampled_axil_wready = axil_wready;
    sampled_axil_bvalid = axil_bvalid;
    sampled_axil_bresp = axil_bresp;
    sampled_axil_arready = axil_arready;
    sampled_axil_rvalid = axil_rvalid;
    sampled_axil_rdata = axil_rdata;
    sampled_axil_rresp = axil_rresp;
    sampled_axil_irq = axil_irq;
  endtask

  typedef struct {
    logic [1:0] mode;
    bit slot;
    bit vw_sel;
    bit init;
    bit readout;
    logic [7:0] members;
    int rows;
    int shift;
    int vr_address;
    int latency_low;
    int latency_high;
    int data_kind;
  } operation_t;

  // One thread owns the master; the test threads queue their transfers, so
  // that each transfer's code exists once.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit aligned;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_result_data = '0;
  logic [1:0] axi_result_response = '0;
  bit axi_result_lost = 0;
  event axi_queued;
  event axi_answered;

  // Test sequences; class methods keep one copy of their code
  class flow;

    // Cycle helpers

    static task cycles(int count);
      repeat (count) @(tick);
    endtask

    static task wait_cfg_edge();
      do @(tick); while (!cfg_edge);
    endtask

    // Resets

    static task power_up(int order);
      next_core_rst_n = 1'b0;
      next_cfg_rst_n = 1'b0;
      cycles(12);
      case (order)
        1: begin
          next_core_rst_n = 1'b1;
          cycles(7);
          next_cfg_rst_n = 1'b1;
        end
        2: begin
          next_cfg_rst_n = 1'b1;
          cycles(5);
          next_core_rst_n = 1'b1;
        end
        default: begin
          next_core_rst_n = 1'b1;
          next_cfg_rst_n = 1'b1;
        end
      endcase
      cycles(ROW_OPEN_QUIET + 8);
      armed = 1;
    endtask

    static task core_reset_pulse(int length);
      next_core_rst_n = 1'b0;
      cycles(length);
      next_core_rst_n = 1'b1;
    endtask

    static task cfg_reset_pulse(int length);
      next_cfg_rst_n = 1'b0;
      cycles(length);
      next_cfg_rst_n = 1'b1;
    endtask

    static task wait_core_out_of_reset();
      while (!(core_sync[1] && !core_in_reset)) @(tick);
    endtask

    // AXI4-Lite master, clocked at the cfg_clk edges

    static task serve_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [1:0] response, output bit lost, input bit aligned);
      int resets = cfg_reset_count;
      bit address_done = 0;
      bit data_done = 0;
      int address_delay = axi_skew ? $urandom_range(2) : 0;
      int data_delay = axi_skew ? $urandom_range(2) : 0;
      int guard = 0;
      lost = 0;
      response = 'x;
      if (aligned) wait_cfg_edge();
      forever begin
        if (!address_done && address_delay == 0) begin
          next_axil_awvalid = 1'b1;
          next_axil_awaddr = address;
        end
        if (!data_done && data_delay == 0) begin
          next_axil_wvalid = 1'b1;
          next_axil_wdata = data;
          next_axil_wstrb = strobe;
        end
        wait_cfg_edge();
        if (cfg_reset_count != resets || cfg_in_reset) begin
          axi_drop();
          lost = 1;
          return;
        end
        if (sampled_axil_bvalid === 1'b1) fail("axil_bvalid before the write took place");
        if (next_axil_awvalid && sampled_axil_awready === 1'b1) begin
          address_done = 1;
          next_axil_awvalid = 1'b0;
        end
        if (next_axil_wvalid && sampled_axil_wready === 1'b1) begin
          data_done = 1;
          next_axil_wvalid = 1'b0;
        end
        if (address_delay > 0) address_delay--;
        if (data_delay > 0) data_delay--;
        if (address_done && data_done) begin
          axi_write_edge = cycle;
          break;
        end
        if (++guard > 200) begin
          fail($sformatf("AXI4-Lite write to %h not accepted", address));
          axi_drop();
          lost = 1;
          return;
        end
      end
      axi_write_waiting = 1;
      next_axil_bready = axi_slow_response ? 1'b0 : 1'b1;
      guard = 0;
      forever begin
        wait_cfg_edge();
        if (cfg_reset_count != resets || cfg_in_reset) begin
          axi_drop();
          lost = 1;
          return;
        end
        if (next_axil_bready && sampled_axil_bvalid === 1'b1) begin
          response = sampled_axil_bresp;
          break;
        end
        next_axil_bready = 1'b1;
        if (++guard > 200) begin
          fail($sformatf("no write response for %h", address));
          axi_drop();
          lost = 1;
          return;
        end
      end
      next_axil_bready = 1'b0;
      axi_write_waiting = 0;
    endtask

    static task serve_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit lost, input bit aligned);
      int resets = cfg_reset_count;
      int guard = 0;
      lost = 0;
      data = 'x;
      response = 'x;
      if (aligned) wait_cfg_edge();
      next_axil_arvalid = 1'b1;
      next_axil_araddr = address;
      forever begin
        wait_cfg_edge();
        if (cfg_reset_count != resets || cfg_in_reset) begin
          axi_drop();
          lost = 1;
          return;
        end
        if (sampled_axil_rvalid === 1'b1) fail("axil_rvalid before the read was accepted");
        if (sampled_axil_arready === 1'b1) break;
        if (++guard > 200) begin
          fail($sformatf("AXI4-Lite read of %h not accepted", address));
          axi_drop();
          lost = 1;
          return;
        end
      end
      next_axil_arvalid = 1'b0;
      axi_read_waiting = 1;
      next_axil_rready = axi_slow_response ? 1'b0 : 1'b1;
      guard = 0;
      forever begin
        wait_cfg_edge();
        if (cfg_reset_count != resets || cfg_in_reset) begin
          axi_drop();
          lost = 1;
          return;
        end
        if (next_axil_rready && sampled_axil_rvalid === 1'b1) begin
          data = sampled_axil_rdata;
          response = sampled_axil_rresp;
          break;
        end
        next_axil_rready = 1'b1;
        if (++guard > 200) begin
          fail($sformatf("no read data for %h", address));
          axi_drop();
          lost = 1;
          return;
        end
      end
      next_axil_rready = 1'b0;
      axi_read_waiting = 0;
    endtask

    static task axi_drop();
      next_axil_awvalid = 1'b0;
      next_axil_wvalid = 1'b0;
      next_axil_arvalid = 1'b0;
      next_axil_bready = 1'b0;
      next_axil_rready = 1'b0;
      axi_write_waiting = 0;
      axi_read_waiting = 0;
    endtask

    static task axi_transfer(axi_request_t request, output logic [31:0] data, output logic [1:0] response,
                             output bit lost);
      int ticket = ++axi_issued;
      axi_requests.push_back(request);
      -> axi_queued;
      while (axi_completed < ticket) @(axi_answered);
      data = axi_result_data;
      response = axi_result_response;
      lost = axi_result_lost;
    endtask

    static task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                          output logic [1:0] response, output bit lost, input bit aligned = 1);
      logic [31:0] unused;
      axi_transfer('{1'b1, address, data, strobe, aligned}, unused, response, lost);
    endtask

    static task axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                         output bit lost, input bit aligned = 1);
      axi_transfer('{1'b0, address, 32'h0, 4'h0, aligned}, data, response, lost);
    endtask

    // register accesses that repeat a transfer lost to a cfg reset
    static task reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      bit lost;
      do axi_write(address, data, strobe, response, lost); while (lost);
      if (response !== RESP_OKAY)
        fail($sformatf("write of %h to %h answered %b, expected OKAY", data, address, response));
      registers.write(address, data, strobe);
    endtask

    static task reg_read(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit lost;
      do axi_read(address, data, response, lost); while (lost);
      if (response !== RESP_OKAY) fail($sformatf("read of %h answered %b, expected OKAY", address, response));
    endtask

    static task reg_check(logic [11:0] address);
      logic [31:0] data, expected;
      bit known;
      reg_read(address, data);
      expected = registers.read(address, known);
      if (known && data !== expected)
        fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    endtask

    static task check_registers();
      reg_check(REG_ID);
      reg_check(REG_ERROR);
      reg_check(REG_OP_MODE);
      reg_check(REG_OP_SLICES);
      reg_check(REG_OP_ROWS);
      reg_check(REG_OP_SHIFT);
      reg_check(REG_OP_VR_ADDR);
      reg_check(REG_IRQ_ENABLE);
      reg_check(REG_IRQ_STATUS);
      reg_check(REG_OP_COUNT);
      check_irq();
    endtask

    static task check_irq();
      cycles(4);
      if (sampled_axil_irq !== registers.irq())
        fail($sformatf("axil_irq %b, expected %b (IRQ_STATUS %h, IRQ_ENABLE %h)", sampled_axil_irq, registers.irq(),
                       registers.irq_status, registers.irq_enable));
    endtask

    static task check_status(bit busy, logic [7:0] slice_busy);
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      if (data[0] !== busy || data[1] !== 1'b0 || data[15:8] !== slice_busy)
        fail($sformatf("STATUS %h, expected BUSY %b, CORE_RESET 0, SLICE_BUSY %b", data, busy, slice_busy));
    endtask

    // START, answered as the acceptance rules of the model say; an accepted
    // START that begins an operation marks it active before the write
    static task start(bit begins_operation = 0, bit aligned = 1);
      logic [1:0] response;
      bit lost;
      bit expect_accept = registers.start_accepted(op_active, core_in_reset, cfg_cycles_since_start);
      if (begins_operation) begin
        if (!expect_accept) fail("bench error: START would be refused where an operation begins");
        op_active = 1;
        op_aborted = 0;
        cfg_cycles_busy = 0;
      end
      do axi_write(REG_CONTROL, 32'h1, 4'hF, response, lost, aligned); while (lost);
      if (expect_accept) begin
        if (response !== RESP_OKAY) fail($sformatf("START answered %b, expected OKAY", response));
        cfg_cycles_since_start = 0;
      end else begin
        if (response !== RESP_SLVERR) fail($sformatf("START answered %b, expected SLVERR", response));
        registers.error_event(ERROR_START_REFUSED);
      end
    endtask

    // Ingress

    static task send_packet(logic [7:0] mask, logic [2:0] target, int first, ref chunk_t beats[$]);
      ingress_queue_data.push_back(stimulus::header(mask, target, first, beats.size()));
      ingress_queue_user.push_back(1'b1);
      foreach (beats[i]) begin
        ingress_queue_data.push_back(beats[i]);
        ingress_queue_user.push_back(1'b0);
      end
    endtask

    static task send_random(logic [7:0] mask, logic [2:0] target, int first, int count, int kind = 0);
      chunk_t beats[$];
      stimulus::random_beats(count, kind, beats);
      send_packet(mask, target, first, beats);
    endtask

    static task wait_ingress_idle();
      int guard = 0;
      while (ingress_queue_data.size() > 0 || ingress_valid) begin
        @(tick);
        if (++guard > 20000) begin
          fail("ingress did not take the queued packets");
          return;
        end
      end
      cycles(32);
    endtask

    // every slice gets its own tokens in both engines, both slots
    static task load_tokens(logic [7:0] mask, int kind = 0);
      for (int s = 0; s < 8; s++)
        if (mask[s]) begin
          send_random(8'(1 << s), 3'd0, 0, 64, kind);
          send_random(8'(1 << s), 3'd1, 0, 64, kind);
        end
      wait_ingress_idle();
    endtask

    // Operations

    static function operation_t make_operation(logic [1:0] mode, logic [7:0] members, int rows);
      operation_t op;
      op.mode = mode;
      op.slot = 0;
      op.vw_sel = 0;
      op.init = 0;
      op.readout = 0;
      op.members = members;
      op.rows = rows;
      op.shift = 0;
      op.vr_address = 0;
      op.latency_low = 1;
      op.latency_high = LONGEST_CREDIT_DELAY;
      op.data_kind = 0;
      return op;
    endfunction

    // expected egress groups and bank rows for one operation
    static task prepare(operation_t op);
      beat_t rows[8][$];
      result_t results[$];
      chunk_t groups[$];
      chunk_t chunks[$];
      row_ref_t order[$];

      for (int s = 0; s < 8; s++) begin
        banks[s].latency_low = op.latency_low;
        banks[s].latency_high = op.latency_high;
        first_credit[s] = -1;
        credit_times[s].delete();
        if (!op.members[s]) continue;
        if (op.mode == MODE_PROJECTION || op.mode == MODE_SCORE) begin
          for (int b = 0; b < 64 * op.rows; b++) begin
            chunk_t random = stimulus::random_chunk(op.data_kind);
            rows[s].push_back(random[127:0]);
          end
          banks[s].add_rows(rows[s]);
        end
      end

      if (op.mode == MODE_SCORE) begin
        ring_sequence(op.members, op.rows, order);
        foreach (order[i])
          for (int c = 0; c < 32; c++) chunks.push_back(row_chunk(rows[order[i].slice], int'(order[i].row), c));
      end

      for (int s = 0; s < 8; s++) begin
        if (!op.members[s]) continue;
        results.delete();
        case (op.mode)
          MODE_PROJECTION: slices[s].projection(rows[s], results);
          MODE_SCORE: slices[s].score(chunks, op.slot, op.shift, results);
          default: begin
            result_t word;
            if (!slices[s].value_operation(op.mode == MODE_SCORE_TIMES_VALUE, op.slot, op.vw_sel, op.init,
                                           7'(op.vr_address), word))
              fail($sformatf("bench error: value-result word %0d of slice %0d used before it was set", op.vr_address,
                             s));
            if (op.readout) results.push_back(word);
          end
        endcase
        pack_groups(results, op.mode == MODE_SCORE, groups);
        foreach (groups[g]) begin
          expected_groups[s].push_back(groups[g]);
          expected_last[s].push_back(g == groups.size() - 1);
        end
      end
      credit_window = (op.mode == MODE_PROJECTION || op.mode == MODE_SCORE) ? op.members : '0;
    endtask

    static task program_registers(operation_t op);
      reg_write(REG_OP_MODE, {24'h0, op.readout, op.init, op.vw_sel, op.slot, 2'b00, op.mode});
      reg_write(REG_OP_SLICES, {24'h0, op.members});
      reg_write(REG_OP_ROWS, 32'(op.rows));
      reg_write(REG_OP_SHIFT, 32'(op.shift));
      reg_write(REG_OP_VR_ADDR, 32'(op.vr_address));
    endtask

    static task begin_operation(operation_t op);
      program_registers(op);
      prepare(op);
      reg_read(REG_BUSY_CYCLES, busy_cycles_before);
      start(1);
    endtask

    static function bit egress_pending();
      for (int s = 0; s < 8; s++)
        if (expected_groups[s].size() > 0) return 1;
      return 0;
    endfunction

    // wait for DONE through axil_irq, then check status, counters and egress
    static task finish_operation(longint timeout = 20000);
      logic [31:0] data;
      longint begin_cycle = cycle;
      forever begin
        while (sampled_axil_irq !== 1'b1 && cycle - begin_cycle <= timeout) @(tick);
        if (cycle - begin_cycle > timeout) begin
          fail("operation did not complete (no DONE interrupt)");
          report_pending();
          break;
        end
        reg_read(REG_IRQ_STATUS, data);
        if (data[IRQ_DONE] === 1'b1) break;
        cycles(16);
      end
      op_active = 0;
      registers.done_event();
      if (egress_pending()) begin
        fail("DONE before every result left the egress");
        report_pending();
      end
      reg_check(REG_IRQ_STATUS);
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_DONE);
      reg_check(REG_OP_COUNT);
      reg_read(REG_BUSY_CYCLES, data);
      data -= busy_cycles_before;
      if (data < 32'(cfg_cycles_busy / 2) || data > 32'(cfg_cycles_busy + 2))
        fail($sformatf("BUSY_CYCLES grew by %0d in an operation of about %0d cfg_clk cycles", data, cfg_cycles_busy));
      check_status(0, '0);
      check_banks();
      check_irq();
      credit_window = '0;
    endtask

    static task check_banks();
      for (int s = 0; s < 8; s++) begin
        if (banks[s].unexpected_credits > 0)
          fail($sformatf("slice %0d granted %0d credits beyond 64 * OP_ROWS", s, banks[s].unexpected_credits));
        if (banks[s].credits_while_closed > 0)
          fail($sformatf("slice %0d granted %0d credits while row_open was low", s, banks[s].credits_while_closed));
        if (banks[s].pending_data.size() > 0)
          fail($sformatf("slice %0d left %0d beats of its rows unrequested", s, banks[s].pending_data.size()));
        banks[s].unexpected_credits = 0;
        banks[s].credits_while_closed = 0;
      end
    endtask

    static task report_pending();
      for (int s = 0; s < 8; s++)
        if (expected_groups[s].size() > 0)
          $display("  slice %0d: %0d groups received, %0d still expected, bank beats left %0d",
                   s, groups_seen[s], expected_groups[s].size(), banks[s].pending_data.size());
    endtask

    static task run_operation(operation_t op, longint timeout = 20000);
      begin_operation(op);
      finish_operation(timeout);
    endtask

    // poll STATUS until BUSY falls, for operations whose DONE is not raised
    static task wait_not_busy(longint timeout = 20000);
      logic [31:0] data;
      longint begin_cycle = cycle;
      do begin
        cycles(16);
        reg_read(REG_STATUS, data);
        if (cycle - begin_cycle > timeout) begin
          fail("BUSY did not fall");
          report_pending();
          return;
        end
      end while (data[0] !== 1'b0);
    endtask

    static task initial_setup();
      reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_DONE);
      check_registers();
    endtask

    // Tests

    static task test_workload();
      operation_t op;
      int total, first, last;
      real rate;

      note("loading the tokens of all eight slices");
      load_tokens(8'hFF);

      note("projection on all slices, 4 rows each");
      op = make_operation(MODE_PROJECTION, 8'hFF, 4);
      run_operation(op);

      note("sustained score operation on all slices, 8 K rows each");
      op = make_operation(MODE_SCORE, 8'hFF, 8);
      op.shift = 6;
      op.latency_low = 8;
      op.latency_high = LONGEST_CREDIT_DELAY;
      egress_times.delete();
      record_egress = 1;
      run_operation(op);
      record_egress = 0;

      // The window drops the first and last eighth of the egress beats, which
      // holds the staging of the first trains and the drain of the last one.
      total = egress_times.size();
      first = total / 8;
      last = total - total / 8 - 1;
      if (total < 64 || egress_times[last] <= egress_times[first]) begin
        fail($sformatf("only %0d egress beats in the sustained operation", total));
        rate = 0.0;
      end else
        rate = real'(last - first) / real'(egress_times[last] - egress_times[first]);
      note($sformatf("%0d egress beats, window of %0d beats in %0d cycles", total, last - first,
                     egress_times[last] - egress_times[first]));
      $display("FIGURE dot_rate %0.4f", rate);
      if (rate < DOT_RATE_TARGET)
        fail($sformatf("dot_rate %0.4f is below the target of %0.2f", rate, DOT_RATE_TARGET));
    endtask

    static task test_stalls();
      operation_t op;
      load_tokens(8'hFF);

      note("score on all slices with random egress stalls");
      egress_stall_percent = 6;
      egress_stall_longest = 40;
      op = make_operation(MODE_SCORE, 8'hFF, 4);
      op.shift = 5;
      op.slot = 1;
      run_operation(op);

      note("score with one long egress stall");
      egress_stall_percent = 0;
      op = make_operation(MODE_SCORE, 8'b1011_0101, 3);
      op.shift = 3;
      begin_operation(op);
      cycles(400);
      egress_stall_left = 300;
      finish_operation();

      note("projection with random egress stalls");
      egress_stall_percent = 10;
      egress_stall_longest = 60;
      op = make_operation(MODE_PROJECTION, 8'hFF, 6);
      run_operation(op);
      egress_stall_percent = 0;

      // Between each slice and the egress there is room for about 12
      // results, so this stall leaves the rest waiting in the slices' own
      // result FIFOs.
      note("projection of 12 rows with one long egress stall");
      op = make_operation(MODE_PROJECTION, 8'hFF, 12);
      begin_operation(op);
      cycles(100);
      egress_stall_left = 900;
      finish_operation();
    endtask

    static task test_value();
      operation_t op;
      logic [7:0] members = 8'b0100_1001;

      note("loading tokens, value-weight tiles and score tiles, with gaps in the ingress");
      ingress_gaps = 1;
      for (int s = 0; s < 8; s++)
        if (members[s]) begin
          send_random(8'(1 << s), 3'd0, 0, 64, 0);
          send_random(8'(1 << s), 3'd2, 0, 64, 0);
          send_random(8'(1 << s), 3'd4, 0, 32, 0);
        end
      send_random(members, 3'd3, 0, 64, 0);
      wait_ingress_idle();

      ingress_gaps = 0;
      note("value projection with INIT and no readout");
      op = make_operation(MODE_VALUE_PROJECTION, members, 0);
      op.init = 1;
      op.vr_address = 5;
      begin_operation(op);
      // load the other value-weight tile while the operation runs
      send_random(members, 3'd3, 16, 64, 0);
      finish_operation();
      wait_ingress_idle();

      note("value projection from slot 1 and tile 1, accumulated and read out");
      op = make_operation(MODE_VALUE_PROJECTION, members, 0);
      op.slot = 1;
      op.vw_sel = 1;
      op.readout = 1;
      op.vr_address = 5;
      run_operation(op);

      note("score times value accumulated onto the same word");
      op = make_operation(MODE_SCORE_TIMES_VALUE, members, 0);
      op.readout = 1;
      op.vr_address = 5;
      run_operation(op);

      note("score times value with INIT into another word");
      op = make_operation(MODE_SCORE_TIMES_VALUE, members, 0);
      op.vw_sel = 1;
      op.init = 1;
      op.readout = 1;
      op.vr_address = 100;
      run_operation(op);

      note("score tile reloaded at beat addresses 40 to 71, which wrap to 8 to 39 modulo 32");
      send_random(members, 3'd4, 40, 32, 4);
      wait_ingress_idle();
      op = make_operation(MODE_SCORE_TIMES_VALUE, members, 0);
      op.readout = 1;
      op.vr_address = 100;
      run_operation(op);

      note("value projection on all slices with INIT after a broadcast load");
      send_random(8'hFF, 3'd0, 32, 32, 1);
      send_random(8'hFF, 3'd2, 0, 64, 1);
      wait_ingress_idle();
      op = make_operation(MODE_VALUE_PROJECTION, 8'hFF, 0);
      op.slot = 1;
      op.init = 1;
      op.readout = 1;
      op.vr_address = 127;
      run_operation(op);

      note("value result kept without readout, then read out by accumulating zeros");
      send_random(8'hFF, 3'd3, 0, 64, 0);
      wait_ingress_idle();
      op.vw_sel = 1;
      op.init = 0;
      op.readout = 0;
      run_operation(op);
      begin
        chunk_t zeros[$];
        for (int i = 0; i < 64; i++) zeros.push_back('0);
        send_packet(8'hFF, 3'd3, 0, zeros);
        wait_ingress_idle();
      end
      op.readout = 1;
      run_operation(op);

      note("score times value on all slices, each with its own score tile");
      for (int s = 0; s < 8; s++) send_random(8'(1 << s), 3'd4, 0, 32, 0);
      send_random(8'hFF, 3'd2, 0, 64, 0);
      wait_ingress_idle();
      op = make_operation(MODE_SCORE_TIMES_VALUE, 8'hFF, 0);
      op.init = 1;
      op.readout = 1;
      op.vr_address = 64;
      run_operation(op);
      op.init = 0;
      run_operation(op);
    endtask

    static task traffic_after_reset(int index);
      operation_t op;
      note($sformatf("traffic after power-up sequence %0d", index));
      send_random(8'hFF, 3'd0, 0, 64, 0);
      send_random(8'hFF, 3'd1, 0, 64, 0);
      wait_ingress_idle();
      op = make_operation(MODE_PROJECTION, 8'hFF, 1);
      run_operation(op);
      op = make_operation(MODE_SCORE, 8'b0110_0011, 1);
      op.shift = 4;
      run_operation(op);
    endtask

    static task test_power_up();
      traffic_after_reset(0);

      note("core reset first, then cfg; cfg released first");
      next_core_rst_n = 1'b0;
      cycles(3);
      next_cfg_rst_n = 1'b0;
      cycles(10);
      next_cfg_rst_n = 1'b1;
      cycles(4);
      next_core_rst_n = 1'b1;
      cycles(ROW_OPEN_QUIET + 8);
      after_both_resets();
      traffic_after_reset(1);

      note("cfg reset first, then core; core released first");
      next_cfg_rst_n = 1'b0;
      cycles(2);
      next_core_rst_n = 1'b0;
      cycles(9);
      next_core_rst_n = 1'b1;
      cycles(3);
      next_cfg_rst_n = 1'b1;
      cycles(ROW_OPEN_QUIET + 8);
      after_both_resets();
      traffic_after_reset(2);

      note("both resets together for one cycle");
      next_core_rst_n = 1'b0;
      next_cfg_rst_n = 1'b0;
      cycles(1);
      next_core_rst_n = 1'b1;
      next_cfg_rst_n = 1'b1;
      cycles(ROW_OPEN_QUIET + 8);
      after_both_resets();
      traffic_after_reset(3);
    endtask

    static task after_both_resets();
      for (int s = 0; s < 8; s++) begin
        banks[s].clear();
        groups_seen[s] = 0;
      end
      initial_setup();
    endtask

    static task test_core_reset();
      operation_t op;
      load_tokens(8'hFF);

      note("core reset of 10 cycles at beat 20 of row 2 in a projection");
      core_reset_mid_row(10, 2 * 64 + 20);

      note("core reset of 4 cycles at beat 37 of row 1, with bank latency 10");
      core_reset_mid_row(4, 64 + 37);

      note("full projection and score after the resets, on the kept tokens");
      op = make_operation(MODE_PROJECTION, 8'hFF, 5);
      op.latency_low = LONGEST_CREDIT_DELAY;
      run_operation(op);
      op = make_operation(MODE_SCORE, 8'hFF, 2);
      op.shift = 7;
      run_operation(op);
    endtask

    static task core_reset_mid_row(int length, int beat);
      operation_t op;
      logic [31:0] data;
      op = make_operation(MODE_PROJECTION, 8'hFF, 6);
      op.latency_low = LONGEST_CREDIT_DELAY;
      begin_operation(op);
      while (banks[3].beats_sent < beat) @(tick);
      core_reset_pulse(length);
      wait_core_out_of_reset();
      cycles(ROW_OPEN_QUIET + 12);
      if (op_active || !op_aborted) fail("the core reset did not end the operation in the bench");
      for (int s = 0; s < 8; s++)
        if (!banks[s].idle()) fail($sformatf("bank %0d still has beats in flight", s));
      reg_check(REG_ERROR);
      reg_check(REG_IRQ_STATUS);
      reg_check(REG_OP_COUNT);
      check_status(0, '0);
      reg_write(REG_ERROR, 32'hF);
      reg_write(REG_IRQ_STATUS, 32'h3);
      check_banks();
      for (int s = 0; s < 8; s++) banks[s].clear();
    endtask

    static task test_domain_resets();
      operation_t op;
      logic [31:0] data;
      logic [1:0] response;
      bit lost;
      chunk_t beats[$];

      load_tokens(8'hFF);
      reg_write(REG_IRQ_ENABLE, 32'h3);

      note("core reset alone during a score operation and a value-weight load");
      op = make_operation(MODE_SCORE, 8'hFF, 4);
      op.shift = 4;
      begin_operation(op);
      cycles(300);
      send_random(8'hFF, 3'd2, 0, 64, 0);
      cycles(20);
      ingress_flush = 1;
      next_core_rst_n = 1'b0;
      cycles(6);
      // START and reads while the core is in reset
      reg_read(REG_STATUS, data);
      if (data[1] !== 1'b1 || data[0] !== 1'b0)
        fail($sformatf("STATUS %h during a core reset, expected CORE_RESET 1 and BUSY 0", data));
      start();
      reg_check(REG_ERROR);
      reg_write(REG_OP_ROWS, 32'd2);
      reg_check(REG_OP_ROWS);
      // header of a new packet in the first cycle after the reset
      next_core_rst_n = 1'b1;
      while (!core_leaving_reset) @(tick);
      for (int i = 0; i < 32; i++) beats.push_back(stimulus::random_chunk(0));
      send_packet(8'hFF, 3'd0, 32, beats);
      cycles(1);
      for (int s = 0; s < 8; s++) banks[s].clear();
      wait_ingress_idle();
      cycles(ROW_OPEN_QUIET);
      reg_check(REG_ERROR);
      reg_check(REG_IRQ_STATUS);
      reg_check(REG_OP_COUNT);
      check_status(0, '0);
      check_irq();
      reg_write(REG_ERROR, 32'hF);
      reg_write(REG_IRQ_STATUS, 32'h3);
      check_banks();

      note("score from slot 1 reloaded after the reset, slot 0 kept");
      op = make_operation(MODE_SCORE, 8'hFF, 2);
      op.slot = 1;
      op.shift = 5;
      run_operation(op);
      op.slot = 0;
      run_operation(op);

      note("cfg reset alone during a score operation");
      reg_write(REG_IRQ_ENABLE, 32'h3);
      op = make_operation(MODE_SCORE, 8'hFF, 4);
      op.shift = 2;
      begin_operation(op);
      cycles(200);
      fork
        axi_read(REG_OP_SLICES, data, response, lost);
        begin
          cycles(3);
          next_cfg_rst_n = 1'b0;
        end
      join
      if (!lost) note("read finished before the cfg reset");
      cycles(6);
      next_cfg_rst_n = 1'b1;
      while (!cfg_leaving_reset) @(tick);
      // START in the first cycle after the cfg reset: too early and BUSY
      start(0, 0);
      reg_check(REG_ID);
      check_registers();
      check_status(1, 8'hFF);
      cycles(40);
      note("START while the operation still runs after the cfg reset");
      start();
      reg_check(REG_ERROR);
      wait_not_busy();
      op_active = 0;
      cycles(20);
      if (egress_pending()) begin
        fail("results of the operation that ran through the cfg reset are missing");
        report_pending();
      end
      check_registers();
      check_banks();

      note("cfg reset with no operation, START in its first cycle");
      cfg_reset_pulse(5);
      while (!cfg_leaving_reset) @(tick);
      start(0, 0);
      check_registers();
      reg_write(REG_ERROR, 32'hF);
      reg_write(REG_IRQ_STATUS, 32'h3);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      cycles(20);

      note("operation after the resets");
      op = make_operation(MODE_SCORE, 8'b1100_0011, 3);
      op.shift = 3;
      run_operation(op);
      reg_check(REG_OP_COUNT);
    endtask

    static task test_errors();
      operation_t op;
      chunk_t stray;
      chunk_t beats[$];
      logic [31:0] data;
      logic [1:0] response;
      bit lost;

      axi_skew = 1;
      axi_slow_response = 1;
      ingress_gaps = 1;
      reg_write(REG_IRQ_ENABLE, 32'h3);

      note("data beat with no header");
      ingress_queue_data.push_back(stimulus::random_chunk(0));
      ingress_queue_user.push_back(1'b0);
      wait_ingress_idle();
      clear_errors();

      note("header with target 5 and its data beats");
      send_random(8'hFF, 3'd5, 0, 3, 0);
      wait_ingress_idle();
      clear_errors();

      note("header with an empty slice mask");
      send_random(8'h00, 3'd0, 0, 4, 0);
      wait_ingress_idle();
      clear_errors();

      note("loading tokens");
      load_tokens(8'hFF);

      note("header that cuts a packet short");
      beats.delete();
      for (int i = 0; i < 10; i++) beats.push_back(stimulus::random_chunk(0));
      ingress_queue_data.push_back(stimulus::header(8'h08, 3'd0, 0, 32));
      ingress_queue_user.push_back(1'b1);
      foreach (beats[i]) begin
        ingress_queue_data.push_back(beats[i]);
        ingress_queue_user.push_back(1'b0);
      end
      send_random(8'h08, 3'd1, 0, 16, 0);
      wait_ingress_idle();
      clear_errors();
      send_random(8'h08, 3'd1, 48, 16, 0);
      wait_ingress_idle();
      reg_check(REG_ERROR);
      op = make_operation(MODE_PROJECTION, 8'h08, 2);
      run_operation(op);

      note("row protocol errors: early row_last, missing row_last");
      op = make_operation(MODE_PROJECTION, 8'b0001_0010, 4);
      program_registers(op);
      prepare(op);
      banks[1].set_last(64 + 10, 1'b1);
      banks[1].set_last(64 + 63, 1'b0);
      banks[4].set_last(2 * 64 + 63, 1'b0);
      reg_read(REG_BUSY_CYCLES, busy_cycles_before);
      start(1);
      registers.error_event(ERROR_ROW_PROTOCOL);
      finish_operation();
      clear_errors();

      note("beat with no credit at an idle slice");
      stray = stimulus::random_chunk(0);
      banks[6].stray_data = stray[127:0];
      banks[6].stray_request = 1;
      cycles(30);
      registers.error_event(ERROR_ROW_PROTOCOL);
      clear_errors();
      op = make_operation(MODE_PROJECTION, 8'h40, 1);
      run_operation(op);

      note("register block: reserved bits, strobes, read-only and unmapped addresses");
      reg_write(REG_OP_MODE, 32'hFFFF_FFFF);
      reg_write(REG_OP_SLICES, 32'hFFFF_FFFF);
      reg_write(REG_OP_ROWS, 32'hFFFF_FFFF);
      reg_write(REG_OP_SHIFT, 32'hFFFF_FFFF);
      reg_write(REG_OP_VR_ADDR, 32'hFFFF_FFFF);
      check_registers();
      reg_write(REG_OP_MODE, 32'h0000_0000, 4'b1110);
      reg_write(REG_OP_ROWS, 32'h0000_0012, 4'b0001);
      reg_write(REG_OP_SLICES, 32'h0000_0000, 4'b0010);
      check_registers();
      reg_write(REG_ID, 32'h0);
      reg_write(REG_OP_COUNT, 32'hFFFF);
      reg_write(REG_BUSY_CYCLES, 32'h0);
      reg_write(12'h034, 32'hFFFF_FFFF);
      reg_write(12'h100, 32'hFFFF_FFFF);
      reg_write(12'hFFC, 32'hFFFF_FFFF);
      reg_check(12'h034);
      reg_check(12'h100);
      reg_check(12'hFFC);
      reg_check(REG_CONTROL);
      check_registers();

      note("read and write of one register at the same edge");
      same_edge_access();

      note("START refused while busy and too soon after the last start");
      op = make_operation(MODE_SCORE, 8'b0010_0100, 2);
      op.shift = 9;
      begin_operation(op);
      start();
      cycles(60);
      check_status(1, 8'b0010_0100);
      start();
      finish_operation();
      reg_check(REG_ERROR);
      reg_check(REG_IRQ_STATUS);
      clear_errors();
      reg_write(REG_IRQ_ENABLE, 32'h1);
      check_registers();
      axi_skew = 0;
      axi_slow_response = 0;
      ingress_gaps = 0;
    endtask

    static task clear_errors();
      cycles(20);
      reg_check(REG_ERROR);
      reg_check(REG_IRQ_STATUS);
      check_irq();
      reg_write(REG_ERROR, 32'h0);
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 32'hF);
      reg_write(REG_IRQ_STATUS, 32'h2);
      reg_check(REG_ERROR);
      reg_check(REG_IRQ_STATUS);
      check_irq();
    endtask

    // AW, W and AR presented together; the read returns the old value when
    // it completes at the edge at which the write takes place
    static task same_edge_access();
      logic [31:0] old_value, new_value, data;
      longint write_edge = -1, read_edge = -1;
      bit address_done = 0, data_done = 0, read_done = 0;
      bit known;
      old_value = registers.read(REG_OP_SHIFT, known);
      new_value = (old_value + 32'd7) & 32'h1F;
      wait_cfg_edge();
      next_axil_awvalid = 1'b1;
      next_axil_awaddr = REG_OP_SHIFT;
      next_axil_wvalid = 1'b1;
      next_axil_wdata = new_value;
      next_axil_wstrb = 4'hF;
      next_axil_arvalid = 1'b1;
      next_axil_araddr = REG_OP_SHIFT;
      while (!(address_done && data_done && read_done)) begin
        wait_cfg_edge();
        if (next_axil_awvalid && sampled_axil_awready === 1'b1) begin
          address_done = 1;
          next_axil_awvalid = 1'b0;
        end
        if (next_axil_wvalid && sampled_axil_wready === 1'b1) begin
          data_done = 1;
          next_axil_wvalid = 1'b0;
        end
        if (address_done && data_done && write_edge < 0) write_edge = cycle;
        if (next_axil_arvalid && sampled_axil_arready === 1'b1) begin
          read_done = 1;
          read_edge = cycle;
          next_axil_arvalid = 1'b0;
        end
      end
      axi_write_waiting = 1;
      axi_read_waiting = 1;
      next_axil_bready = 1'b1;
      next_axil_rready = 1'b1;
      while (next_axil_bready || next_axil_rready) begin
        wait_cfg_edge();
        if (next_axil_bready && sampled_axil_bvalid === 1'b1) begin
          next_axil_bready = 1'b0;
          if (sampled_axil_bresp !== RESP_OKAY) fail("write answered other than OKAY");
        end
        if (next_axil_rready && sampled_axil_rvalid === 1'b1) begin
          next_axil_rready = 1'b0;
          data = sampled_axil_rdata;
        end
      end
      axi_write_waiting = 0;
      axi_read_waiting = 0;
      registers.write(REG_OP_SHIFT, new_value, 4'hF);
      if (read_edge <= write_edge && data !== old_value)
        fail($sformatf("read at the edge of the write returned %h, expected the old value %h", data, old_value));
      if (read_edge > write_edge && data !== new_value)
        fail($sformatf("read after the write returned %h, expected %h", data, new_value));
    endtask

    static task test_scores();
      operation_t op;
      load_tokens(8'hFF);

      note("slices 1, 2, 5 and 7, 3 rows each, shift 4");
      op = make_operation(MODE_SCORE, 8'b1010_0110, 3);
      op.shift = 4;
      run_operation(op);

      note("slice 5 alone, 1 row, shift 0, saturating data");
      load_tokens(8'h20, 1);
      op = make_operation(MODE_SCORE, 8'b0010_0000, 1);
      op.data_kind = 1;
      run_operation(op);
      op.data_kind = 2;
      op.shift = 3;
      run_operation(op);

      note("all but slice 0, 2 rows, shift 31");
      op = make_operation(MODE_SCORE, 8'hFE, 2);
      op.shift = 31;
      op.slot = 1;
      run_operation(op);

      note("slices 0 and 7, 5 rows, shift 9, slot 1");
      op = make_operation(MODE_SCORE, 8'h81, 5);
      op.shift = 9;
      op.slot = 1;
      op.data_kind = 4;
      run_operation(op);

      note("all slices, 1 row, shift 1, extreme data");
      load_tokens(8'hFF, 1);
      op = make_operation(MODE_SCORE, 8'hFF, 1);
      op.shift = 1;
      op.data_kind = 3;
      run_operation(op);
      op.shift = 16;
      op.data_kind = 1;
      run_operation(op);
    endtask

    // The port stage gives every slice the same depth, so all slices leave
    // reset and start in the same cycle.
    static task test_port_stage();
      operation_t op;
      load_tokens(8'hFF);

      note("first credits of all slices after START");
      op = make_operation(MODE_PROJECTION, 8'hFF, 2);
      begin_operation(op);
      cycles(200);
      check_status(1, 8'hFF);
      finish_operation();
      check_first_credits(8'hFF);

      note("first credits after a core reset");
      core_reset_pulse(6);
      wait_core_out_of_reset();
      cycles(ROW_OPEN_QUIET + 8);
      op = make_operation(MODE_SCORE, 8'b0101_1010, 2);
      op.shift = 8;
      begin_operation(op);
      cycles(100);
      check_status(1, 8'b0101_1010);
      finish_operation();
      check_first_credits(8'b0101_1010);
      reg_write(REG_ERROR, 32'hF);
    endtask

    static task check_first_credits(logic [7:0] members);
      longint earliest = -1;
      for (int s = 0; s < 8; s++) begin
        if (!members[s]) continue;
        if (earliest < 0) earliest = first_credit[s];
        if (first_credit[s] != earliest)
          fail($sformatf("slice %0d gave its first credit at cycle %0d, another member at %0d", s,
                         first_credit[s], earliest));
      end
    endtask

    // A beat that arrives without a credit is dropped, also when it is
    // sampled at the very edge that drives a credit.
    static task test_credit_edge();
      operation_t op;
      load_tokens(8'h08);

      note("beat without credit sampled at the edge of the first credit, slice 3, 2 rows");
      op = make_operation(MODE_PROJECTION, 8'h08, 2);
      op.latency_high = 1;
      uncredited_beat(op, 3, 0, 0, 0);

      note("the same beat one edge earlier");
      uncredited_beat(op, 3, 0, 0, 1);

      note("beat without credit at the first credit after a 1500-cycle egress stall, 40 rows");
      op = make_operation(MODE_PROJECTION, 8'h08, 40);
      op.latency_high = 1;
      uncredited_beat(op, 3, 1500, 1, 0);
    endtask

    // credit cycle of slice s: the first of the operation, or the first
    // after the longest pause between credits
    static function longint credit_edge(int s, bit after_pause);
      longint found = credit_times[s].size() > 0 ? credit_times[s][0] : -1;
      longint longest = 0;
      if (after_pause)
        for (int i = 1; i < credit_times[s].size(); i++)
          if (credit_times[s][i] - credit_times[s][i - 1] > longest) begin
            longest = credit_times[s][i] - credit_times[s][i - 1];
            found = credit_times[s][i];
          end
      return found;
    endfunction

    // The bench cannot see a credit before the edge that drives it, so the
    // operation runs twice. The first run finds that credit's cycle relative
    // to the START handshake. The second run sends the uncredited beat so
    // that it is sampled at the credit's driving edge, or `early` edges
    // before it. Both runs stall the egress from the same edge.
    static task uncredited_beat(operation_t op, int slice, int stall, bit after_pause, int early);
      longint start_edge, offset, aimed, seen;
      longint stray_cycle = -1;
      chunk_t stray = stimulus::random_chunk(0);

      // find the credit
      begin_operation(op);
      start_edge = axi_write_edge;
      egress_stall_left = stall;
      finish_operation();
      offset = credit_edge(slice, after_pause) - start_edge;
      note($sformatf("credit %0d cycles after the START handshake", offset));

      // Send the beat two cycles before the credit is seen. A credit driven
      // at edge t is seen in the cycle after edge t + 1, and a beat set in a
      // cycle is sampled at the edge that ends that cycle.
      prepare(op);
      reg_read(REG_BUSY_CYCLES, busy_cycles_before);
      start_edge = axi_write_edge;
      fork
        begin
          start(1);
          egress_stall_left = stall;
        end
        begin
          while (axi_write_edge == start_edge) @(tick);
          stray_cycle = axi_write_edge + offset - 2 - longint'(early);
          while (cycle < stray_cycle) @(tick);
          if (cycle != stray_cycle)
            fail($sformatf("uncredited beat planned for cycle %0d, now %0d", stray_cycle, cycle));
          banks[slice].stray_data = stray[127:0];
          banks[slice].stray_last = 1'b1;
          banks[slice].stray_request = 1;
        end
      join
      registers.error_event(ERROR_ROW_PROTOCOL);
      finish_operation();

      // check that the beat met the edge it was aimed at
      aimed = stray_cycle + 2 + longint'(early);
      seen = credit_edge(slice, after_pause);
      if (banks[slice].stray_request) fail("the bank never sent the uncredited beat");
      if (seen != aimed)
        fail($sformatf("credit seen at cycle %0d, the uncredited beat was aimed at the credit of cycle %0d", seen,
                       aimed));
      clear_errors();
    endtask

    // A START whose write meets a one-cycle core reset is refused, aborted
    // with nothing of it run, or run as a normal operation.
    static task test_start_reset();
      operation_t op;
      load_tokens(8'hFF);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      op = make_operation(MODE_PROJECTION, 8'hFF, 2);

      note("START with core_rst_n sampled low at the one edge after its handshake");
      start_with_core_reset(op, 1);

      // Offsets stay below the delay from the handshake to the first credit,
      // so that the reset reaches the slices before any credit and the banks
      // need no rows until the outcome is known.
      for (int offset = -3; offset <= 3; offset++) begin
        if (offset == 1) continue;
        if (offset < 0) note($sformatf("START with core_rst_n sampled low %0d edges before its handshake", -offset));
        else if (offset == 0) note("START with core_rst_n sampled low at its handshake");
        else note($sformatf("START with core_rst_n sampled low %0d edges after its handshake", offset));
        start_with_core_reset(op, offset);
      end

      note("operation after the resets");
      run_operation(op);
      reg_write(REG_IRQ_ENABLE, 32'h1);
    endtask

    // Write START with AW and W taken at edge h, and drive core_rst_n low
    // for one cycle so that it is sampled low only at edge h + offset.
    static task start_with_core_reset(operation_t op, int offset);
      logic [1:0] response = 'x;
      logic [31:0] data;
      bit responded = 0;
      bit runs = 0;
      longint handshake;

      program_registers(op);
      reg_read(REG_BUSY_CYCLES, busy_cycles_before);
      wait_cfg_edge();
      handshake = cycle + 8;

      // drive the write and the pulse
      do begin
        @(tick);
        if (cycle == handshake - 2) begin
          next_axil_awvalid = 1'b1;
          next_axil_awaddr = REG_CONTROL;
          next_axil_wvalid = 1'b1;
          next_axil_wdata = 32'h1;
          next_axil_wstrb = 4'hF;
        end
        if (cycle == handshake) begin
          if (!cfg_edge || sampled_axil_awready !== 1'b1 || sampled_axil_wready !== 1'b1)
            fail($sformatf("START write not taken at cycle %0d: cfg edge %b, awready %b, wready %b", cycle, cfg_edge,
                           sampled_axil_awready, sampled_axil_wready));
          next_axil_awvalid = 1'b0;
          next_axil_wvalid = 1'b0;
          next_axil_bready = 1'b1;
          axi_write_waiting = 1;
        end else if (cycle > handshake && cfg_edge && sampled_axil_bvalid === 1'b1) begin
          response = sampled_axil_bresp;
          next_axil_bready = 1'b0;
          axi_write_waiting = 0;
          responded = 1;
        end
        if (cycle == handshake + offset - 1) next_core_rst_n = 1'b0;
        if (cycle == handshake + offset) next_core_rst_n = 1'b1;
        if (cycle > handshake + 40) begin
          fail("no write response for START");
          axi_drop();
          break;
        end
      end while (!responded || cycle <= handshake + offset);
      wait_core_out_of_reset();
      cycles(4);

      // judge the outcome by the response and ERROR.ABORT
      reg_read(REG_ERROR, data);
      if (response === RESP_SLVERR) begin
        note("START refused");
        registers.error_event(ERROR_START_REFUSED);
      end else if (response !== RESP_OKAY) begin
        fail($sformatf("START answered %b", response));
      end else if (data[ERROR_ABORT] === 1'b1) begin
        note("START accepted and aborted");
        cfg_cycles_since_start = 0;
        registers.error_event(ERROR_ABORT);
      end else begin
        note("START accepted after the reset, operation runs");
        runs = 1;
        cfg_cycles_since_start = 0;
        op_active = 1;
        op_aborted = 0;
        cfg_cycles_busy = int'((cycle - handshake) / 2);
        prepare(op);
        finish_operation();
      end

      // check that nothing runs after a refused or aborted START
      // No rows or results are expected, so the edge checks flag any credit
      // or egress beat.
      if (!runs) begin
        cycles(ROW_OPEN_QUIET + 40);
        check_status(0, '0);
        cycles(300);
        check_status(0, '0);
        check_banks();
      end
      reg_check(REG_ERROR);
      reg_check(REG_IRQ_STATUS);
      reg_check(REG_OP_COUNT);
      check_irq();
      reg_write(REG_ERROR, 32'hF);
      reg_write(REG_IRQ_STATUS, 32'h3);
    endtask
  endclass

  initial begin : axi_master
    axi_request_t request;
    forever begin
      while (axi_requests.size() == 0) @(axi_queued);
      request = axi_requests.pop_front();
      if (request.write)
        flow::serve_write(request.address, request.data, request.strobe, axi_result_response, axi_result_lost,
                          request.aligned);
      else
        flow::serve_read(request.address, axi_result_data, axi_result_response, axi_result_lost, request.aligned);
      axi_completed++;
      -> axi_answered;
    end
  end

  // Run

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < 8; s++) begin
      slices[s] = new();
      banks[s] = new();
      first_credit[s] = -1;
      groups_seen[s] = 0;
    end
    note($sformatf("seed %0d, core_clk period %0.4f ns", seed, period_ns));

    flow::power_up(test_name == "power_up" ? 1 : 0);
    flow::initial_setup();

    case (test_name)
      "workload": flow::test_workload();
      "stalls": flow::test_stalls();
      "value": flow::test_value();
      "power_up": flow::test_power_up();
      "core_reset": flow::test_core_reset();
      "domain_resets": flow::test_domain_resets();
      "errors": flow::test_errors();
      "scores": flow::test_scores();
      "port_stage": flow::test_port_stage();
      "credit_edge": flow::test_credit_edge();
      "start_reset": flow::test_start_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    flow::cycles(50);
    if (flow::egress_pending()) begin
      fail("results still expected at the end of the run");
      flow::report_pending();
    end
    note($sformatf("%0d cycles", cycle));
    end_run(errors == 0 ? "" : $sformatf("%0d errors", errors));
  end

endmodule
