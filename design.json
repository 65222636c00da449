{
  "top": "bpp",
  "files": [
    "rtl/bpp_sync.sv",
    "rtl/bpp_reset_sync.sv",
    "rtl/bpp_clock_gate.sv",
    "rtl/bpp_sram_2p512x32.sv",
    "rtl/bpp_sram_1p512x64.sv",
    "rtl/bpp_ahb_bridge.sv",
    "rtl/bpp_regs.sv",
    "rtl/bpp_ingest.sv",
    "rtl/bpp_walker.sv",
    "rtl/bpp_sqrt.sv",
    "rtl/bpp_range.sv",
    "rtl/bpp_interp.sv",
    "rtl/bpp_rotator.sv",
    "rtl/bpp_accum.sv",
    "rtl/bpp_cordic.sv",
    "rtl/bpp_interf.sv",
    "rtl/bpp_emit.sv",
    "rtl/bpp.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4746,
      "target_ns": 8.4746
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpp_tb",
    "files": [
      "tb/bpp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=ahb +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=malformed,limits",
      "+test=bubbles,forwarding",
      "+test=scan +seed=1",
      "+test=tiles",
      "+test=drain,halves,cut,ready_gap,status_gap",
      "+test=release,sets,resync,collide,resync_walk,next_tile"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bpp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/bpp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_conflict_stall_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
