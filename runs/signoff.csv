name,figure,value
bislig_dtl,bench_fb_latency_cycles,9
bislig_dtl,bench_lags_per_partition,120
bislig_dtl,bench_loop_update_cycles,13
bislig_dtl,bench_ref_latency_cycles,9
bislig_dtl,bench_sign_products_per_cycle,960
bislig_dtl,cell_area_um2,371321
bislig_dtl,core_area_um2,6.1686e+06
bislig_dtl,die_area_um2,6.30494e+06
bislig_dtl,excepted_endpoints,6020
bislig_dtl,exceptions,10
bislig_dtl,fb_latency_above_ref_cycles,0
bislig_dtl,fb_latency_below_ref_cycles,0
bislig_dtl,gap_free_ratio,1
bislig_dtl,hold_slack_ns,0.087673
bislig_dtl,max_delays_ns,7.52
bislig_dtl,period_ns,7.52
bislig_dtl,power_mw,156.54
bislig_dtl,setup_slack_ns,0.494424
bislig_dtl,synth_cells,21223
bislig_dtl,timed_endpoints,14715
bislig_dtl,wire_length_um,1.51591e+06
bislig_dtl_l128,bench_fb_latency_cycles,9
bislig_dtl_l128,bench_lags_per_partition,128
bislig_dtl_l128,bench_loop_update_cycles,13
bislig_dtl_l128,bench_ref_latency_cycles,9
bislig_dtl_l128,bench_sign_products_per_cycle,1024
bislig_dtl_l128,cell_area_um2,380525
bislig_dtl_l128,core_area_um2,6.50247e+06
bislig_dtl_l128,die_area_um2,6.64255e+06
bislig_dtl_l128,excepted_endpoints,6022
bislig_dtl_l128,exceptions,10
bislig_dtl_l128,fb_latency_above_ref_cycles,0
bislig_dtl_l128,fb_latency_below_ref_cycles,0
bislig_dtl_l128,gap_free_ratio,1
bislig_dtl_l128,hold_slack_ns,0.092084
bislig_dtl_l128,max_delays_ns,7.52
bislig_dtl_l128,period_ns,7.52
bislig_dtl_l128,power_mw,161.107
bislig_dtl_l128,setup_slack_ns,0.732031
bislig_dtl_l128,synth_cells,21021
bislig_dtl_l128,timed_endpoints,14717
bislig_dtl_l128,wire_length_um,1.53621e+06
dtl_corr,bench_fb_latency_cycles,9
dtl_corr,bench_lags_per_partition,120
dtl_corr,bench_loop_update_cycles,13
dtl_corr,bench_ref_latency_cycles,9
dtl_corr,bench_sign_products_per_cycle,960
dtl_corr,cell_area_um2,383631
dtl_corr,core_area_um2,1.13985e+06
dtl_corr,die_area_um2,1.15868e+06
dtl_corr,excepted_endpoints,0
dtl_corr,exceptions,4
dtl_corr,hold_slack_ns,0.066577
dtl_corr,period_ns,7.52
dtl_corr,power_mw,31.2615
dtl_corr,setup_slack_ns,0.946575
dtl_corr,synth_cells,17212
dtl_corr,timed_endpoints,20074
dtl_corr,wire_length_um,819657
dtl_corr_l128,bench_fb_latency_cycles,9
dtl_corr_l128,bench_lags_per_partition,128
dtl_corr_l128,bench_loop_update_cycles,13
dtl_corr_l128,bench_ref_latency_cycles,9
dtl_corr_l128,bench_sign_products_per_cycle,1024
dtl_corr_l128,cell_area_um2,420453
dtl_corr_l128,core_area_um2,1.21139e+06
dtl_corr_l128,die_area_um2,1.23081e+06
dtl_corr_l128,excepted_endpoints,0
dtl_corr_l128,exceptions,4
dtl_corr_l128,hold_slack_ns,0.080298
dtl_corr_l128,period_ns,7.52
dtl_corr_l128,power_mw,32.2481
dtl_corr_l128,setup_slack_ns,1.031
dtl_corr_l128,synth_cells,18519
dtl_corr_l128,timed_endpoints,21802
dtl_corr_l128,wire_length_um,875166
