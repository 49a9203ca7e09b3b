name,figure,value
cwe_slice,bench_busy_from_ns,435
cwe_slice,bench_busy_to_ns,6504
cwe_slice,bench_cycles,6782
cwe_slice,bench_pair_cycles,280
cwe_slice,bench_shift_from_ns,446
cwe_slice,bench_shift_to_ns,1078
cwe_slice,cell_area_um2,3128.17
cwe_slice,core_area_um2,9156.18
cwe_slice,die_area_um2,9604
cwe_slice,excepted_endpoints,6674
cwe_slice,exceptions,2
cwe_slice,hold_slack_ns,0.005855
cwe_slice,multicycles,7
cwe_slice,period_ns,1
cwe_slice,power_mw,11.4653
cwe_slice,setup_slack_ns,0.040565
cwe_slice,synth_cells,17563
cwe_slice,timed_endpoints,21116
cwe_slice,wire_length_um,115084
cwe_slice-shift,bench_busy_from_ns,435
cwe_slice-shift,bench_busy_to_ns,6504
cwe_slice-shift,bench_cycles,1523
cwe_slice-shift,bench_pair_cycles,280
cwe_slice-shift,bench_shift_from_ns,446
cwe_slice-shift,bench_shift_to_ns,1078
cwe_slice-shift,cell_area_um2,3128.17
cwe_slice-shift,core_area_um2,9156.18
cwe_slice-shift,die_area_um2,9604
cwe_slice-shift,excepted_endpoints,6674
cwe_slice-shift,exceptions,2
cwe_slice-shift,hold_slack_ns,0.005855
cwe_slice-shift,multicycles,7
cwe_slice-shift,period_ns,1
cwe_slice-shift,power_mw,5.22802
cwe_slice-shift,setup_slack_ns,0.040565
cwe_slice-shift,synth_cells,17563
cwe_slice-shift,timed_endpoints,21116
cwe_slice-shift,wire_length_um,115084
cwe_top,bench_busy_from_ns,257
cwe_top,bench_busy_to_ns,3142
cwe_top,bench_lanes,8
cwe_top,bench_pair_cycles,273
cwe_top,bench_shift_from_ns,689
cwe_top,bench_shift_to_ns,1089
cwe_top,cell_area_um2,9218.85
cwe_top,core_area_um2,98886.2
cwe_top,die_area_um2,99724.9
cwe_top,excepted_endpoints,18036
cwe_top,exceptions,12
cwe_top,hold_slack_ns,0.003505
cwe_top,multicycles,7
cwe_top,pair_cycles_over_plan,-19
cwe_top,period_ns,1
cwe_top,power_mw,117.918
cwe_top,setup_slack_ns,0.013521
cwe_top,synth_cells,30449
cwe_top,timed_endpoints,43277
cwe_top,wire_length_um,1.53139e+06
cwe_top-shift,bench_busy_from_ns,257
cwe_top-shift,bench_busy_to_ns,3142
cwe_top-shift,bench_lanes,8
cwe_top-shift,bench_pair_cycles,273
cwe_top-shift,bench_shift_from_ns,689
cwe_top-shift,bench_shift_to_ns,1089
cwe_top-shift,cell_area_um2,9218.85
cwe_top-shift,core_area_um2,98886.2
cwe_top-shift,die_area_um2,99724.9
cwe_top-shift,excepted_endpoints,18036
cwe_top-shift,exceptions,12
cwe_top-shift,hold_slack_ns,0.003505
cwe_top-shift,multicycles,7
cwe_top-shift,pair_cycles_over_plan,-19
cwe_top-shift,period_ns,1
cwe_top-shift,power_mw,74.9754
cwe_top-shift,setup_slack_ns,0.013521
cwe_top-shift,synth_cells,30449
cwe_top-shift,timed_endpoints,43277
cwe_top-shift,wire_length_um,1.53139e+06
