level,corner,earliest_ps,latest_ps
root,ss,48.4,48.4
root,ff,26.4,26.4
repeaters,ss,93.7,95.6
repeaters,ff,54.8,56.6
H-tree level 1,ss,120.8,128.3
H-tree level 1,ff,72.7,79.6
H-tree level 2,ss,156.1,165.2
H-tree level 2,ff,96.7,106.3
H-tree level 3,ss,182.9,201.3
H-tree level 3,ff,114.7,130.8
tile buffers,ss,207.8,240.5
tile buffers,ff,131.4,158.1
port-leaf delay buffers,ss,239.8,257.0
port-leaf delay buffers,ff,155.0,167.3
leaf drivers and gate clones,ss,228.0,277.5
leaf drivers and gate clones,ff,144.7,182.7
macro clock pins,ss,260.2,297.9
macro clock pins,ff,163.3,193.3
flops,ss,241.5,311.2
flops,ff,153.6,206.1
