{
  "top": "gemm_tile",
  "files": [
    "build/gemm_lp/src/rtl/gemm_pkg.sv",
    "build/gemm_lp/src/rtl/gemm_sync.sv",
    "build/gemm_lp/src/rtl/gemm_clock_gate.sv",
    "build/gemm_lp/src/rtl/gemm_status.sv",
    "build/gemm_lp/src/rtl/gemm_ring_node.sv",
    "build/gemm_lp/src/rtl/gemm_tile_ring.sv",
    "build/gemm_lp/src/rtl/gemm_mac_cell.sv",
    "build/gemm_lp/src/rtl/gemm_tile.sv"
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
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_in",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "gemm_tb",
    "files": [
      "build/gemm_lp/src/rtl/gemm_sram_256x256.sv",
      "build/gemm_lp/src/rtl/gemm_sram_256x128.sv",
      "build/gemm_lp/src/rtl/gemm_regfile_64x64.sv",
      "build/gemm_lp/src/rtl/gemm_top_ring.sv",
      "build/gemm_lp/src/rtl/gemm_load.sv",
      "build/gemm_lp/src/rtl/gemm_split_lane.sv",
      "build/gemm_lp/src/rtl/gemm_splitter.sv",
      "build/gemm_lp/src/rtl/gemm_a_feeder.sv",
      "build/gemm_lp/src/rtl/gemm_b_feeder.sv",
      "build/gemm_lp/src/rtl/gemm_recombiner.sv",
      "build/gemm_lp/src/rtl/gemm_round_lane.sv",
      "build/gemm_lp/src/rtl/gemm_rounder.sv",
      "build/gemm_lp/src/rtl/gemm_control.sv",
      "build/gemm_lp/src/rtl/gemm.sv",
      "build/gemm_lp/src/tb/gemm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp.mk",
    "sdc": [
      "constraints/gemm_tile_func.sdc",
      "constraints/gemm_tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
