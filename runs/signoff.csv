name,figure,value
mfe_channel,bench_ops_per_step,8
mfe_channel,bench_read_latency_steps,2
mfe_channel,cell_area_um2,2057.49
mfe_channel,core_area_um2,8595.96
mfe_channel,die_area_um2,9223.25
mfe_channel,excepted_endpoints,0
mfe_channel,exceptions,4
mfe_channel,hold_slack_ns,0.001093
mfe_channel,period_ns,0.8333
mfe_channel,power_mw,32.3023
mfe_channel,setup_slack_ns,0.041333
mfe_channel,synth_cells,12645
mfe_channel,timed_endpoints,9032
mfe_channel,wire_length_um,140954
mfe_channel_1333,bench_ops_per_step,8
mfe_channel_1333,bench_read_latency_steps,2
mfe_channel_1333,cell_area_um2,1981.77
mfe_channel_1333,core_area_um2,8595.96
mfe_channel_1333,die_area_um2,9223.25
mfe_channel_1333,excepted_endpoints,0
mfe_channel_1333,exceptions,4
mfe_channel_1333,hold_slack_ns,0.007398
mfe_channel_1333,period_ns,0.75
mfe_channel_1333,power_mw,35.7319
mfe_channel_1333,setup_slack_ns,0.049668
mfe_channel_1333,synth_cells,11645
mfe_channel_1333,timed_endpoints,9042
mfe_channel_1333,wire_length_um,131124
mfe_channel_1333_eco2,bench_ops_per_step,8
mfe_channel_1333_eco2,bench_read_latency_steps,2
mfe_channel_1333_eco2,cell_area_um2,1981.77
mfe_channel_1333_eco2,core_area_um2,8595.96
mfe_channel_1333_eco2,die_area_um2,9223.25
mfe_channel_1333_eco2,excepted_endpoints,0
mfe_channel_1333_eco2,exceptions,4
mfe_channel_1333_eco2,hold_slack_ns,0.007395
mfe_channel_1333_eco2,period_ns,0.75
mfe_channel_1333_eco2,power_mw,35.7322
mfe_channel_1333_eco2,setup_slack_ns,0.049668
mfe_channel_1333_eco2,synth_cells,11655
mfe_channel_1333_eco2,timed_endpoints,9042
mfe_channel_1333_eco2,wire_length_um,131199
mfe_channel_1333_eco4,bench_ops_per_step,8
mfe_channel_1333_eco4,bench_read_latency_steps,2
mfe_channel_1333_eco4,cell_area_um2,1981.77
mfe_channel_1333_eco4,core_area_um2,8595.96
mfe_channel_1333_eco4,die_area_um2,9223.25
mfe_channel_1333_eco4,excepted_endpoints,0
mfe_channel_1333_eco4,exceptions,4
mfe_channel_1333_eco4,hold_slack_ns,0.007389
mfe_channel_1333_eco4,period_ns,0.75
mfe_channel_1333_eco4,power_mw,35.7327
mfe_channel_1333_eco4,setup_slack_ns,0.036241
mfe_channel_1333_eco4,synth_cells,11642
mfe_channel_1333_eco4,timed_endpoints,9042
mfe_channel_1333_eco4,wire_length_um,131369
mfe_channel_1333_lp,bench_ops_per_step,8
mfe_channel_1333_lp,bench_read_latency_steps,2
mfe_channel_1333_lp,cell_area_um2,2002.05
mfe_channel_1333_lp,core_area_um2,8595.96
mfe_channel_1333_lp,die_area_um2,9223.25
mfe_channel_1333_lp,excepted_endpoints,0
mfe_channel_1333_lp,exceptions,4
mfe_channel_1333_lp,hold_slack_ns,0.004487
mfe_channel_1333_lp,period_ns,0.75
mfe_channel_1333_lp,power_mw,32.3427
mfe_channel_1333_lp,setup_slack_ns,0.04267
mfe_channel_1333_lp,synth_cells,11601
mfe_channel_1333_lp,timed_endpoints,8754
mfe_channel_1333_lp,wire_length_um,133279
mfe_channel_1333_si,bench_ops_per_step,8
mfe_channel_1333_si,bench_read_latency_steps,2
mfe_channel_1333_si,cell_area_um2,2138.05
mfe_channel_1333_si,core_area_um2,8595.96
mfe_channel_1333_si,die_area_um2,9223.25
mfe_channel_1333_si,excepted_endpoints,0
mfe_channel_1333_si,exceptions,4
mfe_channel_1333_si,hold_slack_ns,0.008684
mfe_channel_1333_si,period_ns,0.75
mfe_channel_1333_si,power_mw,32.7506
mfe_channel_1333_si,setup_slack_ns,0.065507
mfe_channel_1333_si,synth_cells,11601
mfe_channel_1333_si,timed_endpoints,8754
mfe_channel_1333_si,wire_length_um,135923
mfe_channel_1333_si_eco4,bench_ops_per_step,8
mfe_channel_1333_si_eco4,bench_read_latency_steps,2
mfe_channel_1333_si_eco4,cell_area_um2,2138.05
mfe_channel_1333_si_eco4,core_area_um2,8595.96
mfe_channel_1333_si_eco4,die_area_um2,9223.25
mfe_channel_1333_si_eco4,excepted_endpoints,0
mfe_channel_1333_si_eco4,exceptions,4
mfe_channel_1333_si_eco4,hold_slack_ns,0.008725
mfe_channel_1333_si_eco4,period_ns,0.75
mfe_channel_1333_si_eco4,power_mw,32.751
mfe_channel_1333_si_eco4,setup_slack_ns,0.065586
mfe_channel_1333_si_eco4,synth_cells,11645
mfe_channel_1333_si_eco4,timed_endpoints,8754
mfe_channel_1333_si_eco4,wire_length_um,135966
mfe_channel_eco1,bench_ops_per_step,8
mfe_channel_eco1,bench_read_latency_steps,2
mfe_channel_eco1,cell_area_um2,2058.05
mfe_channel_eco1,core_area_um2,8595.96
mfe_channel_eco1,die_area_um2,9223.25
mfe_channel_eco1,excepted_endpoints,0
mfe_channel_eco1,exceptions,4
mfe_channel_eco1,hold_slack_ns,0.001093
mfe_channel_eco1,period_ns,0.8333
mfe_channel_eco1,power_mw,32.3089
mfe_channel_eco1,setup_slack_ns,0.039745
mfe_channel_eco1,synth_cells,12584
mfe_channel_eco1,timed_endpoints,9032
mfe_channel_eco1,wire_length_um,141097
mfe_channel_eco4,bench_ops_per_step,8
mfe_channel_eco4,bench_read_latency_steps,2
mfe_channel_eco4,cell_area_um2,2058.51
mfe_channel_eco4,core_area_um2,8595.96
mfe_channel_eco4,die_area_um2,9223.25
mfe_channel_eco4,excepted_endpoints,0
mfe_channel_eco4,exceptions,4
mfe_channel_eco4,hold_slack_ns,0.001014
mfe_channel_eco4,period_ns,0.8333
mfe_channel_eco4,power_mw,32.3106
mfe_channel_eco4,setup_slack_ns,0.03912
mfe_channel_eco4,synth_cells,12594
mfe_channel_eco4,timed_endpoints,9032
mfe_channel_eco4,wire_length_um,141171
mfe_top,bench_ops_per_step,32
mfe_top,bench_read_latency_steps,3
mfe_top,cell_area_um2,5607.09
mfe_top,core_area_um2,21369.6
mfe_top,die_area_um2,62355.7
mfe_top,excepted_endpoints,0
mfe_top,exceptions,4
mfe_top,hold_slack_ns,0.006344
mfe_top,period_ns,0.8333
mfe_top,power_mw,151.519
mfe_top,setup_slack_ns,0.126268
mfe_top,synth_cells,18874
mfe_top,timed_endpoints,46274
mfe_top,wire_length_um,397949
mfe_top_1333,bench_ops_per_step,32
mfe_top_1333,bench_read_latency_steps,3
mfe_top_1333,cell_area_um2,5570.03
mfe_top_1333,core_area_um2,21369.6
mfe_top_1333,die_area_um2,62355.7
mfe_top_1333,excepted_endpoints,0
mfe_top_1333,exceptions,4
mfe_top_1333,hold_slack_ns,0.005305
mfe_top_1333,period_ns,0.75
mfe_top_1333,power_mw,167.908
mfe_top_1333,setup_slack_ns,0.049662
mfe_top_1333,synth_cells,18871
mfe_top_1333,timed_endpoints,46348
mfe_top_1333,wire_length_um,391541
mfe_top_1333_eco2,bench_ops_per_step,32
mfe_top_1333_eco2,bench_read_latency_steps,3
mfe_top_1333_eco2,cell_area_um2,5570.03
mfe_top_1333_eco2,core_area_um2,21369.6
mfe_top_1333_eco2,die_area_um2,62355.7
mfe_top_1333_eco2,excepted_endpoints,0
mfe_top_1333_eco2,exceptions,4
mfe_top_1333_eco2,hold_slack_ns,0.005269
mfe_top_1333_eco2,period_ns,0.75
mfe_top_1333_eco2,power_mw,167.91
mfe_top_1333_eco2,setup_slack_ns,0.049662
mfe_top_1333_eco2,synth_cells,18875
mfe_top_1333_eco2,timed_endpoints,46348
mfe_top_1333_eco2,wire_length_um,391571
mfe_top_1333_eco4,bench_ops_per_step,32
mfe_top_1333_eco4,bench_read_latency_steps,3
mfe_top_1333_eco4,cell_area_um2,5570.03
mfe_top_1333_eco4,core_area_um2,21369.6
mfe_top_1333_eco4,die_area_um2,62355.7
mfe_top_1333_eco4,excepted_endpoints,0
mfe_top_1333_eco4,exceptions,4
mfe_top_1333_eco4,hold_slack_ns,0.005325
mfe_top_1333_eco4,period_ns,0.75
mfe_top_1333_eco4,power_mw,167.912
mfe_top_1333_eco4,setup_slack_ns,0.049654
mfe_top_1333_eco4,synth_cells,18876
mfe_top_1333_eco4,timed_endpoints,46348
mfe_top_1333_eco4,wire_length_um,391609
mfe_top_1333_lp,bench_ops_per_step,32
mfe_top_1333_lp,bench_read_latency_steps,3
mfe_top_1333_lp,cell_area_um2,4891.53
mfe_top_1333_lp,core_area_um2,21369.6
mfe_top_1333_lp,die_area_um2,62355.7
mfe_top_1333_lp,excepted_endpoints,0
mfe_top_1333_lp,exceptions,4
mfe_top_1333_lp,hold_slack_ns,0.001096
mfe_top_1333_lp,period_ns,0.75
mfe_top_1333_lp,power_mw,149.324
mfe_top_1333_lp,setup_slack_ns,0.087809
mfe_top_1333_lp,synth_cells,18875
mfe_top_1333_lp,timed_endpoints,44800
mfe_top_1333_lp,wire_length_um,405888
mfe_top_1333_si,bench_ops_per_step,32
mfe_top_1333_si,bench_read_latency_steps,3
mfe_top_1333_si,cell_area_um2,5213.59
mfe_top_1333_si,core_area_um2,21369.6
mfe_top_1333_si,die_area_um2,62355.7
mfe_top_1333_si,excepted_endpoints,0
mfe_top_1333_si,exceptions,4
mfe_top_1333_si,hold_slack_ns,0.008774
mfe_top_1333_si,period_ns,0.75
mfe_top_1333_si,power_mw,151.531
mfe_top_1333_si,setup_slack_ns,0.084679
mfe_top_1333_si,synth_cells,18875
mfe_top_1333_si,timed_endpoints,44800
mfe_top_1333_si,wire_length_um,428037
mfe_top_1333_si_eco4,bench_ops_per_step,32
mfe_top_1333_si_eco4,bench_read_latency_steps,3
mfe_top_1333_si_eco4,cell_area_um2,5213.59
mfe_top_1333_si_eco4,core_area_um2,21369.6
mfe_top_1333_si_eco4,die_area_um2,62355.7
mfe_top_1333_si_eco4,excepted_endpoints,0
mfe_top_1333_si_eco4,exceptions,4
mfe_top_1333_si_eco4,hold_slack_ns,0.00872
mfe_top_1333_si_eco4,period_ns,0.75
mfe_top_1333_si_eco4,power_mw,151.532
mfe_top_1333_si_eco4,setup_slack_ns,0.085255
mfe_top_1333_si_eco4,synth_cells,18875
mfe_top_1333_si_eco4,timed_endpoints,44800
mfe_top_1333_si_eco4,wire_length_um,428081
mfe_top_eco1,bench_ops_per_step,32
mfe_top_eco1,bench_read_latency_steps,3
mfe_top_eco1,cell_area_um2,5607.35
mfe_top_eco1,core_area_um2,21369.6
mfe_top_eco1,die_area_um2,62355.7
mfe_top_eco1,excepted_endpoints,0
mfe_top_eco1,exceptions,4
mfe_top_eco1,hold_slack_ns,0.006339
mfe_top_eco1,period_ns,0.8333
mfe_top_eco1,power_mw,151.547
mfe_top_eco1,setup_slack_ns,0.085436
mfe_top_eco1,synth_cells,18870
mfe_top_eco1,timed_endpoints,46274
mfe_top_eco1,wire_length_um,397967
mfe_top_eco4,bench_ops_per_step,32
mfe_top_eco4,bench_read_latency_steps,3
mfe_top_eco4,cell_area_um2,5607.69
mfe_top_eco4,core_area_um2,21369.6
mfe_top_eco4,die_area_um2,62355.7
mfe_top_eco4,excepted_endpoints,0
mfe_top_eco4,exceptions,4
mfe_top_eco4,hold_slack_ns,0.006049
mfe_top_eco4,period_ns,0.8333
mfe_top_eco4,power_mw,151.555
mfe_top_eco4,setup_slack_ns,0.061327
mfe_top_eco4,synth_cells,18873
mfe_top_eco4,timed_endpoints,46274
mfe_top_eco4,wire_length_um,397997
