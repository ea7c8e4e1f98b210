level,corner,earliest_ps,latest_ps
root,ss,47.9,47.9
root,ff,26.1,26.1
repeaters,ss,94.3,95.4
repeaters,ff,56.0,57.3
H-tree level 1,ss,122.4,128.7
H-tree level 1,ff,74.6,80.4
H-tree level 2,ss,157.2,165.1
H-tree level 2,ff,99.6,105.9
H-tree level 3,ss,185.6,198.2
H-tree level 3,ff,117.2,128.2
tile buffers,ss,210.3,233.1
tile buffers,ff,133.9,152.3
port-leaf delay buffers,ss,241.8,263.1
port-leaf delay buffers,ff,156.3,171.7
leaf drivers and gate clones,ss,230.6,281.3
leaf drivers and gate clones,ff,147.4,183.3
macro clock pins,ss,244.4,268.7
macro clock pins,ff,157.0,175.9
flops,ss,244.1,305.3
flops,ff,156.3,198.6
