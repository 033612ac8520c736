// Salak-NBA reference model

`timescale 1ns/1ps

package nba_model_pkg;

  typedef logic [255:0] chunk_t;
  typedef logic [127:0] beat_t;
  typedef logic [63:0] result_t;

  typedef struct packed {
    logic [2:0] slice;
    logic [7:0] row;
  } row_ref_t;

  // operation modes
  localparam logic [1:0] MODE_PROJECTION = 2'd0;
  localparam logic [1:0] MODE_SCORE = 2'd1;
  localparam logic [1:0] MODE_VALUE_PROJECTION = 2'd2;
  localparam logic [1:0] MODE_SCORE_TIMES_VALUE = 2'd3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_OP_MODE = 12'h010;
  localparam logic [11:0] REG_OP_SLICES = 12'h014;
  localparam logic [11:0] REG_OP_ROWS = 12'h018;
  localparam logic [11:0] REG_OP_SHIFT = 12'h01C;
  localparam logic [11:0] REG_OP_VR_ADDR = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;
  localparam logic [11:0] REG_OP_COUNT = 12'h02C;
  localparam logic [11:0] REG_BUSY_CYCLES = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h4E42_4101;

  localparam int ERROR_ABORT = 0;
  localparam int ERROR_ROW_PROTOCOL = 1;
  localparam int ERROR_INGRESS_HEADER = 2;
  localparam int ERROR_START_REFUSED = 3;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_ERROR = 1;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int START_SAMPLE_CYCLES = 8;
  localparam int LONGEST_CREDIT_DELAY = 10;
  localparam int ROW_OPEN_QUIET = 16;

  // ring order by slice position
  function automatic int ring_position(int index);
    int order[8] = '{0, 2, 4, 6, 7, 5, 3, 1};
    return order[index % 8];
  endfunction

  function automatic int popcount8(logic [7:0] mask);
    int count = 0;
    for (int i = 0; i < 8; i++) count += int'(mask[i]);
    return count;
  endfunction

  // Arithmetic

  function automatic int chunk_dot(chunk_t a, chunk_t b);
    int sum = 0;
    for (int i = 0; i < 32; i++)
      sum += int'($signed(a[8*i +: 8])) * int'($signed(b[8*i +: 8]));
    return sum;
  endfunction

  function automatic logic [15:0] score_value(int sum, int shift);
    int shifted = sum >>> shift;
    if (shifted > 32767) return 16'h7FFF;
    if (shifted < -32768) return 16'h8000;
    return shifted[15:0];
  endfunction

  function automatic result_t score_result(logic [15:0] lane0, logic [15:0] lane1);
    return {{16{lane1[15]}}, lane1, {16{lane0[15]}}, lane0};
  endfunction

  // chunk c of a row is beats 2c (low half) and 2c+1 (high half)
  function automatic chunk_t row_chunk(ref beat_t beats[$], input int row, input int chunk);
    return {beats[64*row + 2*chunk + 1], beats[64*row + 2*chunk]};
  endfunction

  // K rows in the order that every member sees them
  function automatic void ring_sequence(logic [7:0] members, int rows, ref row_ref_t order[$]);
    row_ref_t item;
    order.delete();
    for (int k = 0; k < rows; k += 2)
      for (int i = 0; i < 8; i++) begin
        int slice = ring_position(i);
        if (!members[slice]) continue;
        item.slice = 3'(slice);
        item.row = 8'(k);
        order.push_back(item);
        if (k + 1 < rows) begin
          item.row = 8'(k + 1);
          order.push_back(item);
        end
      end
  endfunction

  // Egress groups of one slice, zero-filled above the last result
  function automatic void pack_groups(ref result_t results[$], input bit score_mode,
                                      ref chunk_t groups[$]);
    int per_group = score_mode ? 8 : 4;
    chunk_t group;
    groups.delete();
    for (int first = 0; first < results.size(); first += per_group) begin
      group = '0;
      for (int i = 0; i < per_group && first + i < results.size(); i++) begin
        result_t r = results[first + i];
        if (score_mode) begin
          group[32*i +: 16] = r[15:0];
          group[32*i + 16 +: 16] = r[47:32];
        end else
          group[64*i +: 64] = r;
      end
      groups.push_back(group);
    end
  endfunction

  // One slice: memories and operations
  class slice_model;
    chunk_t token[2][64];
    logic [63:0] value_weight[2][256];
    logic [31:0] score_tile[256];
    logic [63:0] value_result[128];
    bit value_result_known[128];

    function new();
      for (int e = 0; e < 2; e++)
        for (int w = 0; w < 64; w++) token[e][w] = 'x;
      for (int v = 0; v < 2; v++)
        for (int w = 0; w < 256; w++) value_weight[v][w] = 'x;
      for (int w = 0; w < 256; w++) score_tile[w] = 'x;
      for (int w = 0; w < 128; w++) begin
        value_result[w] = 'x;
        value_result_known[w] = 0;
      end
    endfunction

    function void load(logic [2:0] target, logic [5:0] address, chunk_t data);
      case (target)
        3'd0, 3'd1: token[target[0]][address] = data;
        3'd2, 3'd3:
          for (int m = 0; m < 4; m++) value_weight[target[0]][4*address + m] = data[64*m +: 64];
        3'd4:
          for (int m = 0; m < 8; m++) score_tile[8*address[4:0] + m] = data[32*m +: 32];
        default: ;
      endcase
    endfunction

    // rows of 64 beats each, in arrival order
    function void projection(ref beat_t beats[$], ref result_t results[$]);
      int rows = beats.size() / 64;
      results.delete();
      for (int r = 0; r < rows; r++)
        for (int t = 0; t < 2; t++) begin
          logic [31:0] lane[2];
          for (int e = 0; e < 2; e++) begin
            lane[e] = '0;
            for (int c = 0; c < 32; c++)
              lane[e] += 32'(chunk_dot(row_chunk(beats, r, c), token[e][32*t + c]));
          end
          results.push_back({lane[1], lane[0]});
        end
    endfunction

    // chunks in the order seen; the head is the index within the K row
    function void score(ref chunk_t chunks[$], input bit slot, input int shift,
                        ref result_t results[$]);
      results.delete();
      foreach (chunks[i]) begin
        int head = i % 32;
        logic [15:0] lane[2];
        for (int e = 0; e < 2; e++)
          lane[e] = score_value(chunk_dot(chunks[i], token[e][32*slot + head]), shift);
        results.push_back(score_result(lane[0], lane[1]));
      end
    endfunction

    // returns 0 when the old word is unknown
    function bit value_operation(bit score_times_value, bit slot, bit vw_sel, bit init,
                                 logic [6:0] address, output result_t word);
      logic [31:0] y[2];
      y[0] = '0;
      y[1] = '0;
      for (int n = 0; n < 1024; n++) begin
        logic [7:0] x;
        logic [63:0] weight_word = value_weight[vw_sel][n / 4];
        if (score_times_value) x = score_tile[n / 4][8*(n % 4) +: 8];
        else x = token[0][32*slot + n / 32][8*(n % 32) +: 8];
        for (int j = 0; j < 2; j++)
          y[j] += 32'(int'($signed(x)) * int'($signed(weight_word[8*(2*(n % 4) + j) +: 8])));
      end
      if (init) begin
        value_result[address] = '0;
        value_result_known[address] = 1;
      end
      word = {value_result[address][63:32] + y[1], value_result[address][31:0] + y[0]};
      value_result[address] = word;
      return value_result_known[address];
    endfunction
  endclass

  // Register block: expected contents of the stored registers
  class register_model;
    logic [31:0] op_mode, op_slices, op_rows, op_shift, op_vr_addr;
    logic [31:0] irq_enable, irq_status, error;
    int unsigned op_count;

    function new();
      reset();
    endfunction

    function void reset();
      op_mode = '0;
      op_slices = '0;
      op_rows = '0;
      op_shift = '0;
      op_vr_addr = '0;
      irq_enable = '0;
      irq_status = '0;
      error = '0;
      op_count = 0;
    endfunction

    static function logic [31:0] field_mask(logic [11:0] address);
      case (address)
        REG_OP_MODE: return 32'h0000_00F3;
        REG_OP_SLICES: return 32'h0000_00FF;
        REG_OP_ROWS: return 32'h0000_00FF;
        REG_OP_SHIFT: return 32'h0000_001F;
        REG_OP_VR_ADDR: return 32'h0000_007F;
        REG_IRQ_ENABLE: return 32'h0000_0003;
        REG_IRQ_STATUS: return 32'h0000_0003;
        REG_ERROR: return 32'h0000_000F;
        default: return '0;
      endcase
    endfunction

    static function logic [31:0] strobe_mask(logic [3:0] strobe);
      return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    static function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe,
                                       logic [31:0] mask);
      logic [31:0] bytes = strobe_mask(strobe);
      return ((old & ~bytes) | (data & bytes)) & mask;
    endfunction

    // writes other than START; RO and unmapped addresses ignore them
    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask = field_mask(address);
      logic [31:0] cleared = data & strobe_mask(strobe) & mask;
      case (address)
        REG_OP_MODE: op_mode = merge(op_mode, data, strobe, mask);
        REG_OP_SLICES: op_slices = merge(op_slices, data, strobe, mask);
        REG_OP_ROWS: op_rows = merge(op_rows, data, strobe, mask);
        REG_OP_SHIFT: op_shift = merge(op_shift, data, strobe, mask);
        REG_OP_VR_ADDR: op_vr_addr = merge(op_vr_addr, data, strobe, mask);
        REG_IRQ_ENABLE: irq_enable = merge(irq_enable, data, strobe, mask);
        REG_IRQ_STATUS: irq_status &= ~cleared;
        REG_ERROR: error &= ~cleared;
        default: ;
      endcase
    endfunction

    // expected read data; known is 0 for live values (STATUS, BUSY_CYCLES)
    function logic [31:0] read(logic [11:0] address, output bit known);
      known = 1;
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return '0;
        REG_ERROR: return error;
        REG_OP_MODE: return op_mode;
        REG_OP_SLICES: return op_slices;
        REG_OP_ROWS: return op_rows;
        REG_OP_SHIFT: return op_shift;
        REG_OP_VR_ADDR: return op_vr_addr;
        REG_IRQ_ENABLE: return irq_enable;
        REG_IRQ_STATUS: return irq_status;
        REG_OP_COUNT: return op_count;
        REG_STATUS, REG_BUSY_CYCLES: begin
          known = 0;
          return '0;
        end
        default: return '0;
      endcase
    endfunction

    function void error_event(int flag);
      error[flag] = 1'b1;
      irq_status[IRQ_ERROR] = 1'b1;
    endfunction

    function void done_event();
      irq_status[IRQ_DONE] = 1'b1;
      op_count++;
    endfunction

    function bit irq();
      return |(irq_status & irq_enable);
    endfunction

    static function bit start_accepted(bit busy, bit core_in_reset, int cycles_since_start);
      return !busy && !core_in_reset && cycles_since_start >= START_SAMPLE_CYCLES;
    endfunction
  endclass

  // Ingress header decode and packet framing
  class ingress_model;
    int remaining;
    bit dropping;
    logic [7:0] mask;
    logic [2:0] target;
    logic [5:0] address;

    function new();
      reset();
    endfunction

    function void reset();
      remaining = 0;
      dropping = 0;
      mask = '0;
      target = '0;
      address = '0;
    endfunction

    // A header that cuts a packet short raises the header error and then
    // starts its own packet as usual.
    function bit transfer(bit user, chunk_t data, output bit header_error,
                          output logic [7:0] beat_mask, output logic [2:0] beat_target,
                          output logic [5:0] beat_address);
      header_error = 0;
      beat_mask = mask;
      beat_target = target;
      beat_address = address;
      if (user) begin
        bit early = remaining > 0;
        mask = data[7:0];
        target = data[10:8];
        address = data[21:16];
        remaining = int'(data[29:24]) + 1;
        dropping = target >= 3'd5 || mask == '0;
        header_error = dropping || early;
        return 0;
      end
      if (remaining == 0) begin
        header_error = 1;
        return 0;
      end
      remaining--;
      beat_address = address;
      address++;
      return !dropping;
    endfunction
  endclass

  // Bank side of one row-burst port
  class bank_model;
    int latency_low = LONGEST_CREDIT_DELAY;
    int latency_high = LONGEST_CREDIT_DELAY;
    beat_t pending_data[$];
    bit pending_last[$];
    beat_t flight_data[$];
    bit flight_last[$];
    longint flight_due[$];
    longint last_due = -1;
    bit stray_request = 0;
    beat_t stray_data = '0;
    bit stray_last = 0;
    bit was_open = 0;
    int credits = 0;
    int beats_sent = 0;
    int unexpected_credits = 0;
    int credits_while_closed = 0;

    // row_last on the 64th beat of every row unless told otherwise
    function void add_rows(ref beat_t beats[$]);
      foreach (beats[i]) begin
        pending_data.push_back(beats[i]);
        pending_last.push_back((i % 64) == 63);
      end
    endfunction

    function void set_last(int index_from_front, bit value);
      pending_last[index_from_front] = value;
    endfunction

    function void clear();
      pending_data.delete();
      pending_last.delete();
    endfunction

    function bit idle();
      return pending_data.size() == 0 && flight_data.size() == 0;
    endfunction

    // called at every edge with the values sampled there; returns the beat
    // to drive for the next edge
    function void step(longint now, bit credit, bit open, output bit valid, output bit last,
                       output beat_t data);
      if (was_open && !open) clear();
      was_open = open;

      if (credit) begin
        credits++;
        if (!open) credits_while_closed++;
        else if (pending_data.size() == 0) unexpected_credits++;
        else begin
          longint due = now + longint'($urandom_range(latency_high, latency_low));
          if (due <= last_due) due = last_due + 1;
          last_due = due;
          flight_data.push_back(pending_data.pop_front());
          flight_last.push_back(pending_last.pop_front());
          flight_due.push_back(due);
        end
      end

      valid = 0;
      last = 0;
      data = '0;
      if (flight_due.size() > 0 && flight_due[0] == now + 1) begin
        void'(flight_due.pop_front());
        valid = 1;
        last = flight_last.pop_front();
        data = flight_data.pop_front();
        beats_sent++;
      end else if (stray_request) begin
        stray_request = 0;
        valid = 1;
        last = stray_last;
        data = stray_data;
      end
    endfunction
  endclass

endpackage
