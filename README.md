# moc: mesh shader output compactor

`moc` is the mesh shader output compactor of a GPU geometry cluster. It takes
each mesh shader workgroup from the export port (up to 256 triangles and 256
vertices of one to four 256-bit records), drops culled triangles and
unreferenced vertices, renumbers the kept vertices densely, and hands the
rewritten triangles and the kept records to the clip unit. It is built for
ASAP7 at 1.1 GHz, about 48,000 cells and 14 SRAM macros, on an L-shaped
outline.

Status: not signed off. The block has been taken to GDS twice, and the
whole sign-off has run on each. On the second layout (stage scripts of
76ee65a) sign-off gives SIGNOFF OPEN with 25 checks passing, clocks and
faults among them, and the clock-trunk rule passes. Setup misses at 24 endpoints by up to 86 ps, hold at 8 endpoints by up to
10 ps, one pin breaks the slew limit, one DRC marker remains, and the static
drop that sign-off judges (with the macros' Liberty power) is over its
limit.

![Routed layout, signal layers M2 to M7](runs/route-76ee65a/layout.png)

## Targets and results

Layout figures come from the routed run of the stage scripts of 76ee65a
(ECO of a4a69b5, which 76ee65a includes; record `runs/route-76ee65a.rst`),
and the function figures from `.ci/run` in a clean clone of ad89f58. The
first routed run (9fc415d) is in `runs/route-9fc415d.rst`. Commit aeffafa
changed only how the detailed route treats a first trunk round that leaves
no net off M6/M7, which this run did not have; the route stages were not
rerun for it.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained workgroup time (bench `workload`) | at most 40 cycles | 36.41 cycles | met |
| Bench runs on the RTL and on the final netlist | all pass | 11 of 11, and gatesim passes | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.4%, 98.5%; 28 of 30 and 18 of 20 | met |
| Cells | about 48,000 (ceiling 96,000) | 58,247 synthesized (TL = 4), 67,371 routed without fill | 21% over the estimate at synthesis |
| SLVT share | at most 25% of cells | 22.1% (routed) | met |
| L utilization | 50% at the floorplan | 50.0% at the floorplan, 54.9% routed (fill not counted) | met |
| Setup, func and capture, SS | 0 or better | -86.1 ps, 24 endpoints (TNS -305.3 ps) | open |
| Hold, every mode, FF | 0 or better | -10.3 ps, 8 endpoints (TNS -31.0 ps) | open |
| Clock insertion over all sinks (extracted) | at most 350 ps | 320.3 ps SS, 215.3 ps FF | met |
| Clock skew over all sinks (extracted) | at most 80 ps | 75.2 ps SS, 58.3 ps FF | met |
| Clock-pin slew at TT | at most 60 ps | passes in sign-off | met |
| Slew | 320 ps | one pin over at every corner (377 ps at SS) | open |
| Static drop per rail, requirements' macro powers (own check) | at most 2% | 2.47% VDD, 1.96% VSS | open |
| Static drop per rail, as sign-off judges it | at most 2% | 5.2% VDD, 5.9% VSS (macros at Liberty power plus the requirements' figures) | open (tool) |
| Routing, LVS | clean | pass | met |
| DRC | clean | one V1.S.2 marker (100 of 496 windows, as signoff samples) | open |
| Manufacturability rules on the routed database | pass | clock trunk, padding and reserved tracks pass | met |
| Scan flush through all 16 chains of the final netlist | pass | pass, 15,046 flops, 3,812 shifts | met |
| Sign-off of the routed block | SIGNOFF PASS | not signed off (drc, ir, slack, electrical) | open |

## RTL freeze

The RTL is frozen at 3c439e4 (unchanged at 3e0b6ae). Coverage on it is 99.4%
of lines and 98.5% of branches. The outline follows from 50% utilization of
the L by the frozen RTL's synthesized cells (scan flops swapped in, 9,805 um2)
and the 14 macros (7,603 um2): a bounding box of 308.88 x 154.44 um with the
north-east quarter cut out: die_area_um2 = 47,703.4 as signoff measures it
(the bounding box), 35,777.6 um2 for the L itself, and 34,781.5 um2 of core in
the L. The design was rebuilt on that outline from the floorplan on.
Later RTL changes need a reason from a report, a review or a failing test.

## Sign-off

`signoff run signoff/moc.toml --record` ran whole on the routed database of
76ee65a and wrote `runs/signoff.csv` (summary in
`runs/route-76ee65a/signoff.txt`). It ended in SIGNOFF FAIL on one DRC
marker that had no pending row; 25 checks pass, and ir, slack and
electrical are open with their rows in `signoff/pending`. With the DRC
marker given its row, a second whole run gave SIGNOFF OPEN: 25 checks pass,
and ir, drc, slack and electrical are open (summary in
`runs/route-76ee65a/signoff_second.txt`).

| Class | Result |
|---|---|
| Setup | func and capture at SS: -86.1 ps, 24 endpoints (TNS -305.3 ps), `u_pack/beat_kept[3]` to `u_ring/write_data[977]`. The global router detours pack-to-ring write-data nets around the ring banks (`u_ring/place6566` drives 38.7 fF for a 93 um span), and the incremental repair and the reroute of what it touched do not converge there. TT and FF pass; shift passes. |
| Hold | func, capture and shift at FF: -10.3 ps, 8 endpoints, `clip_rec_ready` to `u_ring/clip_rec_valid`, and ring write data to a ring bank's pins. SS and TT pass. |
| Clocks | pass (clock-pin slew at TT, port-register skew and the rest) |
| Electrical | one pin over 320 ps at every corner, `u_ring/write_data[977]/D` (377 ps at SS), at the end of a detoured net; capacitance passes |
| Routing | passes |
| DRC | one V1.S.2 marker (corner-to-corner spacing of two V1 cuts) between a clock-tree pin's via and a VDD rail via array at (137.37, 88.93); the detailed router's rules do not have this corner rule. 100 of 496 windows, as signoff samples them |
| LVS | passes (ASAP7 has no LVS deck: metal and vias traced to the cells' pins) |
| IR | 5.2% VDD, 5.9% VSS against 2% (7.7% and 14.1% on the first layout). Sign-off adds the requirements' macro powers to the macros' Liberty power (3.0 to 6.0 mW each on the workload, 73.7 mW for the 14 macros where the requirements assume 10.8 mW), so its row in `signoff/pending` starts with 'tool:'. `make ir-spec` stands in (below). |
| Power | passes, 118.6 mW |
| Goals | pass (workgroup time) |
| Faults | pass: the clock-trunk, padding and reserved-track faults are each caught |

Own checks on the routed database (`make routed-report`, `make ir-spec`):

* Rules pass: clock trunk (293 trunk nets, none off M6/M7), padding (27,088
  padded cells), reserved M7 tracks (no shape on 1,207 tracks, no blockage
  left at hand-off).
* L utilization 54.9% routed, SLVT 22.1%.
* Static drop with the requirements' macro powers and sign-off's own cell
  powers and feed points (`flow/ir_final.tcl`): 2.47% VDD, 1.96% VSS
  (`runs/route-76ee65a/ir_requirements.txt`). VDD is over 2% at 12 nodes,
  at a row end beside a remap bank where two clock tile buffers sit. With
  the macros at sign-off's workload powers the same check fails, as it must
  (4.65% VDD, 5.21% VSS, `runs/route-76ee65a/ir_workload.txt`).

Wire length per layer (detailed route): M2 125.4 mm, M3 237.7 mm, M4
221.0 mm, M5 93.9 mm, M6 119.2 mm, M7 11.4 mm; 808.7 mm in all.

Run time per stage (minutes; eight threads for the clock tree and later,
four before): synthesis 1.9, floorplan 3.1, placement 8.9, clock tree 2.4,
global route 22.8, detailed route 58.5 (three trunk rounds included), ECO
5.2, finish 1.3, views 3.1; the whole sign-off run 26. The global and
detailed routes ran at the same time as other runs, so their times are
high.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` the macros' behavioural models |
| `tb/` | top-level self-checking testbench |
| `model/` | Python reference model and case generators |
| `tests/` | model unit tests, generated bench cases, unit benches, fault cases, scan flush |
| `constraints/` | SDC for the modes `func`, `capture`, `shift`, and for the flow |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | own checks (manufacturability rules, L utilization, SLVT share, clock tree, floorplan targets, scan flush) |
| `signoff/` | sign-off configuration, limits and pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Tools

The project needs the tools installed on the build machine: `signoff` (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the asap7
platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest.
`.ci/run` checks for them.

## Use

    make test        # the continuous-integration test: model, bench, coverage, mutants, synthesis, placement, early sign-off
    make place       # synthesis, floorplan and placement into build/moc
    make finish      # on to the clock tree, routing, ECO, fill and GDS
    make signoff     # every stage, the own checks, the whole sign-off, then make ir-spec
    make ir-spec     # static drop with the requirements' macro powers (after a sign-off run)

The test command is `make test`. Each stage reruns only when the content of
its inputs changes.

## Closed and open

Closed: specification and interface, review table; RTL of every unit at full
size with the 14 macros and their own models, frozen; reference model and a
bench of 11 runs; coverage and mutants; four-state reset check; constraints
for the three modes; synthesis; floorplan on the frozen outline; placement
with 16 scan chains; an own clock tree (H-trunk, gate clones at the free
leaves' depth, macro clock pins on the tile buffers) within the clock slew
limit; global and detailed routing with the clock trunk on M6 and M7 only;
a flavour-swap ECO on the routed database; fill, DEF, GDS, netlists and
hand-off views; the scan flush on the final netlist; the manufacturability
rules and their faults; the whole sign-off run with its record.

Open: setup (24 endpoints, up to 86 ps) on the pack-to-ring write-data
nets, which the global router detours around the ring banks; hold (8
endpoints, up to 10 ps); one pin over the slew limit; one DRC marker
(V1.S.2); the static drop with the requirements' macro powers on VDD
(2.47%) at one row end beside a remap bank; sign-off's drop check, which
cannot take the requirements' macro powers in place of the Liberty's
(pending row 'tool:'); buffer insertion on the routed database, which broke
the detailed router here, so timing that needs buffers must be met at the
global-route stage; the cell count is 21% over the estimate and is reported
as it is. Setup is worse than on the first layout (-51.4 ps on 3 endpoints)
while hold, slew, clock slew, the trunk rule and the drop improved
(`runs/route-76ee65a.rst`).

Known weaknesses: four mutants survive in the whole run with identical port
traces in every bench run (bit 17 of a remap bank's write data inverted at
the macro; rewrite's bank-split compare
stuck at 1; the packer's `head_valid` stuck at 1; an extra remap read
enable), within the bars of 26 of 30 and 14 of 20; the
four-state reset check cannot see a lost reset on a counter that is read only
through an `int'()` cast; the flow constraints drop the core-clock setup check
from `scan_en`, which no sign-off mode has (reason in `constraints/flow.sdc`);
the GDS is streamed from the DEF by KLayout and then given every routed
segment of the database again, since KLayout's DEF reader drops segments
that end with a zero extension; the detailed route of the second layout ran
in a scratch folder on a copy of its global route that differs in bytes but
not in instances, placement, connectivity or guides, and was stamped into
the build (`runs/route-76ee65a.rst`), so `make` has not yet rebuilt that
stage in place; DRC is judged on the 100 of 496 windows that signoff
samples.
