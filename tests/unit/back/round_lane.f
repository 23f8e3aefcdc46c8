rtl/gemm_pkg.sv
rtl/gemm_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/gemm_round_lane.sv
tests/unit/back/round_lane_tb.sv
