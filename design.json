{
  "top": "nba_top",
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
    "rtl/nba_slice.sv",
    "rtl/nba_skid.sv",
    "rtl/nba_ring_stop.sv",
    "rtl/nba_ingress.sv",
    "rtl/nba_dist.sv",
    "rtl/nba_collector.sv",
    "rtl/nba_axil_regs.sv",
    "rtl/nba_slice_port.sv",
    "rtl/nba_clock_reset.sv",
    "rtl/nba_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "nba_top_tb",
    "files": [
      "tb/nba_model_pkg.sv",
      "tb/nba_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=value",
      "+test=power_up",
      "+test=core_reset",
      "+test=domain_resets",
      "+test=errors",
      "+test=scores",
      "+test=port_stage",
      "+test=credit_edge",
      "+test=start_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/nba_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "nba_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/nba_top_func.sdc",
      "constraints/nba_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dot_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HAIMA: A Hybrid SRAM and DRAM Accelerator-in-Memory Architecture for Transformer"
    ]
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
