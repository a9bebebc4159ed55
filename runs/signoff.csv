name,figure,value
bistre_sc,cell_area_um2,6755.57
bistre_sc,core_area_um2,27590.5
bistre_sc,die_area_um2,28312.7
bistre_sc,hold_slack_ns,0.012639
bistre_sc,period_ns,1
bistre_sc,power_mw,101.059
bistre_sc,setup_slack_ns,0.043128
bistre_sc,wire_length_um,358637
