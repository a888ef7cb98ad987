{
  "top": "flu_lane",
  "files": [
    "rtl/flu_pkg.sv",
    "rtl/flu_clock_gate.sv",
    "rtl/flu_spare_cluster.sv",
    "rtl/flu_sram_1p_256x32.sv",
    "rtl/flu_sram_1p_256x64.sv",
    "rtl/flu_rsqrt_seed.sv",
    "rtl/flu_front_mac.sv",
    "rtl/flu_front_squares.sv",
    "rtl/flu_front.sv",
    "rtl/flu_dot.sv",
    "rtl/flu_half.sv",
    "rtl/flu_lut_index.sv",
    "rtl/flu_lut.sv",
    "rtl/flu_shade.sv",
    "rtl/flu_accum.sv",
    "rtl/flu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.66,
      "target_ns": 6.66
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "flu_tb",
    "files": [
      "rtl/flu_pkg.sv",
      "rtl/flu_sync.sv",
      "rtl/flu_reset_sync.sv",
      "rtl/flu_clock_gate.sv",
      "rtl/flu_spare_cluster.sv",
      "rtl/flu_sram_2p_256x32.sv",
      "rtl/flu_rsqrt_seed.sv",
      "rtl/flu_apb_slave.sv",
      "rtl/flu_light_norm.sv",
      "rtl/flu_config.sv",
      "rtl/flu_frag_fifo.sv",
      "rtl/flu_dealer.sv",
      "rtl/flu_broadcast.sv",
      "rtl/flu_collector.sv",
      "rtl/flu_top.sv",
      "tb/flu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=apb",
      "+test=tables",
      "+test=ends",
      "+test=precision",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=half",
      "+test=full_seen",
      "+test=credit",
      "+test=held_write"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/flu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flu_lane.tcl",
    "sdc": [
      "constraints/flu_lane.sdc"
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
