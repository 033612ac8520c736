// AXI4-Lite register block

module nba_axil_regs
  import nba_pkg::*;
(
  input  logic              cfg_clk,
  input  logic              cfg_reset,
  input  logic              core_clk,
  input  logic              core_reset,

  // AXI4-Lite
  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [11:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [11:0]       axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,
  output logic              axil_irq,

  // core status
  input  logic              busy_live,
  input  logic [SLICES-1:0] slice_busy,
  input  logic              row_error,
  input  logic              header_error,

  // operation
  output logic              start,
  output logic [1:0]        op_mode,
  output logic              op_slot,
  output logic              op_vw_sel,
  output logic              op_init,
  output logic              op_readout,
  output logic [SLICES-1:0] op_slices,
  output logic [7:0]        op_rows,
  output logic [4:0]        op_shift,
  output logic [6:0]        op_vr_addr,
  output logic [10:0]       op_total_rows
);

  localparam logic [31:0] ID_VALUE = 32'h4E42_4101;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam int          SETTLE_CYCLES = 8;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_OP_MODE = 10'h004;
  localparam logic [9:0] ADDR_OP_SLICES = 10'h005;
  localparam logic [9:0] ADDR_OP_ROWS = 10'h006;
  localparam logic [9:0] ADDR_OP_SHIFT = 10'h007;
  localparam logic [9:0] ADDR_OP_VR_ADDR = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h009;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h00A;
  localparam logic [9:0] ADDR_OP_COUNT = 10'h00B;
  localparam logic [9:0] ADDR_BUSY_CYCLES = 10'h00C;

  // core side
  logic start_request;
  logic start_seen;
  logic busy_core;
  logic core_reset_delayed;
  logic core_reset_seen;
  logic row_error_first;
  logic row_error_second;
  logic header_error_first;
  logic header_error_second;

  // write channel
  logic        block_reset;
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_go;
  logic [7:0]  write_byte;
  logic        write_low;
  logic        response_valid;
  logic [1:0]  response;
  logic        read_valid;
  logic [31:0] read_data;
  logic [31:0] read_value;

  // registers
  logic [3:0]  error_flags;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [31:0] op_count;
  logic [31:0] busy_cycles;
  logic [3:0]  settle_count;
  logic        settled;
  logic        op_active;
  logic        busy;
  logic [3:0]  member_count;

  // events
  logic        start_write;
  logic        start_accept;
  logic        start_refuse;
  logic        abort;
  logic        done;
  logic [3:0]  error_set;
  logic [3:0]  error_clear;
  logic [1:0]  irq_set;
  logic [1:0]  irq_clear;

  // turn the start into one core cycle
  // start_request stays high for two core cycles. A core reset in either
  // of them marks the request as seen, so a request that meets a core
  // reset never starts an operation; the register block aborts it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start_seen <= start_request;
      start <= 1'b0;
    end else begin
      start_seen <= start_request;
      start <= start_request && !start_seen;
    end
  end

  // sample live busy and stretch events
  // Stretch each core event to two core cycles, so exactly one cfg_clk edge samples it.
  always_ff @(posedge core_clk) begin
    core_reset_delayed <= core_reset;
    if (core_reset) begin
      busy_core <= 1'b0;
      row_error_first <= 1'b0;
      row_error_second <= 1'b0;
      header_error_first <= 1'b0;
      header_error_second <= 1'b0;
    end else begin
      busy_core <= busy_live;
      row_error_first <= row_error;
      row_error_second <= row_error_first;
      header_error_first <= header_error;
      header_error_second <= header_error_first;
    end
  end

  assign core_reset_seen = core_reset || core_reset_delayed;

  // copy the reset onto cfg_clk
  // Reset the registers and mask the AXI4-Lite outputs from this one copy, to keep the
  // port low in every cycle in which the registers are in reset. The synchronizer output
  // itself is launched on a core_clk edge and cannot reach the port budget.
  always_ff @(posedge cfg_clk) begin
    block_reset <= cfg_reset;
  end

  // hold write address and data
  assign axil_awready = !write_address_held && !block_reset;
  assign axil_wready = !write_data_held && !block_reset;
  assign write_go = write_address_held && write_data_held && !response_valid;
  assign write_byte = write_data[7:0];
  assign write_low = write_go && write_strobe[0];

  always_ff @(posedge cfg_clk) begin
    if (block_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        write_address_held <= 1'b1;
      end else if (write_go) begin
        write_address_held <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        write_data_held <= 1'b1;
      end else if (write_go) begin
        write_data_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axil_awvalid && axil_awready) begin
      write_address <= axil_awaddr[11:2];
    end
    if (axil_wvalid && axil_wready) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // answer the write
  always_ff @(posedge cfg_clk) begin
    if (block_reset) begin
      response_valid <= 1'b0;
      response <= RESP_OKAY;
    end else if (write_go) begin
      response_valid <= 1'b1;
      response <= start_refuse ? RESP_SLVERR : RESP_OKAY;
    end else if (axil_bready) begin
      response_valid <= 1'b0;
    end
  end

  assign axil_bvalid = response_valid && !block_reset;
  assign axil_bresp = response;

  // start, abort and complete operations
  assign busy = busy_core || (op_active && !settled);
  assign settled = (settle_count == 4'(SETTLE_CYCLES));
  assign start_write = write_low && (write_address == ADDR_CONTROL) && write_byte[0];
  assign start_accept = start_write && settled && !busy && !core_reset_seen;
  assign start_refuse = start_write && !start_accept;
  assign abort = op_active && core_reset_seen;
  assign done = op_active && !busy && !core_reset_seen;

  always_ff @(posedge cfg_clk) begin
    if (block_reset) begin
      start_request <= 1'b0;
      settle_count <= '0;
      op_active <= 1'b0;
      op_count <= '0;
      busy_cycles <= '0;
    end else begin
      start_request <= start_accept;
      if (start_accept) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end
      if (start_accept) begin
        op_active <= 1'b1;
      end else if (abort || done) begin
        op_active <= 1'b0;
      end
      if (done) begin
        op_count <= op_count + 32'd1;
      end
      if (busy) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
    end
  end

  // set and clear flags
  assign error_set = {start_refuse, header_error_first || header_error_second,
                      row_error_first || row_error_second, abort};
  assign error_clear = (write_low && write_address == ADDR_ERROR) ? write_byte[3:0] : '0;
  assign irq_set = {error_set != '0, done};
  assign irq_clear = (write_low && write_address == ADDR_IRQ_STATUS) ? write_byte[1:0] : '0;

  always_ff @(posedge cfg_clk) begin
    if (block_reset) begin
      error_flags <= '0;
      irq_status <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign axil_irq = ((irq_status & irq_enable) != '0) && !block_reset;

  // write the operation fields
  always_ff @(posedge cfg_clk) begin
    if (block_reset) begin
      op_mode <= '0;
      op_slot <= 1'b0;
      op_vw_sel <= 1'b0;
      op_init <= 1'b0;
      op_readout <= 1'b0;
      op_slices <= '0;
      op_rows <= '0;
      op_shift <= '0;
      op_vr_addr <= '0;
      irq_enable <= '0;
    end else if (write_low) begin
      case (write_address)
        ADDR_OP_MODE: begin
          op_mode <= write_byte[1:0];
          op_slot <= write_byte[4];
          op_vw_sel <= write_byte[5];
          op_init <= write_byte[6];
          op_readout <= write_byte[7];
        end
        ADDR_OP_SLICES: op_slices <= write_byte;
        ADDR_OP_ROWS: op_rows <= write_byte;
        ADDR_OP_SHIFT: op_shift <= write_byte[4:0];
        ADDR_OP_VR_ADDR: op_vr_addr <= write_byte[6:0];
        ADDR_IRQ_ENABLE: irq_enable <= write_byte[1:0];
        default: ;
      endcase
    end
  end

  // count the K rows that every member of a score operation sees
  // Count members and multiply in separate cfg cycles. Both settle well before a START
  // can follow the last OP write.
  always_ff @(posedge cfg_clk) begin
    if (block_reset) begin
      member_count <= '0;
      op_total_rows <= '0;
    end else begin
      member_count <= 4'($countones(op_slices));
      op_total_rows <= 11'(op_rows) * 11'(member_count);
    end
  end

  // decode the read
  always_comb begin
    read_value = '0;
    case (axil_araddr[11:2])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {16'd0, slice_busy, 6'd0, core_reset, busy};
      ADDR_ERROR: read_value = {28'd0, error_flags};
      ADDR_OP_MODE: read_value = {24'd0, op_readout, op_init, op_vw_sel, op_slot, 2'd0, op_mode};
      ADDR_OP_SLICES: read_value = {24'd0, op_slices};
      ADDR_OP_ROWS: read_value = {24'd0, op_rows};
      ADDR_OP_SHIFT: read_value = {27'd0, op_shift};
      ADDR_OP_VR_ADDR: read_value = {25'd0, op_vr_addr};
      ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status};
      ADDR_OP_COUNT: read_value = op_count;
      ADDR_BUSY_CYCLES: read_value = busy_cycles;
      default: read_value = '0;
    endcase
  end

  assign axil_arready = !read_valid && !block_reset;

  always_ff @(posedge cfg_clk) begin
    if (block_reset) begin
      read_valid <= 1'b0;
    end else if (axil_arvalid && axil_arready) begin
      read_valid <= 1'b1;
    end else if (axil_rready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axil_arvalid && axil_arready) begin
      read_data <= read_value;
    end
  end

  assign axil_rvalid = read_valid && !block_reset;
  assign axil_rdata = read_data;
  assign axil_rresp = RESP_OKAY;

endmodule
