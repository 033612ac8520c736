// Scan shift testbench

`timescale 1ps / 1ps

`ifndef SCAN_TOP
`define SCAN_TOP nba_slice
`endif

module scan_shift_tb #(
  parameter int CHAINS = 1,
  parameter int LENGTH = 8132,
  parameter bit INVERT = LENGTH % 2,
  parameter int PERIOD = 10000,
  parameter int RANDOM_BITS = 256,
  parameter int REPORT_EVERY = 1000
);

  logic              core_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Chain lengths and parities
  // A netlist with chains of different lengths gives them in SCAN_LENGTHS
  // and SCAN_INVERTS. Otherwise every chain takes LENGTH and INVERT.
`ifdef SCAN_LENGTHS
  localparam int LENGTHS [CHAINS] = '{`SCAN_LENGTHS};
  localparam bit INVERTS [CHAINS] = '{`SCAN_INVERTS};
`else
  localparam int LENGTHS [CHAINS] = '{default: LENGTH};
  localparam bit INVERTS [CHAINS] = '{default: INVERT};
`endif

  function automatic int longest();
    int result = 0;
    foreach (LENGTHS[chain]) if (LENGTHS[chain] > result) result = LENGTHS[chain];
    return result;
  endfunction

  // Stimulus, one bit a chain a cycle
  // A run of zeros fills the chains first, then a single one walks through
  // them, and a random sequence follows.
  localparam int LONGEST = longest();
  localparam int WALK_AT = LONGEST;
  localparam int RANDOM_AT = WALK_AT + LONGEST + 1;
  localparam int CYCLES = RANDOM_AT + RANDOM_BITS + LONGEST;

  logic [CHAINS-1:0] sent [CYCLES];
  int errors = 0;
  int filled_at [CHAINS];
  int walked_at [CHAINS];

  function automatic string phase_of(int cycle);
    if (cycle < WALK_AT) return "fill";
    if (cycle < RANDOM_AT) return "walking one";
    return "random";
  endfunction

  initial begin
    $display("scan_shift: %0d chain(s), %0d cycles at %0d ps", CHAINS, CYCLES, PERIOD);
    foreach (LENGTHS[chain]) begin
      $display("scan_shift: chain %0d of %0d flops, parity %0d", chain, LENGTHS[chain], INVERTS[chain]);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == WALK_AT) sent[cycle] = '1;
      else if (cycle >= RANDOM_AT && cycle < RANDOM_AT + RANDOM_BITS) sent[cycle] = CHAINS'($urandom());
      else sent[cycle] = '0;
    end
    foreach (filled_at[chain]) begin
      filled_at[chain] = -1;
      walked_at[chain] = -1;
    end

    // Shift
    // Inputs change and outputs are sampled on the falling edge, away from
    // the rising edge that shifts.
    scan_in = sent[0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_bit(chain, cycle);
      end
      scan_in = sent[cycle];
      if (cycle % REPORT_EVERY == 0) begin
        $display("scan_shift: cycle %0d of %0d (%s), %0d error(s)", cycle, CYCLES, phase_of(cycle), errors);
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d filled after %0d cycles, walking one out after %0d",
               chain, filled_at[chain], walked_at[chain] < 0 ? -1 : walked_at[chain] - WALK_AT);
      if (filled_at[chain] != LENGTHS[chain] || walked_at[chain] != WALK_AT + LENGTHS[chain]) begin
        errors++;
        $error("scan_shift: chain %0d does not shift through exactly %0d flops", chain, LENGTHS[chain]);
      end
    end
    if (errors == 0) $display("scan_shift: PASS");
    else $error("scan_shift: FAIL with %0d error(s)", errors);
    $finish;
  end

  // Compare one output bit
  // After a cycle count below the length the chain still holds start-up X,
  // so an early known value means a short chain.
  task automatic check_bit(int chain, int cycle);
    logic observed;
    logic expected;
    observed = scan_out[chain];
    if (cycle < LENGTHS[chain]) begin
      if (!$isunknown(observed) && filled_at[chain] < 0) filled_at[chain] = cycle;
      return;
    end
    if (filled_at[chain] < 0 && !$isunknown(observed)) filled_at[chain] = cycle;
    expected = sent[cycle - LENGTHS[chain]][chain] ^ INVERTS[chain];
    if ((observed ^ INVERTS[chain]) === 1'b1 && cycle > WALK_AT && walked_at[chain] < 0) walked_at[chain] = cycle;
    if (observed !== expected) begin
      errors++;
      if (errors <= 10) begin
        $error("scan_shift: chain %0d cycle %0d (%s) scan_out %b, expected %b",
               chain, cycle, phase_of(cycle), observed, expected);
      end
    end
  endtask

endmodule
