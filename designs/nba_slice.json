{
  "top": "nba_slice",
  "files": [
    "rtl/nba_pkg.sv",
    "rtl/nba_sram_64x256.sv",
    "rtl/nba_sram_256x64.sv",
    "rtl/nba_sram_256x32.sv",
    "rtl/nba_sram_128x64.sv",
    "rtl/nba_clock_gate.sv",
    "rtl/nba_sync.sv",
    "rtl/nba_fifo.sv",
    "rtl/nba_pe.sv",
    "rtl/nba_systolic.sv",
    "rtl/nba_dot_engine.sv",
    "rtl/nba_row_stager.sv",
    "rtl/nba_slice_ring_tx.sv",
    "rtl/nba_slice_result.sv",
    "rtl/nba_slice_load.sv",
    "rtl/nba_sequencer.sv",
    "rtl/nba_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nba_slice_tb",
    "files": [
      "tb/nba_model_pkg.sv",
      "tb/nba_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=projection",
      "+test=stall",
      "+test=score",
      "+test=score +slice_id=0 +seed=2",
      "+test=score +slice_id=1 +seed=3",
      "+test=value",
      "+test=loads",
      "+test=reset",
      "+test=errors",
      "+test=credit_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/nba_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nba_slice_func.sdc",
      "constraints/nba_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HAIMA: A Hybrid SRAM and DRAM Accelerator-in-Memory Architecture for Transformer"
    ]
  }
}
