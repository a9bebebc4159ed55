name,figure,value
bistre_sc,bench_partials_per_kcycle,4000
bistre_sc,bench_summaries_per_kcycle,1000
bistre_sc,cell_area_um2,6680.8
bistre_sc,core_area_um2,27590.5
bistre_sc,die_area_um2,28312.7
bistre_sc,excepted_endpoints,140
bistre_sc,exceptions,25
bistre_sc,hold_slack_ns,0.014374
bistre_sc,max_delays_ns,0.8
bistre_sc,period_ns,1
bistre_sc,power_mw,87.0557
bistre_sc,setup_slack_ns,0.093529
bistre_sc,synth_cells,31507
bistre_sc,timed_endpoints,65830
bistre_sc,wire_length_um,359714
bistre_sc_eco1,bench_partials_per_kcycle,4000
bistre_sc_eco1,bench_summaries_per_kcycle,1000
bistre_sc_eco1,cell_area_um2,6693.33
bistre_sc_eco1,core_area_um2,27590.5
bistre_sc_eco1,die_area_um2,28312.7
bistre_sc_eco1,excepted_endpoints,140
bistre_sc_eco1,exceptions,25
bistre_sc_eco1,hold_slack_ns,0.014322
bistre_sc_eco1,max_delays_ns,0.8
bistre_sc_eco1,period_ns,1
bistre_sc_eco1,power_mw,87.0926
bistre_sc_eco1,setup_slack_ns,0.093926
bistre_sc_eco1,synth_cells,31507
bistre_sc_eco1,timed_endpoints,65830
bistre_sc_eco1,wire_length_um,359923
