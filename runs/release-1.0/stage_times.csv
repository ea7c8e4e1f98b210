1_synth,2.12
2_floorplan,3.35
3_place,10.92
4_cts,2.93
5_grt,21.86
6_drt,50.77
6_eco,10.67
6_final,0.92
views,6.49
