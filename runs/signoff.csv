name,figure,value
crf_slice,bench_beyond_latency_requests_per_ns,3.2607
crf_slice,bench_cycles,3806
crf_slice,bench_group_withheld_requests_per_ns,3.6004
crf_slice,bench_largest_latency_requests_per_ns,3.6004
crf_slice,bench_other_clusters_requests_per_ns,2.5311
crf_slice,bench_other_groups_retired_per_ns,3.1395
crf_slice,bench_other_slices_requests_per_ns,2.7003
crf_slice,bench_random_requests_per_ns,0.9678
crf_slice,bench_requests_per_ns,3.6004
crf_slice,bench_retired_per_ns,3.5812
crf_slice,cell_area_um2,6134.13
crf_slice,core_area_um2,13266.3
crf_slice,die_area_um2,13782.5
crf_slice,excepted_endpoints,0
crf_slice,exceptions,2
crf_slice,hold_slack_ns,0.006076
crf_slice,period_ns,1.111
crf_slice,power_mw,45.2406
crf_slice,setup_slack_ns,0.000795
crf_slice,synth_cells,38588
crf_slice,timed_endpoints,31388
crf_slice,wire_length_um,310728
crf_top,bench_beyond_latency_requests_per_ns,3.2607
crf_top,bench_cycles,3806
crf_top,bench_group_withheld_requests_per_ns,3.6004
crf_top,bench_largest_latency_requests_per_ns,3.6004
crf_top,bench_other_clusters_requests_per_ns,2.5311
crf_top,bench_other_groups_retired_per_ns,3.1395
crf_top,bench_other_slices_requests_per_ns,2.7003
crf_top,bench_random_requests_per_ns,0.9678
crf_top,bench_requests_per_ns,3.6004
crf_top,bench_retired_per_ns,3.5812
crf_top,cell_area_um2,10879.9
crf_top,core_area_um2,102625
crf_top,die_area_um2,104162
crf_top,excepted_endpoints,0
crf_top,exceptions,2
crf_top,hold_slack_ns,0.005896
crf_top,period_ns,1.111
crf_top,power_mw,229.612
crf_top,setup_slack_ns,0.006121
crf_top,synth_cells,51409
crf_top,timed_endpoints,67074
crf_top,wire_length_um,839468
