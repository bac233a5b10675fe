name,figure,value
bislig_dtl,bench_fb_latency_cycles,9
bislig_dtl,bench_lags_per_partition,120
bislig_dtl,bench_loop_update_cycles,13
bislig_dtl,bench_ref_latency_cycles,9
bislig_dtl,bench_sign_products_per_cycle,960
bislig_dtl,cell_area_um2,365863
bislig_dtl,core_area_um2,6.12361e+06
bislig_dtl,die_area_um2,6.25941e+06
bislig_dtl,excepted_endpoints,5968
bislig_dtl,exceptions,10
bislig_dtl,fb_latency_above_ref_cycles,0
bislig_dtl,fb_latency_below_ref_cycles,0
bislig_dtl,gap_free_ratio,1
bislig_dtl,hold_slack_ns,0.071097
bislig_dtl,max_delays_ns,7.52
bislig_dtl,period_ns,7.52
bislig_dtl,power_mw,178.654
bislig_dtl,setup_slack_ns,0.40925
bislig_dtl,synth_cells,21012
bislig_dtl,timed_endpoints,14765
bislig_dtl,wire_length_um,1.49824e+06
bislig_dtl_l128,bench_fb_latency_cycles,9
bislig_dtl_l128,bench_lags_per_partition,128
bislig_dtl_l128,bench_loop_update_cycles,13
bislig_dtl_l128,bench_ref_latency_cycles,9
bislig_dtl_l128,bench_sign_products_per_cycle,1024
bislig_dtl_l128,cell_area_um2,360040
bislig_dtl_l128,core_area_um2,6.33138e+06
bislig_dtl_l128,die_area_um2,6.46955e+06
bislig_dtl_l128,excepted_endpoints,5976
bislig_dtl_l128,exceptions,10
bislig_dtl_l128,fb_latency_above_ref_cycles,0
bislig_dtl_l128,fb_latency_below_ref_cycles,0
bislig_dtl_l128,gap_free_ratio,1
bislig_dtl_l128,hold_slack_ns,0.088128
bislig_dtl_l128,max_delays_ns,7.52
bislig_dtl_l128,period_ns,7.52
bislig_dtl_l128,power_mw,185.516
bislig_dtl_l128,setup_slack_ns,0.238002
bislig_dtl_l128,synth_cells,20808
bislig_dtl_l128,timed_endpoints,14777
bislig_dtl_l128,wire_length_um,1.48291e+06
dtl_corr,bench_fb_latency_cycles,9
dtl_corr,bench_lags_per_partition,120
dtl_corr,bench_loop_update_cycles,13
dtl_corr,bench_ref_latency_cycles,9
dtl_corr,bench_sign_products_per_cycle,960
dtl_corr,cell_area_um2,378126
dtl_corr,core_area_um2,1.13048e+06
dtl_corr,die_area_um2,1.14925e+06
dtl_corr,excepted_endpoints,0
dtl_corr,exceptions,4
dtl_corr,hold_slack_ns,0.054602
dtl_corr,period_ns,7.52
dtl_corr,power_mw,35.7653
dtl_corr,setup_slack_ns,0.953868
dtl_corr,synth_cells,17036
dtl_corr,timed_endpoints,19866
dtl_corr,wire_length_um,789050
dtl_corr_l128,bench_fb_latency_cycles,9
dtl_corr_l128,bench_lags_per_partition,128
dtl_corr_l128,bench_loop_update_cycles,13
dtl_corr_l128,bench_ref_latency_cycles,9
dtl_corr_l128,bench_sign_products_per_cycle,1024
dtl_corr_l128,cell_area_um2,399642
dtl_corr_l128,core_area_um2,1.17475e+06
dtl_corr_l128,die_area_um2,1.19388e+06
dtl_corr_l128,excepted_endpoints,0
dtl_corr_l128,exceptions,4
dtl_corr_l128,hold_slack_ns,0.051417
dtl_corr_l128,period_ns,7.52
dtl_corr_l128,power_mw,37.4887
dtl_corr_l128,setup_slack_ns,1.00591
dtl_corr_l128,synth_cells,18109
dtl_corr_l128,timed_endpoints,21082
dtl_corr_l128,wire_length_um,829966
