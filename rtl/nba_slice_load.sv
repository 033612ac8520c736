// Slice load port

module nba_slice_load
  import nba_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_next,

  // load port
  input  logic                    ld_valid,
  output logic                    ld_ready,
  input  logic [CHUNK_BITS-1:0]   ld_data,
  input  logic [LD_USER_BITS-1:0] ld_user,

  // targets held by the operation from the next cycle
  input  logic [7:0]              target_blocked_next,

  // memory writes
  output logic                    pending,
  output logic [2:0]              target,
  output logic [7:0]              address,
  output logic [CHUNK_BITS-1:0]   beat,
  output logic [63:0]             value_weight_word,
  output logic [31:0]             score_word
);

  logic       accept;
  logic [7:0] target_ready;
  logic [3:0] remaining;
  logic [3:0] remaining_next;
  logic [3:0] beat_words;
  logic [2:0] word_index;
  logic [5:0] beat_address;

  // take a beat
  // Ready is registered per target and selected by the incoming target.
  // A beat is never taken for a memory that the operation holds.
  assign ld_ready = target_ready[ld_user[8:6]] && !reset_next;
  assign accept = ld_valid && ld_ready;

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

  // count words left to write
  always_comb begin
    remaining_next = remaining;
    if (remaining != 4'd0) begin
      remaining_next = remaining - 4'd1;
    end
    if (accept) begin
      remaining_next = beat_words;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
    end else begin
      remaining <= remaining_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      target_ready <= '0;
    end else begin
      target_ready <= {8{remaining_next <= 4'd1}} & ~target_blocked_next;
    end
  end

  // hold the beat
  always_ff @(posedge clk) begin
    if (accept) begin
      beat <= ld_data;
      target <= ld_user[8:6];
      beat_address <= ld_user[5:0];
      word_index <= '0;
    end else if (remaining != 4'd0) begin
      word_index <= word_index + 1'b1;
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

  assign pending = (remaining != 4'd0);

  // no transfer in reset
  // The check ignores unknown values, which the ports carry before the
  // first reset edge.
  assert property (@(posedge clk) !bit'(reset && ld_valid && ld_ready));

endmodule
