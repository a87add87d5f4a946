name,figure,value
murdochite_sgs,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs,bench_completion_to_retire_cycles,7
murdochite_sgs,bench_cycles,10453
murdochite_sgs,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs,bench_single_list_subrequests_per_kcycle_256_queued,1828
murdochite_sgs,bench_single_list_subrequests_per_kcycle_4k,228
murdochite_sgs,bench_subrequests_per_kcycle,2448
murdochite_sgs,cell_area_um2,16297.7
murdochite_sgs,core_area_um2,37261.4
murdochite_sgs,die_area_um2,38107.2
murdochite_sgs,excepted_endpoints,406
murdochite_sgs,exceptions,11
murdochite_sgs,hold_slack_ns,0.008697
murdochite_sgs,max_delays_ns,0.952
murdochite_sgs,period_ns,0.952
murdochite_sgs,power_mw,222.798
murdochite_sgs,setup_slack_ns,0.029765
murdochite_sgs,synth_cells,101145
murdochite_sgs,timed_endpoints,79591
murdochite_sgs,wire_length_um,839580
murdochite_sgs_1050,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs_1050,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs_1050,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs_1050,bench_completion_to_retire_cycles,7
murdochite_sgs_1050,bench_cycles,9177
murdochite_sgs_1050,bench_single_list_subrequests_per_kcycle_1k,4000
murdochite_sgs_1050,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs_1050,bench_single_list_subrequests_per_kcycle_256_queued,2762
murdochite_sgs_1050,bench_single_list_subrequests_per_kcycle_256_queued_192,1891
murdochite_sgs_1050,bench_single_list_subrequests_per_kcycle_4k,230
murdochite_sgs_1050,bench_subrequests_per_kcycle,2805
murdochite_sgs_1050,cell_area_um2,16182.5
murdochite_sgs_1050,core_area_um2,37261.4
murdochite_sgs_1050,die_area_um2,38107.2
murdochite_sgs_1050,excepted_endpoints,406
murdochite_sgs_1050,exceptions,11
murdochite_sgs_1050,hold_slack_ns,0.005961
murdochite_sgs_1050,max_delays_ns,0.952
murdochite_sgs_1050,period_ns,0.952
murdochite_sgs_1050,power_mw,223.959
murdochite_sgs_1050,setup_slack_ns,0.019554
murdochite_sgs_1050,synth_cells,97480
murdochite_sgs_1050,timed_endpoints,79631
murdochite_sgs_1050,utilization_pct,61.5273
murdochite_sgs_1050,wire_length_um,840118
murdochite_sgs_1150,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs_1150,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs_1150,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs_1150,bench_completion_to_retire_cycles,7
murdochite_sgs_1150,bench_cycles,9185
murdochite_sgs_1150,bench_single_list_subrequests_per_kcycle_1k,4000
murdochite_sgs_1150,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs_1150,bench_single_list_subrequests_per_kcycle_256_queued,2762
murdochite_sgs_1150,bench_single_list_subrequests_per_kcycle_256_queued_192,1891
murdochite_sgs_1150,bench_single_list_subrequests_per_kcycle_4k,230
murdochite_sgs_1150,bench_subrequests_per_kcycle,2805
murdochite_sgs_1150,cell_area_um2,16172.5
murdochite_sgs_1150,core_area_um2,37261.4
murdochite_sgs_1150,die_area_um2,38107.2
murdochite_sgs_1150,excepted_endpoints,406
murdochite_sgs_1150,exceptions,11
murdochite_sgs_1150,hold_slack_ns,0.006957
murdochite_sgs_1150,max_delays_ns,0.869
murdochite_sgs_1150,period_ns,0.869
murdochite_sgs_1150,power_mw,245.349
murdochite_sgs_1150,setup_slack_ns,0.035066
murdochite_sgs_1150,synth_cells,96141
murdochite_sgs_1150,timed_endpoints,79631
murdochite_sgs_1150,utilization_pct,61.4893
murdochite_sgs_1150,wire_length_um,855252
murdochite_sgs_eco1,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs_eco1,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs_eco1,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs_eco1,bench_completion_to_retire_cycles,7
murdochite_sgs_eco1,bench_cycles,9201
murdochite_sgs_eco1,bench_single_list_subrequests_per_kcycle_1k,3555
murdochite_sgs_eco1,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs_eco1,bench_single_list_subrequests_per_kcycle_256_queued,2742
murdochite_sgs_eco1,bench_single_list_subrequests_per_kcycle_256_queued_192,1882
murdochite_sgs_eco1,bench_single_list_subrequests_per_kcycle_4k,228
murdochite_sgs_eco1,bench_subrequests_per_kcycle,2796
murdochite_sgs_eco1,cell_area_um2,16356.3
murdochite_sgs_eco1,core_area_um2,37261.4
murdochite_sgs_eco1,die_area_um2,38107.2
murdochite_sgs_eco1,excepted_endpoints,406
murdochite_sgs_eco1,exceptions,11
murdochite_sgs_eco1,hold_slack_ns,0.008697
murdochite_sgs_eco1,max_delays_ns,0.952
murdochite_sgs_eco1,period_ns,0.952
murdochite_sgs_eco1,power_mw,223.88
murdochite_sgs_eco1,setup_slack_ns,0.029217
murdochite_sgs_eco1,synth_cells,98250
murdochite_sgs_eco1,timed_endpoints,79627
murdochite_sgs_eco1,utilization_pct,62.1881
murdochite_sgs_eco1,wire_length_um,840748
murdochite_sgs_eco2,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs_eco2,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs_eco2,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs_eco2,bench_completion_to_retire_cycles,7
murdochite_sgs_eco2,bench_cycles,9177
murdochite_sgs_eco2,bench_single_list_subrequests_per_kcycle_1k,4000
murdochite_sgs_eco2,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs_eco2,bench_single_list_subrequests_per_kcycle_256_queued,2762
murdochite_sgs_eco2,bench_single_list_subrequests_per_kcycle_256_queued_192,1891
murdochite_sgs_eco2,bench_single_list_subrequests_per_kcycle_4k,230
murdochite_sgs_eco2,bench_subrequests_per_kcycle,2805
murdochite_sgs_eco2,cell_area_um2,16356.3
murdochite_sgs_eco2,core_area_um2,37261.4
murdochite_sgs_eco2,die_area_um2,38107.2
murdochite_sgs_eco2,excepted_endpoints,406
murdochite_sgs_eco2,exceptions,11
murdochite_sgs_eco2,hold_slack_ns,0.008697
murdochite_sgs_eco2,max_delays_ns,0.952
murdochite_sgs_eco2,period_ns,0.952
murdochite_sgs_eco2,power_mw,223.858
murdochite_sgs_eco2,setup_slack_ns,0.028882
murdochite_sgs_eco2,synth_cells,97328
murdochite_sgs_eco2,timed_endpoints,79627
murdochite_sgs_eco2,utilization_pct,62.1881
murdochite_sgs_eco2,wire_length_um,841175
murdochite_sgs_strip,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs_strip,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs_strip,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs_strip,bench_completion_to_retire_cycles,7
murdochite_sgs_strip,bench_cycles,10453
murdochite_sgs_strip,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs_strip,bench_single_list_subrequests_per_kcycle_256_queued,1828
murdochite_sgs_strip,bench_single_list_subrequests_per_kcycle_4k,228
murdochite_sgs_strip,bench_subrequests_per_kcycle,2448
murdochite_sgs_strip,cell_area_um2,16335
murdochite_sgs_strip,core_area_um2,35716.3
murdochite_sgs_strip,die_area_um2,36546.9
murdochite_sgs_strip,excepted_endpoints,406
murdochite_sgs_strip,exceptions,11
murdochite_sgs_strip,hold_slack_ns,0.008703
murdochite_sgs_strip,max_delays_ns,0.952
murdochite_sgs_strip,period_ns,0.952
murdochite_sgs_strip,power_mw,222.799
murdochite_sgs_strip,setup_slack_ns,0.02777
murdochite_sgs_strip,synth_cells,101145
murdochite_sgs_strip,timed_endpoints,79591
murdochite_sgs_strip,utilization_pct,65.9835
murdochite_sgs_strip,wire_length_um,830613
murdochite_sgs_strip_1050,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs_strip_1050,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs_strip_1050,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs_strip_1050,bench_completion_to_retire_cycles,7
murdochite_sgs_strip_1050,bench_cycles,9177
murdochite_sgs_strip_1050,bench_single_list_subrequests_per_kcycle_1k,4000
murdochite_sgs_strip_1050,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs_strip_1050,bench_single_list_subrequests_per_kcycle_256_queued,2762
murdochite_sgs_strip_1050,bench_single_list_subrequests_per_kcycle_256_queued_192,1891
murdochite_sgs_strip_1050,bench_single_list_subrequests_per_kcycle_4k,230
murdochite_sgs_strip_1050,bench_subrequests_per_kcycle,2805
murdochite_sgs_strip_1050,cell_area_um2,16231.2
murdochite_sgs_strip_1050,core_area_um2,35716.3
murdochite_sgs_strip_1050,die_area_um2,36546.9
murdochite_sgs_strip_1050,excepted_endpoints,406
murdochite_sgs_strip_1050,exceptions,11
murdochite_sgs_strip_1050,hold_slack_ns,0.004363
murdochite_sgs_strip_1050,max_delays_ns,0.952
murdochite_sgs_strip_1050,period_ns,0.952
murdochite_sgs_strip_1050,power_mw,223.968
murdochite_sgs_strip_1050,setup_slack_ns,0.020302
murdochite_sgs_strip_1050,synth_cells,97480
murdochite_sgs_strip_1050,timed_endpoints,79631
murdochite_sgs_strip_1050,utilization_pct,65.5642
murdochite_sgs_strip_1050,wire_length_um,830489
murdochite_sgs_strip_1150,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs_strip_1150,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs_strip_1150,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs_strip_1150,bench_completion_to_retire_cycles,7
murdochite_sgs_strip_1150,bench_cycles,9185
murdochite_sgs_strip_1150,bench_single_list_subrequests_per_kcycle_1k,4000
murdochite_sgs_strip_1150,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs_strip_1150,bench_single_list_subrequests_per_kcycle_256_queued,2762
murdochite_sgs_strip_1150,bench_single_list_subrequests_per_kcycle_256_queued_192,1891
murdochite_sgs_strip_1150,bench_single_list_subrequests_per_kcycle_4k,230
murdochite_sgs_strip_1150,bench_subrequests_per_kcycle,2805
murdochite_sgs_strip_1150,cell_area_um2,16248
murdochite_sgs_strip_1150,core_area_um2,35716.3
murdochite_sgs_strip_1150,die_area_um2,36546.9
murdochite_sgs_strip_1150,excepted_endpoints,406
murdochite_sgs_strip_1150,exceptions,11
murdochite_sgs_strip_1150,hold_slack_ns,0.007287
murdochite_sgs_strip_1150,max_delays_ns,0.869
murdochite_sgs_strip_1150,period_ns,0.869
murdochite_sgs_strip_1150,power_mw,245.422
murdochite_sgs_strip_1150,setup_slack_ns,0.018799
murdochite_sgs_strip_1150,synth_cells,96033
murdochite_sgs_strip_1150,timed_endpoints,79623
murdochite_sgs_strip_1150,utilization_pct,65.6319
murdochite_sgs_strip_1150,wire_length_um,854185
murdochite_sgs_strip_eco1,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs_strip_eco1,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs_strip_eco1,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs_strip_eco1,bench_completion_to_retire_cycles,7
murdochite_sgs_strip_eco1,bench_cycles,9201
murdochite_sgs_strip_eco1,bench_single_list_subrequests_per_kcycle_1k,3555
murdochite_sgs_strip_eco1,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs_strip_eco1,bench_single_list_subrequests_per_kcycle_256_queued,2742
murdochite_sgs_strip_eco1,bench_single_list_subrequests_per_kcycle_256_queued_192,1882
murdochite_sgs_strip_eco1,bench_single_list_subrequests_per_kcycle_4k,228
murdochite_sgs_strip_eco1,bench_subrequests_per_kcycle,2796
murdochite_sgs_strip_eco1,cell_area_um2,16393.9
murdochite_sgs_strip_eco1,core_area_um2,35716.3
murdochite_sgs_strip_eco1,die_area_um2,36546.9
murdochite_sgs_strip_eco1,excepted_endpoints,406
murdochite_sgs_strip_eco1,exceptions,11
murdochite_sgs_strip_eco1,hold_slack_ns,0.008703
murdochite_sgs_strip_eco1,max_delays_ns,0.952
murdochite_sgs_strip_eco1,period_ns,0.952
murdochite_sgs_strip_eco1,power_mw,223.881
murdochite_sgs_strip_eco1,setup_slack_ns,0.028448
murdochite_sgs_strip_eco1,synth_cells,98250
murdochite_sgs_strip_eco1,timed_endpoints,79627
murdochite_sgs_strip_eco1,utilization_pct,66.2214
murdochite_sgs_strip_eco1,wire_length_um,831792
murdochite_sgs_strip_eco2,bench_aligned_subrequests_per_kcycle,4000
murdochite_sgs_strip_eco2,bench_busy_bank_completion_to_retire_cycles,13
murdochite_sgs_strip_eco2,bench_cmd_ready_after_reset_cycles,14
murdochite_sgs_strip_eco2,bench_completion_to_retire_cycles,7
murdochite_sgs_strip_eco2,bench_cycles,9177
murdochite_sgs_strip_eco2,bench_single_list_subrequests_per_kcycle_1k,4000
murdochite_sgs_strip_eco2,bench_single_list_subrequests_per_kcycle_256,3601
murdochite_sgs_strip_eco2,bench_single_list_subrequests_per_kcycle_256_queued,2762
murdochite_sgs_strip_eco2,bench_single_list_subrequests_per_kcycle_256_queued_192,1891
murdochite_sgs_strip_eco2,bench_single_list_subrequests_per_kcycle_4k,230
murdochite_sgs_strip_eco2,bench_subrequests_per_kcycle,2805
murdochite_sgs_strip_eco2,cell_area_um2,16393.9
murdochite_sgs_strip_eco2,core_area_um2,35716.3
murdochite_sgs_strip_eco2,die_area_um2,36546.9
murdochite_sgs_strip_eco2,excepted_endpoints,406
murdochite_sgs_strip_eco2,exceptions,11
murdochite_sgs_strip_eco2,hold_slack_ns,0.008703
murdochite_sgs_strip_eco2,max_delays_ns,0.952
murdochite_sgs_strip_eco2,period_ns,0.952
murdochite_sgs_strip_eco2,power_mw,223.859
murdochite_sgs_strip_eco2,setup_slack_ns,0.028425
murdochite_sgs_strip_eco2,synth_cells,97328
murdochite_sgs_strip_eco2,timed_endpoints,79627
murdochite_sgs_strip_eco2,utilization_pct,66.2214
murdochite_sgs_strip_eco2,wire_length_um,832187
