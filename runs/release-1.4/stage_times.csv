1_synth,2.83
eco_edit,1.05
eco_route,22.70
6_eco,17.93
6_final,1.36
views,8.97
