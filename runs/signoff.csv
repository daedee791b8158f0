name,figure,value
ecr_canceller,bench_full_from_ns,28322
ecr_canceller,bench_full_to_ns,56632
ecr_canceller,bench_idle_from_ns,24025
ecr_canceller,bench_idle_to_ns,28025
ecr_canceller,bench_pass_cycles,28790
ecr_canceller,bench_taps,56
ecr_canceller,cell_area_um2,3399.31
ecr_canceller,core_area_um2,5810.77
ecr_canceller,die_area_um2,6508.05
ecr_canceller,excepted_endpoints,0
ecr_canceller,exceptions,2
ecr_canceller,hold_slack_ns,0.01807
ecr_canceller,period_ns,1
ecr_canceller,power_mw,5.51713
ecr_canceller,setup_slack_ns,0.085653
ecr_canceller,synth_cells,19295
ecr_canceller,timed_endpoints,18928
ecr_canceller,utilization,0.585002
ecr_canceller,wire_length_um,95346
ecr_canceller-compact,bench_full_from_ns,28322
ecr_canceller-compact,bench_full_to_ns,56632
ecr_canceller-compact,bench_idle_from_ns,24025
ecr_canceller-compact,bench_idle_to_ns,28025
ecr_canceller-compact,bench_pass_cycles,28790
ecr_canceller-compact,bench_taps,56
ecr_canceller-compact,cell_area_um2,3372.78
ecr_canceller-compact,core_area_um2,5810.77
ecr_canceller-compact,die_area_um2,6508.05
ecr_canceller-compact,excepted_endpoints,0
ecr_canceller-compact,exceptions,2
ecr_canceller-compact,hold_slack_ns,0.018165
ecr_canceller-compact,period_ns,1
ecr_canceller-compact,power_mw,5.52518
ecr_canceller-compact,setup_slack_ns,0.073055
ecr_canceller-compact,synth_cells,19295
ecr_canceller-compact,timed_endpoints,18928
ecr_canceller-compact,utilization,0.580435
ecr_canceller-compact,wire_length_um,95233.7
ecr_top,bench_full_from_ns,28322
ecr_top,bench_full_to_ns,56632
ecr_top,bench_idle_from_ns,24025
ecr_top,bench_idle_to_ns,28025
ecr_top,bench_pass_cycles,28790
ecr_top,bench_taps,56
ecr_top,cell_area_um2,5290.66
ecr_top,core_area_um2,81365
ecr_top,die_area_um2,83899.3
ecr_top,excepted_endpoints,928
ecr_top,exceptions,20
ecr_top,hold_slack_ns,0.015461
ecr_top,max_delays_ns,13.4414
ecr_top,pass_cycles_per_tap_sample,1.00412
ecr_top,period_ns,1
ecr_top,power_mw,88.7942
ecr_top,setup_slack_ns,0.118448
ecr_top,synth_cells,22276
ecr_top,timed_endpoints,23454
ecr_top,wire_length_um,623163
ecr_top-compact,bench_full_from_ns,28322
ecr_top-compact,bench_full_to_ns,56632
ecr_top-compact,bench_idle_from_ns,24025
ecr_top-compact,bench_idle_to_ns,28025
ecr_top-compact,bench_pass_cycles,28790
ecr_top-compact,bench_taps,56
ecr_top-compact,cell_area_um2,5235.46
ecr_top-compact,core_area_um2,81365
ecr_top-compact,die_area_um2,83899.3
ecr_top-compact,excepted_endpoints,928
ecr_top-compact,exceptions,20
ecr_top-compact,hold_slack_ns,0.023404
ecr_top-compact,max_delays_ns,13.4414
ecr_top-compact,pass_cycles_per_tap_sample,1.00412
ecr_top-compact,period_ns,1
ecr_top-compact,power_mw,88.4846
ecr_top-compact,setup_slack_ns,0.071838
ecr_top-compact,synth_cells,22207
ecr_top-compact,timed_endpoints,23378
ecr_top-compact,wire_length_um,595774
ecr_top-compact-eco,bench_full_from_ns,28322
ecr_top-compact-eco,bench_full_to_ns,56632
ecr_top-compact-eco,bench_idle_from_ns,24025
ecr_top-compact-eco,bench_idle_to_ns,28025
ecr_top-compact-eco,bench_pass_cycles,28790
ecr_top-compact-eco,bench_taps,56
ecr_top-compact-eco,cell_area_um2,5259.09
ecr_top-compact-eco,core_area_um2,81365
ecr_top-compact-eco,die_area_um2,83899.3
ecr_top-compact-eco,excepted_endpoints,928
ecr_top-compact-eco,exceptions,20
ecr_top-compact-eco,hold_slack_ns,0.023404
ecr_top-compact-eco,max_delays_ns,13.4414
ecr_top-compact-eco,pass_cycles_per_tap_sample,1.00412
ecr_top-compact-eco,period_ns,1
ecr_top-compact-eco,power_mw,88.5158
ecr_top-compact-eco,setup_slack_ns,0.073195
ecr_top-compact-eco,synth_cells,22276
ecr_top-compact-eco,timed_endpoints,23454
ecr_top-compact-eco,wire_length_um,599631
ecr_top_1_3_1,bench_full_from_ns,28322
ecr_top_1_3_1,bench_full_to_ns,56632
ecr_top_1_3_1,bench_idle_from_ns,24025
ecr_top_1_3_1,bench_idle_to_ns,28025
ecr_top_1_3_1,bench_pass_cycles,28790
ecr_top_1_3_1,bench_taps,56
ecr_top_1_3_1,cell_area_um2,5290.66
ecr_top_1_3_1,core_area_um2,81365
ecr_top_1_3_1,die_area_um2,83899.3
ecr_top_1_3_1,excepted_endpoints,928
ecr_top_1_3_1,exceptions,20
ecr_top_1_3_1,hold_slack_ns,0.015461
ecr_top_1_3_1,max_delays_ns,13.4414
ecr_top_1_3_1,pass_cycles_per_tap_sample,1.00412
ecr_top_1_3_1,period_ns,1
ecr_top_1_3_1,power_mw,88.7942
ecr_top_1_3_1,setup_slack_ns,0.118448
ecr_top_1_3_1,synth_cells,22297
ecr_top_1_3_1,timed_endpoints,23456
ecr_top_1_3_1,wire_length_um,623253
ecr_top_1_4,bench_full_from_ns,28322
ecr_top_1_4,bench_full_to_ns,56632
ecr_top_1_4,bench_idle_from_ns,24025
ecr_top_1_4,bench_idle_to_ns,28025
ecr_top_1_4,bench_pass_cycles,28790
ecr_top_1_4,bench_taps,56
ecr_top_1_4,cell_area_um2,5211.75
ecr_top_1_4,core_area_um2,81365
ecr_top_1_4,die_area_um2,83899.3
ecr_top_1_4,excepted_endpoints,928
ecr_top_1_4,exceptions,20
ecr_top_1_4,hold_slack_ns,0.019321
ecr_top_1_4,max_delays_ns,13.4414
ecr_top_1_4,pass_cycles_per_tap_sample,1.00412
ecr_top_1_4,period_ns,1
ecr_top_1_4,power_mw,88.5577
ecr_top_1_4,setup_slack_ns,0.137298
ecr_top_1_4,synth_cells,22446
ecr_top_1_4,timed_endpoints,23466
ecr_top_1_4,wire_length_um,597597
ecr_top_1_5,bench_full_from_ns,28322
ecr_top_1_5,bench_full_to_ns,56632
ecr_top_1_5,bench_idle_from_ns,24025
ecr_top_1_5,bench_idle_to_ns,28025
ecr_top_1_5,bench_pass_cycles,28790
ecr_top_1_5,bench_taps,56
ecr_top_1_5,cell_area_um2,5401.64
ecr_top_1_5,core_area_um2,81365
ecr_top_1_5,die_area_um2,83899.3
ecr_top_1_5,excepted_endpoints,928
ecr_top_1_5,exceptions,20
ecr_top_1_5,hold_slack_ns,0.009424
ecr_top_1_5,max_delays_ns,13.4414
ecr_top_1_5,pass_cycles_per_tap_sample,1.00412
ecr_top_1_5,period_ns,1
ecr_top_1_5,power_mw,88.9264
ecr_top_1_5,setup_slack_ns,0.111799
ecr_top_1_5,synth_cells,23063
ecr_top_1_5,timed_endpoints,23994
ecr_top_1_5,wire_length_um,647764
