level,corner,earliest_ps,latest_ps
root,ss,48.4,48.4
root,ff,26.5,26.5
repeaters,ss,93.4,94.9
repeaters,ff,55.0,56.5
H-tree level 1,ss,120.4,126.9
H-tree level 1,ff,72.7,78.7
H-tree level 2,ss,154.0,175.4
H-tree level 2,ff,94.9,114.7
H-tree level 3,ss,184.2,205.6
H-tree level 3,ff,114.0,134.6
tile buffers,ss,212.3,243.6
tile buffers,ff,132.5,161.7
port-leaf delay buffers,ss,237.1,245.3
port-leaf delay buffers,ff,152.4,158.2
leaf drivers and gate clones,ss,233.1,281.9
leaf drivers and gate clones,ff,146.2,188.1
macro clock pins,ss,268.1,293.2
macro clock pins,ff,171.0,190.4
flops,ss,246.8,313.5
flops,ff,155.1,206.9
