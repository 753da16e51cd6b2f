{
  "top": "nlc",
  "files": [
    "rtl/nlc_pkg.sv",
    "rtl/nlc_clock_gate.sv",
    "rtl/nlc_sync.sv",
    "rtl/nlc_table_ram.sv",
    "rtl/nlc_triplet_former.sv",
    "rtl/nlc_correct.sv",
    "rtl/nlc_update.sv",
    "rtl/nlc_stats.sv",
    "rtl/nlc_slice_regs.sv",
    "rtl/nlc_slice.sv",
    "rtl/nlc_reset.sv",
    "rtl/nlc_bus_hop.sv",
    "rtl/nlc_overlap.sv",
    "rtl/nlc_strip.sv",
    "rtl/nlc_cfg_port.sv",
    "rtl/nlc_cfg_bridge.sv",
    "rtl/nlc_regs.sv",
    "rtl/nlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sym_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "sym_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlc_tb",
    "files": [
      "tb/nlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=steps",
      "+test=table_read",
      "+test=gaps",
      "+test=offsets",
      "+test=network",
      "+test=cfg_reset",
      "+test=sym_reset",
      "+test=sym_reset_port",
      "+test=long_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nlc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "nlc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nlc/config.mk",
    "sdc": [
      "constraints/nlc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
