name,figure,value
fdeq_part,bench_bins_per_cycle,24
fdeq_part,bench_workload_end_ns,5825
fdeq_part,cell_area_um2,3984.74
fdeq_part,core_area_um2,8634.1
fdeq_part,die_area_um2,8895.9
fdeq_part,excepted_endpoints,0
fdeq_part,exceptions,4
fdeq_part,hold_slack_ns,0.012999
fdeq_part,period_ns,1
fdeq_part,power_mw,22.5432
fdeq_part,setup_slack_ns,0.030454
fdeq_part,synth_cells,24855
fdeq_part,timed_endpoints,9204
fdeq_part,wire_length_um,161399
fdeq_part_1_4,bench_bins_per_cycle,24
fdeq_part_1_4,bench_workload_end_ns,5825
fdeq_part_1_4,cell_area_um2,3984.74
fdeq_part_1_4,core_area_um2,8634.1
fdeq_part_1_4,die_area_um2,8895.9
fdeq_part_1_4,excepted_endpoints,0
fdeq_part_1_4,exceptions,4
fdeq_part_1_4,hold_slack_ns,0.012999
fdeq_part_1_4,period_ns,1
fdeq_part_1_4,power_mw,22.4973
fdeq_part_1_4,setup_slack_ns,0.030452
fdeq_part_1_4,synth_cells,24305
fdeq_part_1_4,timed_endpoints,9212
fdeq_part_1_4,wire_length_um,161555
fdeq_part_eco,bench_bins_per_cycle,24
fdeq_part_eco,bench_workload_end_ns,5825
fdeq_part_eco,cell_area_um2,3984.73
fdeq_part_eco,core_area_um2,8634.1
fdeq_part_eco,die_area_um2,8895.9
fdeq_part_eco,excepted_endpoints,0
fdeq_part_eco,exceptions,4
fdeq_part_eco,hold_slack_ns,0.012999
fdeq_part_eco,period_ns,1
fdeq_part_eco,power_mw,22.4841
fdeq_part_eco,setup_slack_ns,0.03046
fdeq_part_eco,synth_cells,25300
fdeq_part_eco,timed_endpoints,9212
fdeq_part_eco,wire_length_um,161516
fdeq_top,bench_bins_per_cycle,24
fdeq_top,bench_tap_latency_cycles,13
fdeq_top,bench_workload_end_ns,5825
fdeq_top,cell_area_um2,4080.02
fdeq_top,core_area_um2,93823.3
fdeq_top,die_area_um2,96654
fdeq_top,die_aspect,2.00098
fdeq_top,excepted_endpoints,1284
fdeq_top,exceptions,12
fdeq_top,hold_slack_ns,0.008169
fdeq_top,max_delays_ns,2.9
fdeq_top,period_ns,1
fdeq_top,power_mw,197.094
fdeq_top,setup_slack_ns,0.067608
fdeq_top,synth_cells,17278
fdeq_top,timed_endpoints,20838
fdeq_top,wire_length_um,248757
fdeq_top_1_2,bench_bins_per_cycle,24
fdeq_top_1_2,bench_fabric_status_ready_ns,15.7
fdeq_top_1_2,bench_tap_latency_cycles,13
fdeq_top_1_2,bench_workload_end_ns,5825
fdeq_top_1_2,cell_area_um2,4082.27
fdeq_top_1_2,core_area_um2,93823.3
fdeq_top_1_2,die_area_um2,96654
fdeq_top_1_2,die_aspect,2.00098
fdeq_top_1_2,excepted_endpoints,1284
fdeq_top_1_2,exceptions,12
fdeq_top_1_2,hold_slack_ns,0.008221
fdeq_top_1_2,max_delays_ns,2.9
fdeq_top_1_2,period_ns,1
fdeq_top_1_2,power_mw,196.659
fdeq_top_1_2,setup_slack_ns,0.067899
fdeq_top_1_2,synth_cells,17331
fdeq_top_1_2,timed_endpoints,20864
fdeq_top_1_2,wire_length_um,260161
fdeq_top_1_3,bench_bins_per_cycle,24
fdeq_top_1_3,bench_fabric_status_ready_ns,15.7
fdeq_top_1_3,bench_tap_latency_cycles,13
fdeq_top_1_3,bench_workload_end_ns,5825
fdeq_top_1_3,cell_area_um2,3765.43
fdeq_top_1_3,core_area_um2,93823.3
fdeq_top_1_3,die_area_um2,96654
fdeq_top_1_3,die_aspect,2.00098
fdeq_top_1_3,excepted_endpoints,1284
fdeq_top_1_3,exceptions,12
fdeq_top_1_3,hold_slack_ns,0.002694
fdeq_top_1_3,max_delays_ns,2.9
fdeq_top_1_3,own_power_mw,15.7293
fdeq_top_1_3,period_ns,1
fdeq_top_1_3,power_mw,195.602
fdeq_top_1_3,setup_slack_ns,0.0414
fdeq_top_1_3,synth_cells,17456
fdeq_top_1_3,timed_endpoints,20864
fdeq_top_1_3,wire_length_um,243480
fdeq_top_1_4,bench_bins_per_cycle,24
fdeq_top_1_4,bench_fabric_status_ready_ns,15.7
fdeq_top_1_4,bench_tap_latency_cycles,13
fdeq_top_1_4,bench_workload_end_ns,5825
fdeq_top_1_4,cell_area_um2,3770.04
fdeq_top_1_4,core_area_um2,93823.3
fdeq_top_1_4,die_area_um2,96654
fdeq_top_1_4,die_aspect,2.00098
fdeq_top_1_4,excepted_endpoints,1288
fdeq_top_1_4,exceptions,12
fdeq_top_1_4,hold_slack_ns,0.002738
fdeq_top_1_4,max_delays_ns,2.9
fdeq_top_1_4,own_power_mw,15.748
fdeq_top_1_4,period_ns,1
fdeq_top_1_4,power_mw,195.727
fdeq_top_1_4,setup_slack_ns,0.04389
fdeq_top_1_4,synth_cells,17684
fdeq_top_1_4,timed_endpoints,20886
fdeq_top_1_4,wire_length_um,244086
fdeq_top_eco,bench_bins_per_cycle,24
fdeq_top_eco,bench_fabric_status_ready_ns,15.1
fdeq_top_eco,bench_tap_latency_cycles,13
fdeq_top_eco,bench_workload_end_ns,5825
fdeq_top_eco,cell_area_um2,4082.27
fdeq_top_eco,core_area_um2,93823.3
fdeq_top_eco,die_area_um2,96654
fdeq_top_eco,die_aspect,2.00098
fdeq_top_eco,excepted_endpoints,1284
fdeq_top_eco,exceptions,12
fdeq_top_eco,hold_slack_ns,0.008221
fdeq_top_eco,max_delays_ns,2.9
fdeq_top_eco,period_ns,1
fdeq_top_eco,power_mw,197.133
fdeq_top_eco,setup_slack_ns,0.067899
fdeq_top_eco,synth_cells,17331
fdeq_top_eco,timed_endpoints,20864
fdeq_top_eco,wire_length_um,260161
