{
  "top": "basslet_deint",
  "files": [
    "rtl/basslet_sram.sv",
    "rtl/basslet_clock_gate.sv",
    "rtl/basslet_sync.sv",
    "rtl/basslet_reset_sync.sv",
    "rtl/basslet_demap_lane.sv",
    "rtl/basslet_demapper.sv",
    "rtl/basslet_writer.sv",
    "rtl/basslet_reader.sv",
    "rtl/basslet_packer.sv",
    "rtl/basslet_deinterleaver.sv",
    "rtl/basslet_fifo.sv",
    "rtl/basslet_framer.sv",
    "rtl/basslet_out_fifo.sv",
    "rtl/basslet_passthru.sv",
    "rtl/basslet_ring_node.sv",
    "rtl/basslet_ring_core.sv",
    "rtl/basslet_regs.sv",
    "rtl/basslet_deint.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "basslet_deint_tb",
    "files": [
      "tb/basslet_macro_watch.sv",
      "tb/basslet_deint_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload",
      "+case=gaps",
      "+case=ring,reset_sweep",
      "+case=backpressure",
      "+case=drops,double_drop,short_cut,drop_count",
      "+case=core_reset,core_reset_fall",
      "+case=ring_reset,both_resets,ring_reset_access",
      "+case=swaps",
      "+case=random",
      "+case=constellations",
      "+case=disable",
      "+case=farend"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/generate.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
