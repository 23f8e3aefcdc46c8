name,figure,value
gemm_tile,bench_tile_cycles,2066
gemm_tile,cell_area_um2,2556.14
gemm_tile,core_area_um2,3602.78
gemm_tile,die_area_um2,3741.11
gemm_tile,excepted_endpoints,20
gemm_tile,exceptions,10
gemm_tile,hold_slack_ns,0.011027
gemm_tile,max_delays_ns,10.889
gemm_tile,period_ns,0.889
gemm_tile,power_mw,6.76839
gemm_tile,setup_slack_ns,0.044544
gemm_tile,synth_cells,14880
gemm_tile,timed_endpoints,11914
gemm_tile,wire_length_um,69942.9
