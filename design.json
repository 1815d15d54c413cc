{
  "top": "mcw",
  "files": [
    "rtl/clock_gate.v",
    "rtl/macro_clock_gate.v",
    "rtl/mcw_alloc.v",
    "rtl/mcw_cellbuf.v",
    "rtl/mcw_context.v",
    "rtl/mcw_counts.v",
    "rtl/mcw_emitter.v",
    "rtl/mcw_find_first64.v",
    "rtl/mcw_find_first8.v",
    "rtl/mcw_ingress.v",
    "rtl/mcw_mbist.v",
    "rtl/mcw_reset.v",
    "rtl/mcw_ring.v",
    "rtl/mcw_tap.v",
    "rtl/mcw_walker.v",
    "rtl/revision_tie.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x64.v",
    "rtl/sync_2ff.v",
    "rtl/mcw.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mcw_tb",
    "files": [
      "revision/mcw_revision.sv",
      "tb/mcw_model.sv",
      "tb/mcw_ring_master.sv",
      "tb/mcw_tap_driver.sv",
      "tb/mcw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=fanout64",
      "+test=release_errors",
      "+test=hazards",
      "+test=parity",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=ring",
      "+test=mbist",
      "+test=restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mcw_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mcw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
