name,figure,value
ecr_canceller,bench_full_from_ns,28322
ecr_canceller,bench_full_to_ns,56632
ecr_canceller,bench_idle_from_ns,24025
ecr_canceller,bench_idle_to_ns,28025
ecr_canceller,bench_pass_cycles,28790
ecr_canceller,bench_taps,56
ecr_canceller,cell_area_um2,3384.97
ecr_canceller,core_area_um2,5833.82
ecr_canceller,die_area_um2,6512.67
ecr_canceller,excepted_endpoints,0
ecr_canceller,exceptions,2
ecr_canceller,hold_slack_ns,0.016126
ecr_canceller,period_ns,1
ecr_canceller,power_mw,5.56497
ecr_canceller,setup_slack_ns,0.049597
ecr_canceller,synth_cells,19295
ecr_canceller,timed_endpoints,18928
ecr_canceller,wire_length_um,93655.2
