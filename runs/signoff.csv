name,figure,value
gemm,bench_tile_cycles,2066
gemm,cell_area_um2,9979.65
gemm,core_area_um2,71188
gemm,die_area_um2,71919.1
gemm,excepted_endpoints,32
gemm,exceptions,14
gemm,hold_slack_ns,0.012703
gemm,max_delays_ns,0.889
gemm,period_ns,0.889
gemm,power_mw,172.075
gemm,setup_slack_ns,0.004244
gemm,synth_cells,45303
gemm,timed_endpoints,63790
gemm,wire_length_um,476090
gemm_1200,bench_tile_cycles,2066
gemm_1200,cell_area_um2,9912.52
gemm_1200,core_area_um2,71188
gemm_1200,die_area_um2,71919.1
gemm_1200,excepted_endpoints,32
gemm_1200,exceptions,14
gemm_1200,hold_slack_ns,0.012775
gemm_1200,max_delays_ns,0.833
gemm_1200,period_ns,0.833
gemm_1200,power_mw,181.818
gemm_1200,setup_slack_ns,0.013038
gemm_1200,synth_cells,45310
gemm_1200,timed_endpoints,63790
gemm_1200,wire_length_um,479565
gemm_eco,bench_tile_cycles,2066
gemm_eco,cell_area_um2,9979.65
gemm_eco,core_area_um2,71188
gemm_eco,die_area_um2,71919.1
gemm_eco,excepted_endpoints,32
gemm_eco,exceptions,14
gemm_eco,hold_slack_ns,0.012703
gemm_eco,max_delays_ns,0.889
gemm_eco,period_ns,0.889
gemm_eco,power_mw,172.075
gemm_eco,setup_slack_ns,0.004244
gemm_eco,synth_cells,45505
gemm_eco,timed_endpoints,63790
gemm_eco,wire_length_um,476166
gemm_lp,bench_tile_cycles,2066
gemm_lp,cell_area_um2,9187.88
gemm_lp,core_area_um2,71188
gemm_lp,die_area_um2,71919.1
gemm_lp,excepted_endpoints,32
gemm_lp,exceptions,14
gemm_lp,hold_slack_ns,0.013333
gemm_lp,max_delays_ns,0.889
gemm_lp,period_ns,0.889
gemm_lp,power_mw,164.478
gemm_lp,setup_slack_ns,0.028472
gemm_lp,synth_cells,36247
gemm_lp,timed_endpoints,64126
gemm_lp,wire_length_um,452328
gemm_tile,bench_tile_cycles,2066
gemm_tile,cell_area_um2,2582.42
gemm_tile,core_area_um2,3602.78
gemm_tile,die_area_um2,3741.11
gemm_tile,excepted_endpoints,20
gemm_tile,exceptions,10
gemm_tile,hold_slack_ns,0.010933
gemm_tile,max_delays_ns,10.889
gemm_tile,period_ns,0.889
gemm_tile,power_mw,6.76199
gemm_tile,setup_slack_ns,0.031752
gemm_tile,synth_cells,14880
gemm_tile,timed_endpoints,11914
gemm_tile,wire_length_um,69915.7
gemm_tile_1200,bench_tile_cycles,2066
gemm_tile_1200,cell_area_um2,2570.88
gemm_tile_1200,core_area_um2,3602.78
gemm_tile_1200,die_area_um2,3741.11
gemm_tile_1200,excepted_endpoints,20
gemm_tile_1200,exceptions,10
gemm_tile_1200,hold_slack_ns,0.010271
gemm_tile_1200,max_delays_ns,10.833
gemm_tile_1200,period_ns,0.833
gemm_tile_1200,power_mw,7.25198
gemm_tile_1200,setup_slack_ns,0.023326
gemm_tile_1200,synth_cells,14880
gemm_tile_1200,timed_endpoints,11914
gemm_tile_1200,wire_length_um,70011.7
gemm_tile_lp,bench_tile_cycles,2066
gemm_tile_lp,cell_area_um2,2558.02
gemm_tile_lp,core_area_um2,3602.78
gemm_tile_lp,die_area_um2,3741.11
gemm_tile_lp,excepted_endpoints,20
gemm_tile_lp,exceptions,10
gemm_tile_lp,hold_slack_ns,0.005728
gemm_tile_lp,max_delays_ns,10.889
gemm_tile_lp,period_ns,0.889
gemm_tile_lp,power_mw,6.61864
gemm_tile_lp,setup_slack_ns,0.023722
gemm_tile_lp,synth_cells,14880
gemm_tile_lp,timed_endpoints,11914
gemm_tile_lp,wire_length_um,69219.4
