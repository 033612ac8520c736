// Skid buffer with a registered ready

module nba_skid #(
  parameter int WIDTH = 8,
  parameter int BRANCHES = 1,
  parameter int ENTRIES = 2,
  parameter bit LOCAL_RESET = 1'b0,
  parameter bit LATE_READY = 1'b0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // upstream
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  input  logic [BRANCHES-1:0] in_need,

  // downstream, one handshake per branch
  output logic [BRANCHES-1:0] out_valid,
  input  logic [BRANCHES-1:0] out_ready,
  output logic [WIDTH-1:0]    out_data,

  output logic                occupied
);

  logic reset;
  logic in_fire;

  // take the reset
  // A stage far from the reset synchronizer keeps a copy of its own and leaves reset one
  // cycle later, so that no output of it is gated by the long reset net.
  if (LOCAL_RESET) begin : g_local_reset
    always_ff @(posedge clk) begin
      reset <= rst;
    end
  end else begin : g_shared_reset
    assign reset = rst;
  end

  assign in_fire = in_valid && in_ready;

  if (LATE_READY) begin : g_pointer
    // Where out_ready arrives late, the two entries take turns by pointer, so that out_ready
    // reaches only the pointer and valid registers and never a clock gate enable.
    logic [1:0]          entry_valid;
    logic [BRANCHES-1:0] entry_need [2];
    logic [WIDTH-1:0]    entry_data [2];
    logic [BRANCHES-1:0] taken;
    logic [BRANCHES-1:0] served;
    logic                read_pointer;
    logic                write_pointer;
    logic                head_done;

    // offer the head entry
    assign out_valid = (entry_valid[read_pointer] && !reset) ? (entry_need[read_pointer] & ~taken) : '0;
    assign out_data = entry_data[read_pointer];
    assign in_ready = (entry_valid != 2'b11) && !reset;
    assign occupied = (entry_valid != 2'b00);

    // The head leaves once every branch it needs has taken it.
    assign served = out_valid & out_ready;
    assign head_done = entry_valid[read_pointer] && ((taken | served | ~entry_need[read_pointer]) == '1);

    // move the pointers
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid <= '0;
        taken <= '0;
        read_pointer <= 1'b0;
        write_pointer <= 1'b0;
      end else begin
        if (head_done) begin
          entry_valid[read_pointer] <= 1'b0;
          read_pointer <= !read_pointer;
          taken <= '0;
        end else begin
          taken <= taken | served;
        end
        if (in_fire) begin
          entry_valid[write_pointer] <= 1'b1;
          write_pointer <= !write_pointer;
        end
      end
    end

    // write the entries
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic                entry_clk;
      logic [WIDTH-1:0]    stored_data;
      logic [BRANCHES-1:0] stored_need;

      // Load the free entry whether or not a beat arrives, so that in_valid,
      // which comes from far away, reaches no clock gate enable. The entry
      // stays invalid until a beat is taken.
      nba_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((in_ready && write_pointer == 1'(e)) || reset),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data <= in_data;
        stored_need <= in_need;
      end

      assign entry_data[e] = stored_data;
      assign entry_need[e] = stored_need;
    end
  end else begin : g_main
    logic                main_valid;
    logic [BRANCHES-1:0] main_pending;
    logic [BRANCHES-1:0] remaining;
    logic                main_free;
    logic                main_load;
    logic                main_clk;
    logic                spare_valid;
    logic [BRANCHES-1:0] spare_need;
    logic [WIDTH-1:0]    spare_data;

    // drive the handshakes
    assign out_valid = (main_valid && !reset) ? main_pending : '0;
    assign occupied = main_valid || spare_valid;

    // A beat leaves once every branch it needs has taken it.
    assign remaining = main_pending & ~out_ready;
    assign main_free = !main_valid || (remaining == '0);
    assign main_load = main_free && (spare_valid || in_fire);

    // track the entries
    always_ff @(posedge clk) begin
      if (reset) begin
        main_valid <= 1'b0;
        main_pending <= '0;
      end else if (main_free) begin
        main_valid <= spare_valid || in_fire;
        main_pending <= spare_valid ? spare_need : in_need;
      end else begin
        main_pending <= remaining;
      end
    end

    // load the main register
    nba_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load || reset),
      .test_enable (test_mode),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
      out_data <= spare_valid ? spare_data : in_data;
    end

    if (ENTRIES > 1) begin : g_spare
      logic spare_clk;

      // The spare entry makes in_ready a register, at the cost of a second word.
      assign in_ready = !spare_valid && !reset;

      always_ff @(posedge clk) begin
        if (reset || main_free) begin
          spare_valid <= 1'b0;
        end else if (in_fire) begin
          spare_valid <= 1'b1;
        end
      end

      nba_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      ((!main_free && in_fire) || reset),
        .test_enable (test_mode),
        .gated_clk   (spare_clk)
      );

      always_ff @(posedge spare_clk) begin
        spare_data <= in_data;
        spare_need <= in_need;
      end
    end else begin : g_single
      assign in_ready = main_free && !reset;
      assign spare_valid = 1'b0;
      assign spare_data = '0;
      assign spare_need = '0;
    end
  end

endmodule
