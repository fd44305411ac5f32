name,figure,value
bconv_lane,bench_cycles,52079
bconv_lane,bench_cycles_per_coefficient,100
bconv_lane,bench_period_port_s1t24,25
bconv_lane,bench_period_small_s2t1,3.98
bconv_lane,bench_period_small_s2t3,8
bconv_lane,cell_area_um2,3532.19
bconv_lane,core_area_um2,6716.36
bconv_lane,die_area_um2,6897.62
bconv_lane,excepted_endpoints,0
bconv_lane,exceptions,2
bconv_lane,hold_slack_ns,0.006087
bconv_lane,period_ns,1
bconv_lane,power_mw,21.2755
bconv_lane,setup_slack_ns,0.123993
bconv_lane,synth_cells,21600
bconv_lane,timed_endpoints,15870
bconv_lane,wire_length_um,109218
bconv_tile,bench_cycles,52079
bconv_tile,bench_cycles_per_coefficient,100
bconv_tile,bench_period_port_s1t24,25
bconv_tile,bench_period_small_s2t1,3.98
bconv_tile,bench_period_small_s2t3,8
bconv_tile,cell_area_um2,2189.41
bconv_tile,core_area_um2,44264.9
bconv_tile,die_area_um2,44748.4
bconv_tile,excepted_endpoints,0
bconv_tile,exceptions,2
bconv_tile,hold_slack_ns,0.006056
bconv_tile,period_ns,1
bconv_tile,power_mw,183.952
bconv_tile,setup_slack_ns,0.004292
bconv_tile,synth_cells,9149
bconv_tile,timed_endpoints,13804
bconv_tile,wire_length_um,159972
bconv_tile_eco,bench_cycles,52079
bconv_tile_eco,bench_cycles_per_coefficient,100
bconv_tile_eco,bench_period_port_s1t24,25
bconv_tile_eco,bench_period_small_s2t1,3.98
bconv_tile_eco,bench_period_small_s2t3,8
bconv_tile_eco,cell_area_um2,2189.41
bconv_tile_eco,core_area_um2,44264.9
bconv_tile_eco,die_area_um2,44748.4
bconv_tile_eco,excepted_endpoints,0
bconv_tile_eco,exceptions,2
bconv_tile_eco,hold_slack_ns,0.006056
bconv_tile_eco,period_ns,1
bconv_tile_eco,power_mw,183.972
bconv_tile_eco,setup_slack_ns,0.004292
bconv_tile_eco,synth_cells,9149
bconv_tile_eco,timed_endpoints,13804
bconv_tile_eco,wire_length_um,159972
bconv_xpose,bench_cycles,52079
bconv_xpose,bench_cycles_per_coefficient,100
bconv_xpose,bench_period_port_s1t24,25
bconv_xpose,bench_period_small_s2t1,3.98
bconv_xpose,bench_period_small_s2t3,8
bconv_xpose,cell_area_um2,1763
bconv_xpose,core_area_um2,8981.05
bconv_xpose,die_area_um2,9198.7
bconv_xpose,excepted_endpoints,0
bconv_xpose,exceptions,2
bconv_xpose,hold_slack_ns,0.007288
bconv_xpose,period_ns,1
bconv_xpose,power_mw,95.6463
bconv_xpose,setup_slack_ns,0.010065
bconv_xpose,synth_cells,9833
bconv_xpose,timed_endpoints,10202
bconv_xpose,wire_length_um,157979
bconv_xpose_eco,bench_cycles,52079
bconv_xpose_eco,bench_cycles_per_coefficient,100
bconv_xpose_eco,bench_period_port_s1t24,25
bconv_xpose_eco,bench_period_small_s2t1,3.98
bconv_xpose_eco,bench_period_small_s2t3,8
bconv_xpose_eco,cell_area_um2,1744.35
bconv_xpose_eco,core_area_um2,8981.05
bconv_xpose_eco,die_area_um2,9198.7
bconv_xpose_eco,eco_cells_changed,90
bconv_xpose_eco,excepted_endpoints,0
bconv_xpose_eco,exceptions,2
bconv_xpose_eco,hold_slack_ns,0.007567
bconv_xpose_eco,period_ns,1
bconv_xpose_eco,power_mw,95.6656
bconv_xpose_eco,setup_slack_ns,0.008488
bconv_xpose_eco,synth_cells,9891
bconv_xpose_eco,timed_endpoints,10200
bconv_xpose_eco,wire_length_um,159397
