name,figure,value
bistre_sc,bench_partials_per_kcycle,4000
bistre_sc,bench_summaries_per_kcycle,1000
bistre_sc,cell_area_um2,6507.07
bistre_sc,core_area_um2,27590.5
bistre_sc,die_area_um2,28312.7
bistre_sc,excepted_endpoints,160
bistre_sc,exceptions,25
bistre_sc,hold_slack_ns,0.007579
bistre_sc,max_delays_ns,0.8
bistre_sc,period_ns,1
bistre_sc,power_mw,86.6507
bistre_sc,setup_slack_ns,0.117752
bistre_sc,synth_cells,31935
bistre_sc,timed_endpoints,66202
bistre_sc,wire_length_um,337961
bistre_sc_g1125,bench_partials_per_kcycle,4000
bistre_sc_g1125,bench_summaries_per_kcycle,1000
bistre_sc_g1125,cell_area_um2,6507.07
bistre_sc_g1125,core_area_um2,27590.5
bistre_sc_g1125,die_area_um2,28312.7
bistre_sc_g1125,excepted_endpoints,160
bistre_sc_g1125,exceptions,25
bistre_sc_g1125,hold_slack_ns,0.007579
bistre_sc_g1125,max_delays_ns,0.8
bistre_sc_g1125,period_ns,0.8889
bistre_sc_g1125,power_mw,94.158
bistre_sc_g1125,setup_slack_ns,0.082546
bistre_sc_g1125,synth_cells,31935
bistre_sc_g1125,timed_endpoints,66202
bistre_sc_g1125,wire_length_um,337961
bistre_sc_r,bench_partials_per_kcycle,4000
bistre_sc_r,bench_summaries_per_kcycle,1000
bistre_sc_r,cell_area_um2,6501.29
bistre_sc_r,core_area_um2,20782.7
bistre_sc_r,die_area_um2,21416.5
bistre_sc_r,excepted_endpoints,160
bistre_sc_r,exceptions,25
bistre_sc_r,hold_slack_ns,0.004401
bistre_sc_r,max_delays_ns,0.8
bistre_sc_r,period_ns,1
bistre_sc_r,power_mw,86.4724
bistre_sc_r,setup_slack_ns,0.133922
bistre_sc_r,synth_cells,31935
bistre_sc_r,timed_endpoints,66202
bistre_sc_r,wire_length_um,336737
bistre_sc_r_g1125,bench_partials_per_kcycle,4000
bistre_sc_r_g1125,bench_summaries_per_kcycle,1000
bistre_sc_r_g1125,cell_area_um2,6501.29
bistre_sc_r_g1125,core_area_um2,20782.7
bistre_sc_r_g1125,die_area_um2,21416.5
bistre_sc_r_g1125,excepted_endpoints,160
bistre_sc_r_g1125,exceptions,25
bistre_sc_r_g1125,hold_slack_ns,0.004401
bistre_sc_r_g1125,max_delays_ns,0.8
bistre_sc_r_g1125,period_ns,0.8889
bistre_sc_r_g1125,power_mw,93.9629
bistre_sc_r_g1125,setup_slack_ns,0.090483
bistre_sc_r_g1125,synth_cells,31935
bistre_sc_r_g1125,timed_endpoints,66202
bistre_sc_r_g1125,wire_length_um,336737
