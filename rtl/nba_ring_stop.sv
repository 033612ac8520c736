// Ring stop

module nba_ring_stop
  import nba_pkg::*;
#(
  parameter logic [2:0] POSITION = 3'd0,
  parameter logic [2:0] NEXT_POSITION = 3'd2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        hold,
  input  logic                        place_turn,

  // upstream hop register
  input  logic                        in_valid,
  input  logic [CHUNK_BITS-1:0]       in_data,
  input  logic [2:0]                  in_source,
  input  logic [4:0]                  in_head,
  input  logic                        in_turn,
  input  logic                        in_free,

  // offer from the slice
  input  logic                        tx_valid,
  output logic                        tx_ready,
  input  logic [CHUNK_BITS-1:0]       tx_data,
  input  logic [RING_TX_TAG_BITS-1:0] tx_tag,

  // own hop register
  output logic                        hop_valid,
  output logic [CHUNK_BITS-1:0]       hop_data,
  output logic [2:0]                  hop_source,
  output logic [4:0]                  hop_head,
  output logic                        hop_turn,
  output logic                        hop_free,
  output logic                        turn_held
);

  logic has_turn;
  logic offer_pass;
  logic offer_chunk;
  logic slot_free;
  logic slot_open;
  logic pass;
  logic inject;
  logic forward_valid;
  logic hop_clk;
  logic [31:0] armed;
  logic checking;

  // decode the offer
  assign has_turn = turn_held || in_turn;
  assign offer_pass = tx_tag[6];
  assign offer_chunk = tx_valid && !tx_tag[6];
  assign slot_free = in_free;

  // apply the turn rules in order
  assign pass = has_turn && offer_pass;
  assign inject = has_turn && offer_chunk && slot_free && !pass && !place_turn;
  assign forward_valid = in_valid && (in_source != POSITION);

  // Leave the offer out of tx_ready, because the slice's offer and its pop of the chunk would
  // otherwise close a loop through the stop within one cycle. The slice pops only while it
  // holds a chunk, and it never holds one while it offers pass, so a pop still equals an
  // inject outside hold and reset.
  assign slot_open = has_turn && slot_free && !place_turn && !hold && !rst;
  assign tx_ready = slot_open;

  // move valid bits and the turn
  // Place the turn at a score start even under hold, because the start is a single pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= 1'b0;
      hop_turn <= 1'b0;
      turn_held <= (POSITION == 3'd0);
    end else begin
      if (!hold) begin
        hop_valid <= inject || forward_valid;
        hop_turn <= inject ? tx_tag[5] : pass;
        turn_held <= inject ? !tx_tag[5] : has_turn && !pass;
      end
      if (place_turn) begin
        hop_turn <= 1'b0;
        turn_held <= (POSITION == 3'd0);
      end
    end
  end

  // tell the next stop whether its slot is free
  // The flag is registered here, so that the next stop's tx_ready starts from a register and
  // not from a compare of the source after a hop of two slice pitches. It always equals
  // !hop_valid || hop_source == NEXT_POSITION, and a stop never injects for its successor.
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_free <= 1'b1;
    end else if (!hold) begin
      hop_free <= !inject && (!forward_valid || in_source == NEXT_POSITION);
    end
  end

  // move the chunk and its tag
  nba_clock_gate u_hop_gate (
    .clk         (clk),
    .enable      (!hold || rst),
    .test_enable (test_mode),
    .gated_clk   (hop_clk)
  );

  always_ff @(posedge hop_clk) begin
    hop_data <= inject ? tx_data : in_data;
  end

  // Reset the tag as well, so that an empty slot never selects on an unknown source.
  always_ff @(posedge hop_clk) begin
    if (rst) begin
      hop_source <= '0;
      hop_head <= '0;
    end else if (inject) begin
      hop_source <= POSITION;
      hop_head <= tx_tag[4:0];
    end else begin
      hop_source <= in_source;
      hop_head <= in_head;
    end
  end

  // arm the checks at the first reset
  // The checks stay off until a reset has loaded the code. A two-state simulation starts
  // every register at random, and a one-bit flag could arm the checks before any reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 32'hA5C3_5A3C;
    end
  end

  assign checking = (armed === 32'hA5C3_5A3C);

  // check injection and the free flag
  assert property (@(posedge clk) !(checking === 1'b1) || rst || !tx_ready || slot_free);
  assert property (@(posedge clk) !(checking === 1'b1) || rst || !tx_ready || !offer_chunk || inject);
  assert property (@(posedge clk) !(checking === 1'b1) || rst ||
                   (hop_free == (!hop_valid || hop_source == NEXT_POSITION)));

endmodule
