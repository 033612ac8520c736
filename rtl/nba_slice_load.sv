// Slice load port

module nba_slice_load
  import nba_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_reset,

  // load port
  input  logic                    ld_valid,
  output logic                    ld_ready,
  input  logic [CHUNK_BITS-1:0]   ld_data,
  input  logic [LD_USER_BITS-1:0] ld_user,

  // targets held by the operation, now and from the next cycle
  input  logic [7:0]              target_blocked,
  input  logic [7:0]              target_blocked_next,

  // memory writes
  output logic                    write,
  output logic [2:0]              target,
  output logic [7:0]              address,
  output logic [CHUNK_BITS-1:0]   beat,
  output logic [63:0]             value_weight_word,
  output logic [31:0]             score_word
);

  logic       ready_q;
  logic       accept;
  logic [3:0] beat_words;
  logic [3:0] remaining;
  logic [3:0] remaining_next;
  logic [2:0] word_index;
  logic [2:0] word_index_next;
  logic [2:0] target_next;
  logic       write_next;
  logic [5:0] beat_address;

  // take a beat
  // Ready comes from a register and only looks at the beat already held,
  // never at the incoming one, to keep the port free of input-to-output paths.
  assign ld_ready = ready_q && !port_reset;
  assign accept = ld_valid && ready_q && !reset;

  always_comb begin
    case (ld_user[8:6])
      TARGET_TOKEN_0: beat_words = 4'd1;
      TARGET_TOKEN_1: beat_words = 4'd1;
      TARGET_VALUE_WEIGHT_0: beat_words = 4'd4;
      TARGET_VALUE_WEIGHT_1: beat_words = 4'd4;
      TARGET_SCORE_TILE: beat_words = 4'd8;
      default: beat_words = 4'd0;
    endcase
  end

  // write the held beat
  // A beat whose memory the operation holds waits before its first word.
  // Once started it runs to the end, and the operation waits for it.
  assign write = (remaining != 4'd0) && ((word_index != 3'd0) || !target_blocked[target]);

  always_comb begin
    remaining_next = remaining - 4'(write);
    word_index_next = word_index + 3'(write);
    target_next = target;
    if (accept) begin
      remaining_next = beat_words;
      word_index_next = '0;
      target_next = ld_user[8:6];
    end
  end

  // be ready when the buffer drains in the next cycle
  assign write_next = (remaining_next != 4'd0)
                   && ((word_index_next != 3'd0) || !target_blocked_next[target_next]);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      word_index <= '0;
      ready_q <= 1'b0;
    end else begin
      remaining <= remaining_next;
      word_index <= word_index_next;
      ready_q <= (remaining_next == 4'd0) || ((remaining_next == 4'd1) && write_next);
    end
  end

  // hold the beat
  always_ff @(posedge clk) begin
    if (accept) begin
      beat <= ld_data;
      target <= ld_user[8:6];
      beat_address <= ld_user[5:0];
    end
  end

  // form the word address
  always_comb begin
    case (target)
      TARGET_VALUE_WEIGHT_0: address = {beat_address, word_index[1:0]};
      TARGET_VALUE_WEIGHT_1: address = {beat_address, word_index[1:0]};
      TARGET_SCORE_TILE: address = {beat_address[4:0], word_index};
      default: address = {2'b00, beat_address};
    endcase
  end

  // select the word of the beat
  assign value_weight_word = beat[64*word_index[1:0] +: 64];
  assign score_word = beat[32*word_index +: 32];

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

  // a beat is written in full before the next is taken
  assert property (@(posedge clk)
    !(checking === 1'b1) || reset || !(accept && (remaining - 4'(write) != 4'd0)));
  assert property (@(posedge clk) !(checking === 1'b1) || !(reset && ld_valid && ld_ready));

endmodule
