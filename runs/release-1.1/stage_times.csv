1_synth,2.39
2_floorplan,3.31
3_place,12.09
4_cts,3.06
5_grt,18.17
6_drt,96.76
6_eco,41.51
6_final,1.12
views,8.83
