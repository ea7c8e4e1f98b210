1_synth,2.38
2_floorplan,4.82
3_place,12.98
4_cts,3.81
5_grt,30.91
6_drt,81.91
