1_synth,1.69
2_floorplan,2.95
3_place,9.52
4_cts,2.74
5_grt,15.75
6_drt,62.37
6_eco,44.96
6_final,1.09
views,8.29
