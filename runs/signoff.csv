name,figure,value
bislig_dtl,bench_fb_latency_cycles,9
bislig_dtl,bench_lags_per_partition,120
bislig_dtl,bench_loop_update_cycles,13
bislig_dtl,bench_ref_latency_cycles,9
bislig_dtl,bench_sign_products_per_cycle,960
bislig_dtl,cell_area_um2,365132
bislig_dtl,core_area_um2,6.15649e+06
bislig_dtl,die_area_um2,6.29266e+06
bislig_dtl,excepted_endpoints,5994
bislig_dtl,exceptions,10
bislig_dtl,fb_latency_above_ref_cycles,0
bislig_dtl,fb_latency_below_ref_cycles,0
bislig_dtl,gap_free_ratio,1
bislig_dtl,hold_slack_ns,0.092242
bislig_dtl,max_delays_ns,7.52
bislig_dtl,period_ns,7.52
bislig_dtl,power_mw,154.532
bislig_dtl,setup_slack_ns,0.52824
bislig_dtl,synth_cells,21112
bislig_dtl,timed_endpoints,14831
bislig_dtl,wire_length_um,1.48915e+06
bislig_dtl_l128,bench_fb_latency_cycles,9
bislig_dtl_l128,bench_lags_per_partition,128
bislig_dtl_l128,bench_loop_update_cycles,13
bislig_dtl_l128,bench_ref_latency_cycles,9
bislig_dtl_l128,bench_sign_products_per_cycle,1024
bislig_dtl_l128,cell_area_um2,362250
bislig_dtl_l128,core_area_um2,6.42266e+06
bislig_dtl_l128,die_area_um2,6.56182e+06
bislig_dtl_l128,excepted_endpoints,5990
bislig_dtl_l128,exceptions,10
bislig_dtl_l128,fb_latency_above_ref_cycles,0
bislig_dtl_l128,fb_latency_below_ref_cycles,0
bislig_dtl_l128,gap_free_ratio,1
bislig_dtl_l128,hold_slack_ns,0.084317
bislig_dtl_l128,max_delays_ns,7.52
bislig_dtl_l128,period_ns,7.52
bislig_dtl_l128,power_mw,158.083
bislig_dtl_l128,setup_slack_ns,0.579083
bislig_dtl_l128,synth_cells,20791
bislig_dtl_l128,timed_endpoints,14831
bislig_dtl_l128,wire_length_um,1.49606e+06
dtl_corr,bench_fb_latency_cycles,9
dtl_corr,bench_lags_per_partition,120
dtl_corr,bench_loop_update_cycles,13
dtl_corr,bench_ref_latency_cycles,9
dtl_corr,bench_sign_products_per_cycle,960
dtl_corr,cell_area_um2,380231
dtl_corr,core_area_um2,1.13751e+06
dtl_corr,die_area_um2,1.15633e+06
dtl_corr,excepted_endpoints,0
dtl_corr,exceptions,4
dtl_corr,hold_slack_ns,0.068034
dtl_corr,period_ns,7.52
dtl_corr,power_mw,31.0159
dtl_corr,setup_slack_ns,0.941991
dtl_corr,synth_cells,17225
dtl_corr,timed_endpoints,20168
dtl_corr,wire_length_um,797645
dtl_corr_l128,bench_fb_latency_cycles,9
dtl_corr_l128,bench_lags_per_partition,128
dtl_corr_l128,bench_loop_update_cycles,13
dtl_corr_l128,bench_ref_latency_cycles,9
dtl_corr_l128,bench_sign_products_per_cycle,1024
dtl_corr_l128,cell_area_um2,409207
dtl_corr_l128,core_area_um2,1.19451e+06
dtl_corr_l128,die_area_um2,1.2138e+06
dtl_corr_l128,excepted_endpoints,0
dtl_corr_l128,exceptions,4
dtl_corr_l128,hold_slack_ns,0.050596
dtl_corr_l128,period_ns,7.52
dtl_corr_l128,power_mw,31.9206
dtl_corr_l128,setup_slack_ns,0.966788
dtl_corr_l128,synth_cells,18502
dtl_corr_l128,timed_endpoints,21788
dtl_corr_l128,wire_length_um,853883
