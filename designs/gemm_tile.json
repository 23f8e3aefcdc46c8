{
  "top": "gemm_tile",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/gemm_sync.sv",
    "rtl/gemm_clock_gate.sv",
    "rtl/gemm_status.sv",
    "rtl/gemm_ring_node.sv",
    "rtl/gemm_tile_ring.sv",
    "rtl/gemm_mac_cell.sv",
    "rtl/gemm_tile.sv"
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
      "rtl/gemm_sram_256x256.sv",
      "rtl/gemm_sram_256x128.sv",
      "rtl/gemm_regfile_64x64.sv",
      "rtl/gemm_top_ring.sv",
      "rtl/gemm_load.sv",
      "rtl/gemm_split_lane.sv",
      "rtl/gemm_splitter.sv",
      "rtl/gemm_a_feeder.sv",
      "rtl/gemm_b_feeder.sv",
      "rtl/gemm_recombiner.sv",
      "rtl/gemm_round_lane.sv",
      "rtl/gemm_rounder.sv",
      "rtl/gemm_control.sv",
      "rtl/gemm.sv",
      "tb/gemm_tb.sv"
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
  "model": "model/gemm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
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
