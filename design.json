{
  "top": "gemm",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/gemm_sync.sv",
    "rtl/gemm_clock_gate.sv",
    "rtl/gemm_sram_256x256.sv",
    "rtl/gemm_sram_256x128.sv",
    "rtl/gemm_regfile_64x64.sv",
    "rtl/gemm_status.sv",
    "rtl/gemm_ring_node.sv",
    "rtl/gemm_tile_ring.sv",
    "rtl/gemm_top_ring.sv",
    "rtl/gemm_mac_cell.sv",
    "rtl/gemm_tile.sv",
    "rtl/gemm_load.sv",
    "rtl/gemm_split_lane.sv",
    "rtl/gemm_splitter.sv",
    "rtl/gemm_a_feeder.sv",
    "rtl/gemm_b_feeder.sv",
    "rtl/gemm_recombiner.sv",
    "rtl/gemm_round_lane.sv",
    "rtl/gemm_rounder.sv",
    "rtl/gemm_control.sv",
    "rtl/gemm.sv"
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
      "tb/gemm_tb.sv"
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
  "model": "model/gemm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "gemm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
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
