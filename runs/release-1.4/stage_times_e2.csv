1_synth,2.51
eco_edit,0.98
eco_route,17.46
6_eco,19.15
6_final,1.22
views,9.82
