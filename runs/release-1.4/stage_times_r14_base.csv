1_synth,2.28
2_floorplan,4.19
3_place,12.68
4_cts,4.62
5_grt,23.75
6_drt,69.46
6_eco,46.55
6_final,1.63
views,9.96
