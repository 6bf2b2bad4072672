name,figure,value
pfv,bench_lane_bytes_offered_per_cycle,6
pfv,bench_r3_other_lanes_pkt_per_cycle,0.196
pfv,bench_r3_same_lane_pkt_per_cycle,0.066
pfv,bench_stream_gbps,239.93
pfv,bench_w3_one_lane_beats_per_cycle,0.5
pfv,bench_w3_turning_lanes_beats_per_cycle,1
pfv,bench_w3_turning_lanes_verdict_cycles,15
pfv,bench_w5_three_starts_beats_per_cycle,0.2
pfv,bench_w5_two_starts_beats_per_cycle,0.333
pfv,bench_window_end_ns,13376.3
pfv,bench_window_start_ns,10644.8
pfv,cell_area_um2,13575.3
pfv,core_area_um2,43614
pfv,die_area_um2,43614
pfv,excepted_endpoints,2457
pfv,exceptions,37
pfv,hold_slack_ns,0.006913
pfv,max_delays_ns,36.0667
pfv,period_ns,1.0667
pfv,power_mw,65.0397
pfv,setup_slack_ns,0.086575
pfv,synth_cells,61461
pfv,timed_endpoints,140249
pfv,wire_length_um,620296
pfv8,bench_lane_bytes_offered_per_cycle,8
pfv8,bench_r3_other_lanes_pkt_per_cycle,0.196
pfv8,bench_r3_same_lane_pkt_per_cycle,0.066
pfv8,bench_stream_gbps,239.93
pfv8,bench_w3_one_lane_beats_per_cycle,0.5
pfv8,bench_w3_turning_lanes_beats_per_cycle,1
pfv8,bench_w3_turning_lanes_verdict_cycles,15
pfv8,bench_w5_three_starts_beats_per_cycle,0.2
pfv8,bench_w5_two_starts_beats_per_cycle,0.333
pfv8,bench_window_end_ns,15376.9
pfv8,bench_window_start_ns,12645.4
pfv8,cell_area_um2,16664
pfv8,core_area_um2,53327.8
pfv8,die_area_um2,53327.8
pfv8,excepted_endpoints,2984
pfv8,exceptions,46
pfv8,hold_slack_ns,0.008314
pfv8,max_delays_ns,36.0667
pfv8,period_ns,1.0667
pfv8,power_mw,77.7442
pfv8,setup_slack_ns,0.0839
pfv8,synth_cells,74114
pfv8,timed_endpoints,199206
pfv8,wire_length_um,752608
pfv_eco1,bench_lane_bytes_offered_per_cycle,6
pfv_eco1,bench_r3_other_lanes_pkt_per_cycle,0.196
pfv_eco1,bench_r3_same_lane_pkt_per_cycle,0.066
pfv_eco1,bench_stream_gbps,239.93
pfv_eco1,bench_w3_one_lane_beats_per_cycle,0.5
pfv_eco1,bench_w3_turning_lanes_beats_per_cycle,1
pfv_eco1,bench_w3_turning_lanes_verdict_cycles,15
pfv_eco1,bench_w5_three_starts_beats_per_cycle,0.2
pfv_eco1,bench_w5_two_starts_beats_per_cycle,0.333
pfv_eco1,bench_window_end_ns,13376.3
pfv_eco1,bench_window_start_ns,10644.8
pfv_eco1,cell_area_um2,13713.9
pfv_eco1,core_area_um2,43614
pfv_eco1,die_area_um2,43614
pfv_eco1,excepted_endpoints,2457
pfv_eco1,exceptions,37
pfv_eco1,hold_slack_ns,0.006979
pfv_eco1,max_delays_ns,36.0667
pfv_eco1,period_ns,1.0667
pfv_eco1,power_mw,65.1262
pfv_eco1,setup_slack_ns,0.071813
pfv_eco1,synth_cells,62097
pfv_eco1,timed_endpoints,140272
pfv_eco1,wire_length_um,655380
pfv_eco2,bench_lane_bytes_offered_per_cycle,6
pfv_eco2,bench_r3_other_lanes_pkt_per_cycle,0.196
pfv_eco2,bench_r3_same_lane_pkt_per_cycle,0.066
pfv_eco2,bench_stream_gbps,239.93
pfv_eco2,bench_w3_one_lane_beats_per_cycle,0.5
pfv_eco2,bench_w3_turning_lanes_beats_per_cycle,1
pfv_eco2,bench_w3_turning_lanes_verdict_cycles,15
pfv_eco2,bench_w5_three_starts_beats_per_cycle,0.2
pfv_eco2,bench_w5_two_starts_beats_per_cycle,0.333
pfv_eco2,bench_window_end_ns,13376.3
pfv_eco2,bench_window_start_ns,10644.8
pfv_eco2,cell_area_um2,13713.9
pfv_eco2,core_area_um2,43614
pfv_eco2,die_area_um2,43614
pfv_eco2,excepted_endpoints,2478
pfv_eco2,exceptions,41
pfv_eco2,hold_slack_ns,0.006979
pfv_eco2,max_delays_ns,36.0667
pfv_eco2,period_ns,1.0667
pfv_eco2,power_mw,65.1262
pfv_eco2,setup_slack_ns,0.071816
pfv_eco2,synth_cells,61879
pfv_eco2,timed_endpoints,140272
pfv_eco2,wire_length_um,655463
pfv_eco3,bench_lane_bytes_offered_per_cycle,6
pfv_eco3,bench_r3_other_lanes_pkt_per_cycle,0.196
pfv_eco3,bench_r3_same_lane_pkt_per_cycle,0.066
pfv_eco3,bench_stream_gbps,239.93
pfv_eco3,bench_w3_one_lane_beats_per_cycle,0.5
pfv_eco3,bench_w3_turning_lanes_beats_per_cycle,1
pfv_eco3,bench_w3_turning_lanes_verdict_cycles,15
pfv_eco3,bench_w5_three_starts_beats_per_cycle,0.2
pfv_eco3,bench_w5_two_starts_beats_per_cycle,0.333
pfv_eco3,bench_window_end_ns,13376.3
pfv_eco3,bench_window_start_ns,10644.8
pfv_eco3,cell_area_um2,13718.5
pfv_eco3,core_area_um2,43614
pfv_eco3,die_area_um2,43614
pfv_eco3,excepted_endpoints,2965
pfv_eco3,exceptions,46
pfv_eco3,hold_slack_ns,0.006995
pfv_eco3,max_delays_ns,36.0667
pfv_eco3,period_ns,1.0667
pfv_eco3,power_mw,65.1363
pfv_eco3,setup_slack_ns,0.071645
pfv_eco3,synth_cells,61834
pfv_eco3,timed_endpoints,162654
pfv_eco3,wire_length_um,658270
