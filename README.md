# moc: mesh shader output compactor

`moc` is the mesh shader output compactor of a GPU geometry cluster. It takes
each mesh shader workgroup from the export port (up to 256 triangles and 256
vertices of one to four 256-bit records), drops culled triangles and
unreferenced vertices, renumbers the kept vertices densely, and hands the
rewritten triangles and the kept records to the clip unit. It is built for
ASAP7 at 1.1 GHz, about 48,000 cells and 14 SRAM macros, on an L-shaped
outline whose north-east quarter is the clip unit's. The chip carries it
twelve times, once per geometry cluster.

Status: not signed off, SIGNOFF @VERDICT@ on one item that the sign-off
command itself cannot judge as the requirements state it. Release 1.0
(2068bf8) does not rebuild to its figures: a clean rebuild of its flow
ended SIGNOFF FAIL, since its placement was not repeatable
(`runs/repeat-81bdbcb.rst`). Release 1.1 is the layout of the flow at
bfba19d, built twice side by side (record `runs/release-1.1.rst`): the two
builds agree in every stage output, the GDS included
(`runs/release-1.1/compare.txt`). @VIEWS@ committed its views, and the whole
sign-off run at @VIEWS@ on one of the two builds gives SIGNOFF @VERDICT@.
Setup and hold are met at every corner and mode (SS setup @SETUP@ ps, FF
hold @HOLD@ ps); slew, capacitance, DRC, LVS, the clock limits, the three
manufacturability rules and the scan flush pass. The one open item is
sign-off's static drop: the command has no setting that makes a macro's
power a given figure, and adds the requirements' macro powers to the
macros' Liberty power (pending row 'tool:'); our own check with the
requirements' powers reads @IRVDD@ VDD and @IRVSS@ VSS against 2%.

Neither release build started from an empty folder: both began from copies
of the synthesis, floorplan, placement, tree and global-route stages of a
build of eeee0fe from an empty folder, which a second such build matched
byte for byte; bfba19d changes no input of those stages, so make kept them.
The detailed route, ECO, finish and views were built in each.

![Cells by unit, macros and the L outline](runs/release-1.1/units.png)

## Targets and results

Figures come from release 1.1 (record `runs/release-1.1.rst`): build B3 of
bfba19d; the sign-off figures from the whole sign-off run of @VIEWS@ on that
build (the stages' inputs are the same at both commits, and make kept every
stage). Build B4, beside it, gave the same stage outputs.

@TABLE@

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

`signoff run signoff/moc.toml --record` of ccc31c4 ran the whole sign-off on
the release layout, followed by `make ir-spec`, and wrote `runs/signoff.csv` (summary in
`runs/release-1.0/signoff.txt`). It gives SIGNOFF OPEN: every check passes
but ir, whose row in `signoff/pending` starts with 'tool:'. The first whole
run on the same layout, in the build's own `make signoff` of 2068bf8, had
failed only on the rebuilt check, since the committed views were still those
of an earlier layout; ccc31c4 committed this layout's views.

| Class | Result |
|---|---|
| Setup | func and capture at SS: +5.9 ps, `u_pack/allocated[0]` to the enable of a packer clock gate (`runs/release-1.0/worst_setup_ss.txt`); FF passes with 171 ps; shift passes |
| Hold | every mode at FF: +1.5 ps, a scan shift path in the rewrite unit (`runs/release-1.0/worst_hold_ff.txt`); SS passes with 11.6 ps |
| Clocks | pass: clock-pin slew 39.4 ps at TT, port-register skew 33.3 ps at SS (limit 45.5) over 1,822 port registers |
| Electrical | pass: slew 266.9 ps worst, capacitance 19.0 fF worst |
| Routing, DRC, LVS | pass: 0 router violations; no DRC marker outside the 16 rules that stock blocks break too, on the 100 of 496 windows that signoff samples; metal and vias traced to the cells' pins (ASAP7 has no LVS deck) |
| IR | 5.1% VDD, 5.9% VSS against 2%. Sign-off adds the requirements' macro powers to the macros' Liberty power (the kit's views give 3.0 to 6.0 mW a macro on the workload, where the requirements assume 10.8 mW for all 14), so its row starts with 'tool:'. `make ir-spec` stands in: 1.47% VDD and 1.94% VSS with the requirements' powers, and with sign-off's workload macro powers it fails (4.51% and 5.22%), as it must. The requirement is judged by the own check; sign-off's figure is given beside it |
| Power | 119.3 mW on the workload at SS |
| Goals | pass: workgroup time 36.41 cycles, outline 47,703.4 um2 |
| Faults | pass: the clock-trunk, padding and reserved-track faults are each caught |
| Rebuilt | pass: the committed LEF and Liberty models equal the ones just built |

`signoff run --release` was tried once on the release layout (ccc31c4): it
gives SIGNOFF FAIL with 30 checks passing and ir failing, since the release
bars allow no open row (`runs/release-1.0/release.txt`). The block is
therefore not released as signed off: release 1.0 is the best routed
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
static drop at the requirements' powers (own check); release 1.0, every
stage built by make from an empty build folder (2068bf8).

Open: sign-off's drop check, which cannot take the requirements' macro
powers in place of the Liberty's (pending row 'tool:', own check standing
in); the margin of that own check on VSS (1.94%), whose worst node is an
H-tree buffer in the strip between the die's west edge and the staging
macros: holding the tree's buffers 6 um clear of the macros after
legalization (a764309) moved the worst node within that strip and read
1.97%, and its build failed routing through the ECO's cut repair, so
8edf688 took it out again (`runs/clearance-a764309.rst`); the next attempt
is a VSS strap in that strip or no tree buffer in it. Margins at sign-off
are thin: setup +5.9 ps at SS, hold +1.5 ps at FF. The export port's
inputs take 1,137 of the 1,899 hold buffers
(`runs/release-1.0/hold_buffers.txt`), since their budget allows no input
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
within a chain; the latency bound is asserted on the RTL only; the global
route stage is not repeatable from run to run at its pinned thread count
(from the same tree database, -38.0 ps at SS on the release build against
+8.7 ps on the rebuild of 7b2ca7c), so a rebuild can end with other slacks;
the ECO's cut-repair round holds every other net as a special net, and on
the build of a764309 it left two M4 corner-spacing markers against such
held wires that its own check did not see (sign-off's routing check did); the header
of `moc_rewrite` promises five cycles at TL = 4, but `make latency` saw six
in three runs (within the required six); a Liberty
model has one clock-to-output table per arc, the late one, so its early
clock-to-output is up to 19.1 ps (SS) and 10.5 ps (FF) later than flat timing and hold at the
cluster on paths from the block's outputs reads optimistic by that much
(`doc/integration.rst`); DRC is judged on the 100 of 496 windows that
signoff samples.
