1_synth,3.26
2_floorplan,6.32
3_place,15.71
4_cts,4.80
5_grt,23.36
6_drt,74.57
6_eco,33.95
6_final,1.19
views,8.44
views,8.84
