1_synth,3.28
2_floorplan,6.31
3_place,15.99
4_cts,4.82
5_grt,23.20
6_drt,74.19
6_eco,34.32
6_final,1.33
views,8.43
views,8.77
