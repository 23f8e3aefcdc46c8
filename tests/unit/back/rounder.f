rtl/gemm_pkg.sv
rtl/gemm_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.v
tb/macros/fakeregfile_64x64.v
rtl/gemm_regfile_64x64.sv
rtl/gemm_round_lane.sv
rtl/gemm_rounder.sv
tests/unit/back/rounder_tb.sv
