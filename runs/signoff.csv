name,figure,value
cie,bench_cycles,15747
cie,bench_image_cycles,1323
cie,bench_lanes,4
cie,bench_latency_cycles,13
cie,bench_steady_from_ns,6723
cie,bench_steady_to_ns,12601
cie,cell_area_um2,7486.95
cie,core_area_um2,28033.7
cie,die_area_um2,28782.1
cie,excepted_endpoints,252
cie,exceptions,18
cie,hold_slack_ns,0.013126
cie,lane_image_cycles,5292
cie,max_delays_ns,10.8889
cie,period_ns,0.88888
cie,power_mw,59.0607
cie,setup_slack_ns,0.019707
cie,synth_cells,40460
cie,timed_endpoints,34526
cie,wire_length_um,324660
cie_1250,bench_cycles,16142
cie_1250,bench_image_cycles,1323
cie_1250,bench_lanes,4
cie_1250,bench_latency_cycles,13
cie_1250,bench_steady_from_ns,6222
cie_1250,bench_steady_to_ns,11511
cie_1250,cell_area_um2,7573.01
cie_1250,core_area_um2,28033.7
cie_1250,die_area_um2,28782.1
cie_1250,excepted_endpoints,252
cie_1250,exceptions,18
cie_1250,hold_slack_ns,0.012819
cie_1250,lane_image_cycles,5292
cie_1250,max_delays_ns,10.8
cie_1250,period_ns,0.8
cie_1250,power_mw,64.0135
cie_1250,setup_slack_ns,0.0196
cie_1250,synth_cells,41519
cie_1250,timed_endpoints,34526
cie_1250,wire_length_um,326062
cie_compact,bench_cycles,15747
cie_compact,bench_image_cycles,1323
cie_compact,bench_lanes,4
cie_compact,bench_latency_cycles,13
cie_compact,bench_steady_from_ns,6723
cie_compact,bench_steady_to_ns,12601
cie_compact,cell_area_um2,7578.19
cie_compact,core_area_um2,22325.4
cie_compact,die_area_um2,22993.9
cie_compact,excepted_endpoints,252
cie_compact,exceptions,18
cie_compact,hold_slack_ns,0.013483
cie_compact,lane_image_cycles,5292
cie_compact,max_delays_ns,10.8889
cie_compact,period_ns,0.88888
cie_compact,power_mw,59.3183
cie_compact,setup_slack_ns,0.026735
cie_compact,synth_cells,41204
cie_compact,timed_endpoints,34526
cie_compact,wire_length_um,327540
cie_eco,bench_cycles,15747
cie_eco,bench_image_cycles,1323
cie_eco,bench_lanes,4
cie_eco,bench_latency_cycles,13
cie_eco,bench_steady_from_ns,6723
cie_eco,bench_steady_to_ns,12601
cie_eco,cell_area_um2,7487.57
cie_eco,core_area_um2,28033.7
cie_eco,die_area_um2,28782.1
cie_eco,excepted_endpoints,252
cie_eco,exceptions,18
cie_eco,hold_slack_ns,0.013126
cie_eco,lane_image_cycles,5292
cie_eco,max_delays_ns,10.8889
cie_eco,period_ns,0.88888
cie_eco,power_mw,59.0608
cie_eco,setup_slack_ns,0.019707
cie_eco,synth_cells,41204
cie_eco,timed_endpoints,34526
cie_eco,wire_length_um,324923
cie_grades_1125,bench_cycles,15747
cie_grades_1125,bench_image_cycles,1323
cie_grades_1125,bench_lanes,4
cie_grades_1125,bench_latency_cycles,13
cie_grades_1125,bench_steady_from_ns,6723
cie_grades_1125,bench_steady_to_ns,12601
cie_grades_1125,cell_area_um2,7470.65
cie_grades_1125,core_area_um2,22325.4
cie_grades_1125,die_area_um2,22993.9
cie_grades_1125,excepted_endpoints,17022
cie_grades_1125,exceptions,17
cie_grades_1125,hold_slack_ns,0.011156
cie_grades_1125,lane_image_cycles,5292
cie_grades_1125,max_delays_ns,10.8889
cie_grades_1125,period_ns,0.88888
cie_grades_1125,power_mw,47.9416
cie_grades_1125,setup_slack_ns,0.123897
cie_grades_1125,synth_cells,42017
cie_grades_1125,timed_endpoints,43129
cie_grades_1125,wire_length_um,336804
cie_grades_1250,bench_cycles,16142
cie_grades_1250,bench_image_cycles,1323
cie_grades_1250,bench_lanes,4
cie_grades_1250,bench_latency_cycles,13
cie_grades_1250,bench_steady_from_ns,6222
cie_grades_1250,bench_steady_to_ns,11511
cie_grades_1250,cell_area_um2,7470.65
cie_grades_1250,core_area_um2,22325.4
cie_grades_1250,die_area_um2,22993.9
cie_grades_1250,excepted_endpoints,17022
cie_grades_1250,exceptions,17
cie_grades_1250,hold_slack_ns,0.011156
cie_grades_1250,lane_image_cycles,5292
cie_grades_1250,max_delays_ns,10.8
cie_grades_1250,period_ns,0.8
cie_grades_1250,power_mw,51.3729
cie_grades_1250,setup_slack_ns,0.035017
cie_grades_1250,synth_cells,42017
cie_grades_1250,timed_endpoints,43129
cie_grades_1250,wire_length_um,336804
cie_metal_eco,bench_cycles,15747
cie_metal_eco,bench_image_cycles,1323
cie_metal_eco,bench_lanes,4
cie_metal_eco,bench_latency_cycles,13
cie_metal_eco,bench_steady_from_ns,6723
cie_metal_eco,bench_steady_to_ns,12601
cie_metal_eco,cell_area_um2,7682.77
cie_metal_eco,core_area_um2,22325.4
cie_metal_eco,die_area_um2,22993.9
cie_metal_eco,excepted_endpoints,256
cie_metal_eco,exceptions,18
cie_metal_eco,hold_slack_ns,0.012041
cie_metal_eco,lane_image_cycles,5292
cie_metal_eco,max_delays_ns,10.8889
cie_metal_eco,period_ns,0.88888
cie_metal_eco,power_mw,59.3471
cie_metal_eco,setup_slack_ns,0.025499
cie_metal_eco,synth_cells,40684
cie_metal_eco,timed_endpoints,34640
cie_metal_eco,wire_length_um,326542
cie_power,bench_cycles,15747
cie_power,bench_image_cycles,1323
cie_power,bench_lanes,4
cie_power,bench_latency_cycles,13
cie_power,bench_steady_from_ns,6723
cie_power,bench_steady_to_ns,12601
cie_power,cell_area_um2,7343.95
cie_power,core_area_um2,22325.4
cie_power,die_area_um2,22993.9
cie_power,excepted_endpoints,252
cie_power,exceptions,18
cie_power,hold_slack_ns,0.012895
cie_power,lane_image_cycles,5292
cie_power,max_delays_ns,10.8889
cie_power,period_ns,0.88888
cie_power,power_mw,47.6896
cie_power,setup_slack_ns,0.016119
cie_power,synth_cells,40216
cie_power,timed_endpoints,33912
cie_power,wire_length_um,339445
cie_spare,bench_cycles,15747
cie_spare,bench_image_cycles,1323
cie_spare,bench_lanes,4
cie_spare,bench_latency_cycles,13
cie_spare,bench_steady_from_ns,6723
cie_spare,bench_steady_to_ns,12601
cie_spare,cell_area_um2,7682.77
cie_spare,core_area_um2,22325.4
cie_spare,die_area_um2,22993.9
cie_spare,excepted_endpoints,252
cie_spare,exceptions,18
cie_spare,hold_slack_ns,0.012041
cie_spare,lane_image_cycles,5292
cie_spare,max_delays_ns,10.8889
cie_spare,period_ns,0.88888
cie_spare,power_mw,59.347
cie_spare,setup_slack_ns,0.025499
cie_spare,synth_cells,41204
cie_spare,timed_endpoints,34636
cie_spare,wire_length_um,326487
