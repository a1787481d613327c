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
