level,corner,earliest_ps,latest_ps
root,ss,47.8,47.8
root,ff,26.0,26.0
repeaters,ss,92.8,94.0
repeaters,ff,54.5,55.8
H-tree level 1,ss,119.6,126.8
H-tree level 1,ff,72.1,78.6
H-tree level 2,ss,155.4,163.2
H-tree level 2,ff,96.9,104.1
H-tree level 3,ss,182.2,196.1
H-tree level 3,ff,114.3,126.3
tile buffers,ss,206.5,233.0
tile buffers,ff,130.7,152.8
port-leaf delay buffers,ss,239.8,260.9
port-leaf delay buffers,ff,154.3,169.8
leaf drivers and gate clones,ss,226.7,278.9
leaf drivers and gate clones,ff,143.9,181.3
macro clock pins,ss,241.3,269.7
macro clock pins,ff,154.0,177.0
flops,ss,240.2,301.8
flops,ff,152.8,195.7
