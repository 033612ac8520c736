// Clock gate and memory enable monitor

module clock_gate_monitor #(
  parameter int GATES = 4,
  parameter int MEMORIES = 10
) (
  input logic                clk,
  input logic                reset,
  input logic [0:GATES-1]    gate_enable,
  input logic [0:MEMORIES-1] memory_enable
);

  localparam string GATE_NAMES [GATES] = '{
    "gen_engine[0].u_engine_gate", "gen_engine[1].u_engine_gate", "u_systolic_gate", "u_stager_gate"
  };
  localparam string MEMORY_NAMES [MEMORIES] = '{
    "u_weight_e0_h0", "u_weight_e0_h1", "u_token_e0", "u_weight_e1_h0", "u_weight_e1_h1",
    "u_token_e1", "u_value_weight_0", "u_value_weight_1", "u_score_tile", "u_value_result"
  };

  string slice_name;
  bit reset_seen = 0;
  int reset_cycles = 0;
  int misses = 0;
  bit [0:GATES-1] gate_closed = '0;
  bit [0:MEMORIES-1] memory_rested = '0;

  // name the slice, not the monitor
  initial begin
    automatic string path = $sformatf("%m");
    automatic int last = path.len() - 1;
    while (last > 0 && path[last] != ".") last--;
    slice_name = path.substr(0, last - 1);
  end

  // The enables are read before the edge takes effect, which is the value
  // the ICG latch holds when the clock rises. The bench's X start is left
  // out by counting only from the first reset cycle.
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen = 1;
      reset_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_enable[gate] !== 1'b1) begin
          misses++;
          if (misses <= 20)
            $error("clock_gate_monitor: %s: gate %s has enable %b in a reset cycle", slice_name,
                   GATE_NAMES[gate], gate_enable[gate]);
        end
      end
    end else if (reset_seen && reset === 1'b0) begin
      for (int gate = 0; gate < GATES; gate++)
        if (gate_enable[gate] === 1'b0) gate_closed[gate] = 1;
      for (int memory = 0; memory < MEMORIES; memory++)
        if (memory_enable[memory] === 1'b0) memory_rested[memory] = 1;
    end
  end

  // check the run as a whole
  final begin
    if (!reset_seen) $error("clock_gate_monitor: %s: no reset cycle seen", slice_name);
    for (int gate = 0; gate < GATES; gate++)
      if (!gate_closed[gate]) $error("clock_gate_monitor: %s: gate %s never closed", slice_name, GATE_NAMES[gate]);
    for (int memory = 0; memory < MEMORIES; memory++)
      if (!memory_rested[memory])
        $error("clock_gate_monitor: %s: memory %s enabled in every cycle", slice_name, MEMORY_NAMES[memory]);
    $display("clock_gate_monitor: %s: gates open in %0d reset cycles (%0d misses), %0d of %0d gates closed, %0d of %0d memories rested",
             slice_name, reset_cycles, misses, $countones(gate_closed), GATES, $countones(memory_rested), MEMORIES);
  end

endmodule

bind nba_slice clock_gate_monitor u_clock_gate_monitor (
  .clk           (core_clk),
  .reset         (slice_reset),
  .gate_enable   ({gen_engine[0].u_engine_gate.enable, gen_engine[1].u_engine_gate.enable,
                   u_systolic_gate.enable, u_stager_gate.enable}),
  .memory_enable ({gen_engine[0].gen_memory_e0.u_weight_e0_h0.u_macro.ce_in,
                   gen_engine[0].gen_memory_e0.u_weight_e0_h1.u_macro.ce_in,
                   gen_engine[0].gen_memory_e0.u_token_e0.u_macro.ce_in,
                   gen_engine[1].gen_memory_e1.u_weight_e1_h0.u_macro.ce_in,
                   gen_engine[1].gen_memory_e1.u_weight_e1_h1.u_macro.ce_in,
                   gen_engine[1].gen_memory_e1.u_token_e1.u_macro.ce_in,
                   u_value_weight_0.u_macro.ce_in, u_value_weight_1.u_macro.ce_in,
                   u_score_tile.u_macro.ce_in, u_value_result.u_macro.ce_in})
);
