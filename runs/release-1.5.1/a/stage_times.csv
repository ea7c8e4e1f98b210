1_synth,2.27
2_floorplan,4.64
3_place,14.07
4_cts,3.38
5_grt,24.19
6_drt,73.74
6_eco,38.81
6_final,1.54
views,9.97
