1_synth,1.42
2_floorplan,3.21
3_place,9.05
4_cts,2.37
5_grt,14.02
6_drt,46.19
6_eco,46.49
6_final,1.02
views,6.16
