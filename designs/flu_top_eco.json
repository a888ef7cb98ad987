{
  "top": "flu_top",
  "files": [
    "build/eco/src/rtl/flu_pkg.sv",
    "build/eco/src/rtl/flu_sync.sv",
    "build/eco/src/rtl/flu_reset_sync.sv",
    "build/eco/src/rtl/flu_clock_gate.sv",
    "build/eco/src/rtl/flu_sram_1p_256x32.sv",
    "build/eco/src/rtl/flu_sram_1p_256x64.sv",
    "build/eco/src/rtl/flu_sram_2p_256x32.sv",
    "build/eco/src/rtl/flu_rsqrt_seed.sv",
    "build/eco/src/rtl/flu_front_mac.sv",
    "build/eco/src/rtl/flu_front_squares.sv",
    "build/eco/src/rtl/flu_front.sv",
    "build/eco/src/rtl/flu_dot.sv",
    "build/eco/src/rtl/flu_half.sv",
    "build/eco/src/rtl/flu_lut_index.sv",
    "build/eco/src/rtl/flu_lut.sv",
    "build/eco/src/rtl/flu_shade.sv",
    "build/eco/src/rtl/flu_accum.sv",
    "build/eco/src/rtl/flu_lane.sv",
    "build/eco/src/rtl/flu_apb_slave.sv",
    "build/eco/src/rtl/flu_light_norm.sv",
    "build/eco/src/rtl/flu_config.sv",
    "build/eco/src/rtl/flu_frag_fifo.sv",
    "build/eco/src/rtl/flu_dealer.sv",
    "build/eco/src/rtl/flu_broadcast.sv",
    "build/eco/src/rtl/flu_collector.sv",
    "build/eco/src/rtl/flu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flu_tb",
    "files": [
      "build/eco/src/tb/flu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=stalls +cases=build/eco/src/tests/cases",
      "+test=apb +cases=build/eco/src/tests/cases",
      "+test=tables +cases=build/eco/src/tests/cases",
      "+test=ends +cases=build/eco/src/tests/cases",
      "+test=precision +cases=build/eco/src/tests/cases",
      "+test=apb_reset +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=half +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/flu_model.py",
  "macros": [
    "flu_lane",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flu_top.tcl",
    "sdc": [
      "constraints/flu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_fragment",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
