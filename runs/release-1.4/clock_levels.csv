level,corner,earliest_ps,latest_ps
root,ss,46.5,46.5
root,ff,25.3,25.3
repeaters,ss,90.8,92.2
repeaters,ff,53.2,54.7
H-tree level 1,ss,117.6,124.6
H-tree level 1,ff,70.9,77.3
H-tree level 2,ss,153.2,164.3
H-tree level 2,ff,95.5,106.7
H-tree level 3,ss,180.9,200.4
H-tree level 3,ff,113.9,131.1
tile buffers,ss,204.6,236.4
tile buffers,ff,129.1,155.5
port-leaf delay buffers,ss,236.7,256.7
port-leaf delay buffers,ff,152.2,167.0
leaf drivers and gate clones,ss,227.2,276.2
leaf drivers and gate clones,ff,144.9,180.0
macro clock pins,ss,258.0,291.0
macro clock pins,ff,162.3,188.9
flops,ss,244.8,304.4
flops,ff,156.9,201.7
