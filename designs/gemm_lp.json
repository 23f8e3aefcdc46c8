{
  "top": "gemm",
  "files": [
    "build/gemm_lp/src/rtl/gemm_pkg.sv",
    "build/gemm_lp/src/rtl/gemm_sync.sv",
    "build/gemm_lp/src/rtl/gemm_clock_gate.sv",
    "build/gemm_lp/src/rtl/gemm_sram_256x256.sv",
    "build/gemm_lp/src/rtl/gemm_sram_256x128.sv",
    "build/gemm_lp/src/rtl/gemm_regfile_64x64.sv",
    "build/gemm_lp/src/rtl/gemm_status.sv",
    "build/gemm_lp/src/rtl/gemm_ring_node.sv",
    "build/gemm_lp/src/rtl/gemm_tile_ring.sv",
    "build/gemm_lp/src/rtl/gemm_top_ring.sv",
    "build/gemm_lp/src/rtl/gemm_mac_cell.sv",
    "build/gemm_lp/src/rtl/gemm_tile.sv",
    "build/gemm_lp/src/rtl/gemm_load.sv",
    "build/gemm_lp/src/rtl/gemm_split_lane.sv",
    "build/gemm_lp/src/rtl/gemm_splitter.sv",
    "build/gemm_lp/src/rtl/gemm_a_feeder.sv",
    "build/gemm_lp/src/rtl/gemm_b_feeder.sv",
    "build/gemm_lp/src/rtl/gemm_recombiner.sv",
    "build/gemm_lp/src/rtl/gemm_round_lane.sv",
    "build/gemm_lp/src/rtl/gemm_rounder.sv",
    "build/gemm_lp/src/rtl/gemm_control.sv",
    "build/gemm_lp/src/rtl/gemm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "gemm_tb",
    "files": [
      "build/gemm_lp/src/tb/gemm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exponents",
      "+test=special",
      "+test=rounding",
      "+test=backpressure",
      "+test=protocol",
      "+test=parity",
      "+test=enables",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/gemm_lp/src/model/gemm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "gemm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp.mk",
    "sdc": [
      "constraints/gemm_func.sdc",
      "constraints/gemm_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
