level,corner,earliest_ps,latest_ps
root,ss,48.9,48.9
root,ff,26.6,26.6
repeaters,ss,94.0,95.7
repeaters,ff,55.0,56.7
H-tree level 1,ss,120.9,128.6
H-tree level 1,ff,72.7,79.6
H-tree level 2,ss,154.7,176.3
H-tree level 2,ff,95.0,114.9
H-tree level 3,ss,185.1,206.7
H-tree level 3,ff,114.3,135.0
tile buffers,ss,211.6,245.4
tile buffers,ff,131.0,162.4
port-leaf delay buffers,ss,242.9,266.1
port-leaf delay buffers,ff,156.2,173.4
leaf drivers and gate clones,ss,233.0,285.4
leaf drivers and gate clones,ff,145.5,188.1
macro clock pins,ss,268.7,295.0
macro clock pins,ff,171.0,192.2
flops,ss,246.5,311.2
flops,ff,154.3,206.0
