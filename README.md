# moc: mesh shader output compactor

`moc` is the mesh shader output compactor of a GPU geometry cluster. It takes
each mesh shader workgroup from the export port (up to 256 triangles and 256
vertices of one to four 256-bit records), drops culled triangles and
unreferenced vertices, renumbers the kept vertices densely, and hands the
rewritten triangles and the kept records to the clip unit. It is built for
ASAP7 at 1.1 GHz, about 48,000 cells and 14 SRAM macros, on an L-shaped
outline whose north-east quarter is the clip unit's. The chip carries it
twelve times, once per geometry cluster.

Status: not signed off, SIGNOFF OPEN on one item that the sign-off
command itself cannot judge as the requirements state it. Release 1.0
(2068bf8) does not rebuild to its figures: a clean rebuild of its flow
ended SIGNOFF FAIL, since its placement was not repeatable
(`runs/repeat-81bdbcb.rst`). Release 1.1 is the layout of the flow at
5a6ae30, built twice side by side (record `runs/release-1.1.rst`): the two
builds agree in every stage output, the GDS included
(`runs/release-1.1/compare.txt`). b4503b8 committed its views, and the whole
sign-off run at b4503b8 on one of the two builds gives SIGNOFF OPEN.
Setup and hold are met at every corner and mode (SS setup +7.6 ps, FF
hold +9.0 ps); slew, capacitance, DRC, LVS, the clock limits, the three
manufacturability rules and the scan flush pass. The one open item is
sign-off's static drop: the command has no setting that makes a macro's
power a given figure, and adds the requirements' macro powers to the
macros' Liberty power (pending row 'tool:'); our own check with the
requirements' powers reads 1.44% VDD and 1.93% VSS against 2%.

Neither release build started from an empty folder: both began from copies
of the synthesis, floorplan, placement, tree and global-route stages of a
build of eeee0fe from an empty folder, which a second such build matched
byte for byte; 5a6ae30 changes no input of those stages, so make kept them.
The detailed route, ECO, finish and views were built in each.

![Cells by unit, macros and the L outline](runs/release-1.1/units.png)

## Targets and results

