{
  "top": "mcw",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/mcw_alloc.v",
    "build/eco/src/rtl/mcw_cellbuf.v",
    "build/eco/src/rtl/mcw_context.v",
    "build/eco/src/rtl/mcw_counts.v",
    "build/eco/src/rtl/mcw_emitter.v",
    "build/eco/src/rtl/mcw_find_first64.v",
    "build/eco/src/rtl/mcw_find_first8.v",
    "build/eco/src/rtl/mcw_ingress.v",
    "build/eco/src/rtl/mcw_mbist.v",
    "build/eco/src/rtl/mcw_reset.v",
    "build/eco/src/rtl/mcw_ring.v",
    "build/eco/src/rtl/mcw_tap.v",
    "build/eco/src/rtl/mcw_walker.v",
    "build/eco/src/rtl/revision_tie.v",
    "build/eco/src/rtl/sram_128x64.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/sram_64x64.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/mcw.v"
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
      "build/eco/src/tb/mcw_model.sv",
      "build/eco/src/tb/mcw_ring_master.sv",
      "build/eco/src/tb/mcw_tap_driver.sv",
      "build/eco/src/tb/mcw_tb.sv"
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
  "model": "build/eco/src/tb/mcw_model.sv",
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
