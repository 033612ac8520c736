// Row-burst stager

module nba_row_stager
  import nba_pkg::*;
(
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 reset,
  input  logic                 port_reset_next,

  // row-burst port
  input  logic                 row_valid,
  input  logic                 row_last,
  input  logic [BEAT_BITS-1:0] row_data,
  output logic                 row_credit,
  output logic                 row_open,
  output logic                 row_error,

  // operation
  input  logic                 start,
  input  logic [7:0]           rows,

  // staging halves
  input  logic [1:0]           release_half,
  output logic [1:0]           half_full,
  output logic [1:0]           half_double,

  // weight writes
  output logic                 write_enable,
  output logic                 write_half,
  output logic [5:0]           write_address,
  output logic [255:0]         write_data,

  output logic                 busy
);

  localparam int SLOT_BITS = $clog2(BEAT_FIFO_DEPTH + 1);
  localparam int QUIET_BITS = $clog2(ROW_OPEN_QUIET + 1);

  // port registers
  logic                 row_valid_q;
  logic                 row_last_q;
  logic [BEAT_BITS-1:0] row_data_q;

  // open and credits
  logic [QUIET_BITS-1:0] quiet_count;
  logic                  open_q;
  logic                  credit_q;
  logic                  credit_next;
  logic                  open_out_q;
  logic                  credit_out_q;
  logic [13:0]           credit_limit;
  logic [13:0]           credits_granted;
  logic [SLOT_BITS-1:0]  slots_used;
  logic [SLOT_BITS-1:0]  credits_outstanding;

  // arrival checks
  logic                  beat_present;
  logic                  beat_take;
  logic                  beat_uncredited;
  logic                  beat_misframed;
  logic [5:0]            arrival_count;
  logic                  error_q;

  // beat FIFO
  logic                  fifo_empty;
  logic                  fifo_full;
  logic                  fifo_pop;
  logic [BEAT_BITS-1:0]  fifo_data;

  // packing and halves
  logic [7:0]            rows_total;
  logic [7:0]            rows_staged;
  logic [5:0]            beat_index;
  logic                  row_in_half;
  logic                  fill_half;
  logic                  half_complete;
  logic                  complete_q;
  logic                  complete_half;
  logic                  complete_double;
  logic                  row_done;
  logic                  write_q;

  // sample the port
  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid_q <= 1'b0;
      row_last_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
      row_last_q <= row_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    row_data_q <= row_data;
  end

  // open after the quiet time
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= '0;
      open_q <= 1'b0;
    end else if (!open_q) begin
      quiet_count <= quiet_count + 1'b1;
      open_q <= (quiet_count == QUIET_BITS'(ROW_OPEN_QUIET - 1));
    end
  end

  // check arriving beats
  assign beat_present = row_valid_q && open_q;
  assign beat_take = beat_present && (credits_outstanding != '0);
  assign beat_uncredited = beat_present && (credits_outstanding == '0);
  assign beat_misframed = beat_take && (row_last_q != (arrival_count == 6'(ROW_BEATS - 1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_count <= '0;
      error_q <= 1'b0;
    end else begin
      if (start) begin
        arrival_count <= '0;
      end else if (beat_take) begin
        arrival_count <= arrival_count + 1'b1;
      end
      error_q <= beat_uncredited || beat_misframed;
    end
  end

  // grant credits
  // A slot is held from the credit until its beat leaves the FIFO.
  // Outstanding credits plus stored beats then never exceed the depth.
  // A credit counts as outstanding from the edge after the one that drives
  // it onto row_credit, so a beat sampled at that driving edge finds no
  // credit for it and is dropped as uncredited. The count takes the credit
  // from credit_q, the copy that stays off the pin, because a load on
  // credit_out_q pulls the port register away from row_credit.
  assign credit_next = open_q
                    && !start
                    && (credits_granted != credit_limit)
                    && (slots_used != SLOT_BITS'(BEAT_FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_limit <= '0;
      credits_granted <= '0;
      slots_used <= '0;
      credits_outstanding <= '0;
    end else begin
      if (start) begin
        credit_limit <= {rows, 6'd0};
        credits_granted <= '0;
      end else if (credit_next) begin
        credits_granted <= credits_granted + 1'b1;
      end
      slots_used <= slots_used + SLOT_BITS'(credit_next) - SLOT_BITS'(fifo_pop);
      credits_outstanding <= credits_outstanding + SLOT_BITS'(credit_q) - SLOT_BITS'(beat_take);
    end
  end

  // buffer beats
  nba_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (BEAT_FIFO_DEPTH)
  ) u_beat_fifo (
    .clk       (gated_clk),
    .reset     (reset),
    .push      (beat_take),
    .push_data (row_data_q),
    .pop       (fifo_pop),
    .pop_data  (fifo_data),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // pack beat pairs into words
  assign fifo_pop = !fifo_empty && !half_full[fill_half];
  assign row_done = fifo_pop && (beat_index == 6'(ROW_BEATS - 1));
  assign half_complete = row_done && (row_in_half || (rows_staged + 8'd1 == rows_total));

  always_ff @(posedge gated_clk) begin
    if (fifo_pop && !beat_index[0]) begin
      write_data[127:0] <= fifo_data;
    end
    if (fifo_pop && beat_index[0]) begin
      write_data[255:128] <= fifo_data;
      write_address <= {row_in_half, beat_index[5:1]};
      write_half <= fill_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_total <= '0;
      rows_staged <= '0;
      beat_index <= '0;
      row_in_half <= 1'b0;
      fill_half <= 1'b0;
      write_q <= 1'b0;
      complete_q <= 1'b0;
      complete_half <= 1'b0;
      complete_double <= 1'b0;
    end else begin
      write_q <= fifo_pop && beat_index[0];
      complete_q <= half_complete;
      if (half_complete) begin
        complete_half <= fill_half;
        complete_double <= row_in_half;
      end
      if (start) begin
        rows_total <= rows;
        rows_staged <= '0;
        beat_index <= '0;
        row_in_half <= 1'b0;
        fill_half <= 1'b0;
      end else if (fifo_pop) begin
        beat_index <= beat_index + 1'b1;
        if (row_done) begin
          rows_staged <= rows_staged + 1'b1;
          row_in_half <= !half_complete;
        end
        if (half_complete) begin
          fill_half <= !fill_half;
        end
      end
    end
  end

  // mark halves full after their last write
  always_ff @(posedge clk) begin
    if (reset) begin
      half_full <= '0;
      half_double <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (complete_q && (complete_half == 1'(half))) begin
          half_full[half] <= 1'b1;
          half_double[half] <= complete_double;
        end else if (release_half[half]) begin
          half_full[half] <= 1'b0;
        end
      end
    end
  end

  // register the handshake outputs
  // These copies of open and credit also clear in the first reset cycle,
  // because they take the reset one cycle ahead. A gate behind the
  // registers would leave the slice's longest path to the row pins.
  always_ff @(posedge clk) begin
    open_out_q <= (open_q || (quiet_count == QUIET_BITS'(ROW_OPEN_QUIET - 1))) && !reset && !port_reset_next;
    credit_out_q <= credit_next && !reset && !port_reset_next;
  end

  // drive outputs
  assign write_enable = write_q;
  assign row_credit = credit_out_q;
  assign row_open = open_out_q;
  assign row_error = error_q;
  assign busy = (credits_granted != credit_limit) || (slots_used != '0) || write_q || complete_q;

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

  // storage never overrun
  assert property (@(posedge clk) !(checking === 1'b1) || reset || !(beat_take && fifo_full && !fifo_pop));
  assert property (@(posedge clk) !(checking === 1'b1) || reset || !(fifo_pop && !busy));

endmodule
