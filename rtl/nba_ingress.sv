// Ingress port and header decode

module nba_ingress
  import nba_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  // ingress port
  input  logic                    ingress_valid,
  output logic                    ingress_ready,
  input  logic [CHUNK_BITS-1:0]   ingress_data,
  input  logic                    ingress_user,

  // data beats towards the distribution
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [CHUNK_BITS-1:0]   out_data,
  output logic [LD_USER_BITS-1:0] out_user,
  output logic [SLICES-1:0]       out_mask,

  output logic                    header_error
);

  logic                  beat_valid;
  logic                  beat_ready;
  logic [CHUNK_BITS-1:0] beat_data;
  logic                  beat_header;
  logic                  beat_take;
  logic                  header_take;
  logic                  data_take;
  logic                  input_occupied;

  logic                  packet_open;
  logic                  packet_drop;
  logic [5:0]            beats_left;
  logic [SLICES-1:0]     packet_mask;
  logic [2:0]            packet_target;
  logic [5:0]            packet_address;

  logic [SLICES-1:0]     header_mask;
  logic [2:0]            header_target;
  logic                  header_bad;
  logic                  forward;

  // take beats through a skid buffer
  // The distribution's ready carries ld_ready of slices 2 and 3, so keep it off the clock gates.
  nba_skid #(
    .WIDTH      (CHUNK_BITS + 1),
    .LATE_READY (1'b1)
  ) u_input (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (ingress_valid),
    .in_ready  (ingress_ready),
    .in_data   ({ingress_user, ingress_data}),
    .in_need   (1'b1),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_header, beat_data}),
    .occupied  (input_occupied)
  );

  // decode the header
  assign header_mask = beat_data[7:0];
  assign header_target = beat_data[10:8];
  assign header_bad = (header_target > TARGET_SCORE_TILE) || (header_mask == '0);

  // Headers and dropped beats are always taken, only forwarded beats wait for the distribution.
  assign forward = beat_valid && !beat_header && packet_open && !packet_drop;
  assign beat_ready = !forward || out_ready;
  assign beat_take = beat_valid && beat_ready;
  assign header_take = beat_take && beat_header;
  assign data_take = beat_take && !beat_header;

  assign out_valid = forward;
  assign out_data = beat_data;
  assign out_user = {packet_target, packet_address};
  assign out_mask = packet_mask;

  // track the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_drop <= 1'b0;
      header_error <= 1'b0;
    end else begin
      header_error <= 1'b0;
      if (header_take) begin
        packet_open <= 1'b1;
        packet_drop <= header_bad;
        header_error <= header_bad || packet_open;
      end else if (data_take) begin
        if (!packet_open) begin
          header_error <= 1'b1;
        end else if (beats_left == '0) begin
          packet_open <= 1'b0;
        end
      end
    end
  end

  // hold the packet fields
  // Reset the fields that steer the distribution, so that no beat is steered by an unknown mask.
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
      packet_mask <= '0;
      packet_target <= '0;
      packet_address <= '0;
    end else if (header_take) begin
      beats_left <= beat_data[29:24];
      packet_mask <= header_mask;
      packet_target <= header_target;
      packet_address <= beat_data[21:16];
    end else if (data_take) begin
      beats_left <= beats_left - 6'd1;
      packet_address <= packet_address + 6'd1;
    end
  end

endmodule
