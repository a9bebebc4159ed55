name,figure,value
bistre_sc,bench_partials_per_kcycle,4000
bistre_sc,bench_summaries_per_kcycle,1000
bistre_sc,cell_area_um2,6408.46
bistre_sc,core_area_um2,27590.5
bistre_sc,die_area_um2,28312.7
bistre_sc,excepted_endpoints,140
bistre_sc,exceptions,25
bistre_sc,hold_slack_ns,0.006661
bistre_sc,max_delays_ns,0.8
bistre_sc,period_ns,1
bistre_sc,power_mw,86.0252
bistre_sc,setup_slack_ns,0.075626
bistre_sc,synth_cells,31821
bistre_sc,timed_endpoints,65830
bistre_sc,wire_length_um,337228
