// Ring transmit reader

module nba_slice_ring_tx
  import nba_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // operation
  input  logic                        start,
  input  logic                        running,
  input  logic [7:0]                  rows,

  // staged K rows in W[0]
  input  logic [1:0]                  half_full,
  input  logic [1:0]                  half_double,
  output logic                        read_enable,
  output logic                        read_half,
  output logic [5:0]                  read_address,
  output logic [1:0]                  release_half,
  input  logic [CHUNK_BITS-1:0]       weight_data_0,
  input  logic [CHUNK_BITS-1:0]       weight_data_1,

  // offer to the ring stop
  output logic                        ring_tx_valid,
  input  logic                        ring_tx_ready,
  output logic [CHUNK_BITS-1:0]       ring_tx_data,
  output logic [RING_TX_TAG_BITS-1:0] ring_tx_tag
);

  localparam int ENTRIES = 3;

  // prefetch queue, entry 0 at the port
  logic [ENTRIES-1:0]    entry_valid;
  logic [CHUNK_BITS-1:0] entry_data [ENTRIES];
  logic [4:0]            entry_head [ENTRIES];
  logic                  entry_last [ENTRIES];
  logic [ENTRIES-1:0]    next_valid;
  logic [CHUNK_BITS-1:0] next_data [ENTRIES];
  logic [4:0]            next_head [ENTRIES];
  logic                  next_last [ENTRIES];
  logic [1:0]            entry_count;

  // reads in flight
  logic                  half;
  logic [5:0]            word;
  logic                  last_word;
  logic                  inflight;
  logic                  inflight_half;
  logic [4:0]            inflight_head;
  logic                  inflight_last;
  logic [CHUNK_BITS-1:0] inflight_data;
  logic                  inflight_placed;

  // injection count
  logic                  pop;
  logic [12:0]           remaining;
  logic                  remaining_one;
  logic                  pass_q;
  logic                  pass_next;
  logic                  offer_q;

  // read the staged half
  // Three entries cover the two reads in flight at one chunk a cycle,
  // with every read decided from registered counts only.
  assign entry_count = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);
  assign last_word = half_double[half] ? (word == 6'd63) : (word == 6'd31);
  assign read_enable = running && half_full[half] && (3'(entry_count) + 3'(inflight) < 3'(ENTRIES));
  assign read_half = half;
  assign read_address = word;
  assign release_half[0] = read_enable && last_word && !half;
  assign release_half[1] = read_enable && last_word && half;

  always_ff @(posedge clk) begin
    if (reset) begin
      half <= 1'b0;
      word <= '0;
      inflight <= 1'b0;
    end else begin
      inflight <= read_enable;
      if (start) begin
        half <= 1'b0;
        word <= '0;
      end else if (read_enable) begin
        word <= last_word ? 6'd0 : word + 1'b1;
        if (last_word) begin
          half <= !half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      inflight_half <= half;
      inflight_head <= word[4:0];
      inflight_last <= last_word;
    end
  end

  assign inflight_data = inflight_half ? weight_data_1 : weight_data_0;

  // shift out and refill the queue
  assign pop = entry_valid[0] && ring_tx_ready;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (pop && index < ENTRIES - 1) begin
        next_valid[index] = entry_valid[index + 1];
        next_data[index] = entry_data[index + 1];
        next_head[index] = entry_head[index + 1];
        next_last[index] = entry_last[index + 1];
      end else if (pop) begin
        next_valid[index] = 1'b0;
        next_data[index] = entry_data[index];
        next_head[index] = entry_head[index];
        next_last[index] = entry_last[index];
      end else begin
        next_valid[index] = entry_valid[index];
        next_data[index] = entry_data[index];
        next_head[index] = entry_head[index];
        next_last[index] = entry_last[index];
      end
    end
    inflight_placed = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (inflight && !inflight_placed && !next_valid[index]) begin
        inflight_placed = 1'b1;
        next_valid[index] = 1'b1;
        next_data[index] = inflight_data;
        next_head[index] = inflight_head;
        next_last[index] = inflight_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (reset) begin
        entry_valid[index] <= 1'b0;
      end else begin
        entry_valid[index] <= next_valid[index];
      end
      entry_data[index] <= next_data[index];
      entry_head[index] <= next_head[index];
      entry_last[index] <= next_last[index];
    end
  end

  // pass once every own chunk is injected
  assign remaining_one = (remaining == 13'd1);
  assign pass_next = start ? (rows == 8'd0) : (pass_q || (pop && remaining_one));

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      pass_q <= 1'b1;
      offer_q <= 1'b1;
    end else begin
      if (start) begin
        remaining <= {rows, 5'd0};
      end else if (pop) begin
        remaining <= remaining - 1'b1;
      end
      pass_q <= pass_next;
      offer_q <= next_valid[0] || pass_next;
    end
  end

  // drive the offer
  assign ring_tx_valid = offer_q;
  assign ring_tx_data = entry_data[0];
  assign ring_tx_tag = {pass_q, entry_last[0], entry_head[0]};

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

  // chunks only while not passing
  assert property (@(posedge clk) !(checking === 1'b1) || reset || !(entry_valid[0] && pass_q));
  assert property (@(posedge clk)
    !(checking === 1'b1) || reset || !(inflight && !pop && entry_count == 2'(ENTRIES)));

endmodule
