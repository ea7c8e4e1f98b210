#!/usr/bin/env python3
"""Write a copy of the global-route stage with a checkpoint after each step.

Generator of the probe used for the repeatability runs of runs/repeat-81bdbcb.rst:
the copy (written to flow/grt_probe.tcl, not committed) sources
tests/repeat/checkpoint.tcl and prints, after reading the database and after
every route, parasitics estimate, repair, legalization and pin access, the
MD5 of the DEF (header lines left out) and of the route guides. Two sessions
of the copy on one tree database, side by side, are compared line by line.
Run the copy as the stage runs: MOC_BUILD=... openroad -exit flow/grt_probe.tcl
"""
import re
from pathlib import Path

STEP = re.compile(r'^(route_trunk|global_route .*[^\\]|  -critical_nets_percentage 10.*|estimate_parasitics -global_routing'
                  r'|repair_design .*|repair_timing .*|detailed_placement|pin_access|restore_trunk|global_route -start_incremental)$')

out = []
count = 0
for line in Path('flow/grt.tcl').read_text().splitlines():
    out.append(line)
    if line.startswith('moc_read_db'):
        out += ['source tests/repeat/checkpoint.tcl', 'moc_checkpoint 0']
    elif STEP.match(line):
        count += 1
        out.append(f'moc_checkpoint {count}')
if count < 10:
    raise SystemExit(f'make_grt_probe: only {count} steps found in flow/grt.tcl')
Path('flow/grt_probe.tcl').write_text('\n'.join(out) + '\n')
print(f'make_grt_probe: flow/grt_probe.tcl with {count + 1} checkpoints')