Figures come from release 1.1 (record `runs/release-1.1.rst`): build B3 of
5a6ae30; the sign-off figures from the whole sign-off run of b4503b8 on that
build (the stages' inputs are the same at both commits, and make kept every
stage). Build B4, beside it, gave the same stage outputs.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained workgroup time (bench `workload`) | at most 40 cycles | 36.41 cycles | met |
| Uncontended triangle, staging read to exit | at most 6 cycles | RTL assertion in every bench run on the RTL, none fired; `make latency` (in the CI trial of e5272d4) shows it judged 7,645 of 21,601 triangles over the 11 runs (3,894 in `workload`), worst 6 cycles. Not checked on the netlists, whose simulation has no such assertion | met (RTL) |
| Bench runs on the RTL and on both netlists | all pass | 11 runs pass (bench 14 of 14 items), gatesim 22 of 22 | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.4%, 98.5%; 28 of 30 and 18 of 20 | met |
| Cells | about 48,000 (ceiling 96,000) | 58,247 synthesized (TL = 4), 65,957 routed without fill | 21% over the estimate at synthesis, reported as it is |
| Outline | at most 47,704 um2 (308.88 x 154.44 um) | 47,703.4 um2 | met |
| SLVT share | at most 25% of cells | 22.4% (routed) | met |
| L utilization | 50% at the floorplan | 50.0% at the floorplan, 54.6% routed (fill not counted) | met |
| Setup, func and capture, SS | 0 or better | +7.6 ps | met |
| Hold, every mode, FF | 0 or better; 6 ps kept for the cluster's flat timing | +9.0 ps | met |
| Clock insertion over all sinks (extracted) | at most 350 ps | 301.8 ps SS, 195.7 ps FF | met |
| Clock skew over all sinks (extracted) | at most 80 ps | 61.6 ps SS, 42.9 ps FF (release 1.0: 61.3 and 42.4) | met |
| Clock-pin slew at TT | at most 60 ps | 40.2 ps | met |
| Slew, capacitance | 320 ps, Liberty limits | 283.7 ps worst (FF; 272.9 ps at SS), 18.7 fF worst (FF, limit 23.0) | met |
| Static drop per rail, requirements' macro powers (own check) | at most 2% | 1.44% VDD, 1.93% VSS | met, VSS with 0.07 points of margin |
| Static drop per rail, as sign-off judges it | at most 2% | 5.1% VDD, 5.9% VSS (macros at Liberty power plus the requirements' figures) | open (tool) |
| Routing, DRC, LVS | clean | 0 router violations; DRC passes (no class beyond a stock block's, 100 of 496 windows); LVS passes | met |
| Manufacturability rules on the routed database | pass | clock trunk (297 nets), padding and reserved M7 tracks pass | met |
| Scan flush through all 16 chains of the final netlist | pass | pass, 15,046 flops, 3,812 shifts | met |
| Two builds of one commit | the same stage outputs | 39 of 39 stage outputs of the two builds equal, the GDS included (`runs/release-1.1/compare.txt`) | met |
| Sign-off of the routed block | SIGNOFF PASS | SIGNOFF OPEN (ir, 'tool:' row) | open |

## RTL freeze

The RTL is frozen at 3c439e4 (unchanged since). Coverage on it is 99.4%
of lines and 98.5% of branches. The outline follows from 50% utilization of
the L by the frozen RTL's synthesized cells (scan flops swapped in, 9,805 um2)
and the 14 macros (7,603 um2): a bounding box of 308.88 x 154.44 um with the
north-east quarter cut out: die_area_um2 = 47,703.4 as signoff measures it
(the bounding box, a locked goal of at most 47,704), 35,777.6 um2 for the L
itself, and 34,781.5 um2 of core in the L. Later RTL changes need a reason
from a report, a review or a failing test; the closure since 76ee65a needed
none.

## Sign-off

`signoff run signoff/moc.toml --record` of b4503b8 ran the whole sign-off on
build B3 of release 1.1, followed by `make ir-spec`, and wrote
`runs/signoff.csv` (summary in `runs/release-1.1/signoff.txt`). It gives
SIGNOFF OPEN: 29 checks pass; ir, whose row in `signoff/pending` starts with 'tool:', is open; frozen, antenna, levels and record have nothing to judge.

| Class | Result |
|---|---|
| Setup | func and capture at SS: +7.6 ps, `u_ring/ring_issued[0]` to the enable of a packer clock gate (`runs/release-1.1/worst_setup_ss.txt`); FF passes with 164.7 ps; shift passes |
| Hold | every mode at FF: +9.0 ps, a scan shift path in the record queue (`runs/release-1.1/worst_hold_ff.txt`); SS passes with 31.6 ps |
| Clocks | pass: clock-pin slew 40.2 ps at TT, port-register skew 33.9 ps at SS (limit 45.5) over 1,822 port registers |
| Electrical | pass: slew 283.7 ps worst (FF; 272.9 ps at SS), capacitance 18.7 fF worst (FF) |
| Routing, DRC, LVS | pass: 0 router violations; no DRC marker outside the 16 rules that stock blocks break too, on the 100 of 496 windows that signoff samples; metal and vias traced to the cells' pins (ASAP7 has no LVS deck) |
| IR | 5.1% VDD, 5.9% VSS against 2%. The command has no setting that makes a macro's power a given figure: `power.macro_mw` is added to each instance of the macro on top of its Liberty power (the kit's views give 3.0 to 6.0 mW a macro on the workload, where the requirements assume 10.8 mW for all 14), so its row starts with 'tool:'. `make ir-spec` stands in: 1.44% VDD and 1.93% VSS with the requirements' powers, and with sign-off's workload macro powers it fails (4.51% and 5.22%), as it must. The requirement is judged by the own check; sign-off's figure is given beside it |
| Power | 119.3 mW on the workload at SS |
| Goals | pass: workgroup time 36.41 cycles, outline 47,703.4 um2 |
| Faults | pass: the clock-trunk, padding and reserved-track faults are each caught |
| Rebuilt | pass: the committed LEF and Liberty models equal the ones just built |

`signoff run --release` was not run on release 1.1; on release 1.0 it gave
SIGNOFF FAIL on ir alone, since the release bars allow no open row
(`runs/release-1.0/release.txt`), and the ir row is unchanged. The block is
therefore not released as signed off: release 1.1 is the best routed
database, handed off with the drop item open.

## Hand-off views

`make views` writes into `build/moc/views`: GDS, the final netlist, SPEF at
SS and FF, an SDC for each mode (`func`, `capture`, `shift`), the LEF
abstract (L outline, pins in the clip unit's order, obstructions on M1 to M7
with the reserved M7 tracks and the notch left open, M9 supply pins), a
Liberty timing model at SS and at FF (each corner in a session of its own,
from a clock-only SDC), the pin order and the rule-check report.
`make check-views` holds the abstract to the database and the models to
flat timing of the routed block. The LEF and the two Liberty models are
committed under `views/` (`make views-commit`) and sign-off's rebuilt check
holds them to the ones just built. `doc/integration.rst` is what the
cluster's integrator needs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` the macros' behavioural models |
| `tb/` | top-level self-checking testbench |
| `model/` | Python reference model and case generators |
| `tests/` | model unit tests, generated bench cases, unit benches, fault cases, scan flush, latency probe |
| `constraints/` | SDC for the modes `func`, `capture`, `shift`, and for the flow |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | own checks and reports (manufacturability rules, L utilization, SLVT share, clock tree and its levels, hold buffers, floorplan targets, scan flush, views, pictures) |
| `signoff/` | sign-off configuration, limits and pending items |
| `views/` | committed LEF abstract and Liberty models (generated by `make views`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The project needs the tools installed on the build machine: `signoff` (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the asap7
platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest.
`.ci/run` checks for them.

## Use

    make test        # the continuous-integration test: model, bench, latency coverage, coverage, mutants, synthesis, placement, early sign-off
    make place       # synthesis, floorplan and placement into build/moc
    make finish      # on to the clock tree, routing, ECO, fill and GDS
    make views       # hand-off views into build/moc/views; make check-views checks them
    make signoff     # every stage, the views, the own checks, the whole sign-off, then make ir-spec
    make ir-spec     # static drop with the requirements' macro powers (after a sign-off run)
    scripts/run_record.sh NAME   # a finished build's report excerpts and pictures into runs/NAME

The test command is `make test`. Each stage reruns only when the content of
its inputs changes. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the figures.

## Closed and open

Closed: specification, interface and integration notes, review table; RTL
of every unit at full size with the 14 macros and their own models, frozen;
reference model and a bench of 11 runs, with the latency assertion's
coverage; coverage and mutants; four-state reset check; constraints for the
three modes; synthesis; floorplan on the frozen outline; placement with 16
scan chains and the ring's write registers beside the packer's rotation; an
own clock tree (H-trunk, gate clones at the free leaves' depth, port
registers on leaves near the mean arrival, macro clock pins on the tile
buffers, scan chains in leaf order) within the insertion, skew and clock
slew limits; global and detailed routing with the clock trunk on M6 and M7
only; an ECO on the routed database with flavour swaps, hold buffers and the
repair of router vias next to a pin's own V1 cut and of trunk wires the
detailed route moved; fill, DEF, GDS, netlists and hand-off views with their
own checks; the scan flush on the final netlist; the manufacturability
rules and their faults; setup, hold, slew, DRC and LVS in sign-off; the
static drop at the requirements' powers (own check); a build that repeats
(pinned threads, address randomization off, no `optimize_mirroring`;
`scripts/compare_builds.py`), whose stages stop on what they leave (router
violations, vias next to pin cuts, trunk nets off M6/M7, slew and
capacitance misses); release 1.1 (5a6ae30, views b4503b8).

Open: sign-off's drop check, which cannot take the requirements' macro
powers in place of the Liberty's (pending row 'tool:', own check standing
in); the margin of that own check on VSS (1.93%, 1.94% on release 1.0).
On release 1.1 its worst node is a flop at the die's west edge
(`u_rx/record_data[694]` at (2.0, 32.4) um,
`runs/release-1.1/ir_worst_vss.txt`); on release 1.0 it was an
H-tree buffer in the strip between the die's west edge and the staging
macros, where holding the tree's buffers 6 um clear of the macros after
legalization (a764309) moved the worst node within that strip and read
1.97%, and its build failed routing through the ECO's cut repair, so
8edf688 took it out again (`runs/clearance-a764309.rst`); the next attempt
is a VSS strap in that strip or no tree buffer in it. The setup margin at
sign-off is thin (+7.6 ps at SS); hold at FF is +9.0 ps, held to a 9 ps
target in the ECO by flavour swaps and 4 hold buffers, not by a change
of the tree, the chain order or the port leaves. The ring's read path
(a select buffer of fanout 24 and repeater chains across the leg into
`clip_rec_data`, the worst path of the clean rebuild of 81bdbcb at global
route and the pin of its slew violation) is not changed: the ECO now
repairs a slew miss there, and neither a placement nor an RTL change of
that path was tried. The two release builds began from copies of the first
five stages of a build of eeee0fe from an empty folder (see Status); no
build of the release commit started from an empty folder. The export port's
inputs take 1,138 of the 1,889 hold buffers
(`runs/release-1.1/hold_buffers.txt`), since their budget allows no input
delay at the fast corner. The cell count is 21% over the estimate and is
reported as it is. The architecture placed the packer's rotation above the
ring banks (design review DR-11); the release places the ring's write
registers beside the rotation instead, which runs judged
(`runs/closure-89da59d.rst`) but no second review of the plan did.

Known weaknesses: four mutants survive in the whole run with identical port
traces in every bench run (bit 17 of a remap bank's write data inverted at
the macro; rewrite's bank-split compare stuck at 1; the packer's
`head_valid` stuck at 1; an extra remap read enable), within the bars of 26
of 30 and 14 of 20; the four-state reset check cannot see a lost reset on a
counter that is read only through an `int'()` cast; the flow constraints
drop the core-clock setup check from `scan_en`, which no sign-off mode has
(reason in `constraints/flow.sdc`); the GDS is streamed from the DEF by
KLayout and then given every routed segment of the database again, since
KLayout's DEF reader drops segments that end with a zero extension; the
scan flush checks each chain's length and shifting, not the order of flops
within a chain; the latency bound is asserted on the RTL only; the cause of the
placement's difference between two builds of 81bdbcb (`optimize_mirroring`
walking a table keyed by addresses) is the likely one from the tool's
public source, not reproduced outside the placement session, and the flow
avoids it by leaving the step out and turning address randomization off;
the ECO's cut-repair trunk round still holds every other net as special
wires, against which the router does not check every rule, so the ECO's
last route of the whole database is what finds such markers; the header
of `moc_rewrite` promises five cycles at TL = 4, but `make latency` saw six
in three runs (within the required six); a Liberty
model has one clock-to-output table per arc, the late one, so its early
clock-to-output is up to 20.1 ps (SS) and 11.6 ps (FF) later than flat timing and hold at the
cluster on paths from the block's outputs reads optimistic by that much
(`doc/integration.rst`); DRC is judged on the 100 of 496 windows that
signoff samples.
