# moc: mesh shader output compactor

`moc` is the mesh shader output compactor of a GPU geometry cluster. It takes
each mesh shader workgroup from the export port (up to 256 triangles and 256
vertices of one to four 256-bit records), drops culled triangles and
unreferenced vertices, renumbers the kept vertices densely, and hands the
rewritten triangles and the kept records to the clip unit. It is built for
ASAP7 at 1.1 GHz, about 48,000 cells and 14 SRAM macros, on an L-shaped
outline whose north-east quarter is the clip unit's. The chip carries it
twelve times, once per geometry cluster.

Status: not signed off. The release 1.3 build did not reach its final
database: its ECO stopped on two clock-trunk nets with a short M3 piece
that the cut repair did not clear, so neither the views nor the whole
sign-off of release 1.3 exist. On its ECO database sign-off's drop check
alone passes (1.33% VDD, 1.85% VSS; release 1.2: 2.56% and 3.18%), and its
pending row is removed. Release 1.3 is the layout of the flow at a9f9f59
(record `runs/release-1.3.rst`): the grid of release 1.2 with a landing at
each feed point on M8 and M9, four stack tracks at the crossings over and
beside the remap and staging macros, wider macro M5 straps, and the staging
pair moved east to x = 35.9 um, between a VDD and a VSS feed column. The RTL
and the constraints are release 1.2's. It was built once from an empty
build folder (build S1) up to the ECO stage. The committed views and the
last whole sign-off (SIGNOFF OPEN, the drop alone open) are release 1.2's.

Release 1.2 (flow 9c577b2, views 2bf2eb7, record `runs/release-1.2.rst`)
and release 1.1 stay on record.

![Cells by unit, macros and the L outline](runs/release-1.3/units.png)

## Targets and results

Figures come from release 1.3 (record `runs/release-1.3.rst`): build S1 of
a9f9f59, whose ECO stopped; its timing figures are the flow's own, the drop
and power figures sign-off's `--only power,ir` run on S1's ECO database. A
figure that needs the final database or the whole sign-off was not measured
on release 1.3 and is given for release 1.2 only.

| Target | Limit | Release 1.3 | Release 1.2 | State |
|---|---|---|---|---|
| Sustained workgroup time (bench `workload`) | at most 40 cycles | 36.41 cycles (RTL unchanged) | 36.41 | met |
| Port behaviour against release 1.1 | cycle-identical | every port of all 11 bench runs identical (`make trace-compare`, CI trial of a9f9f59) | the same | met |
| Uncontended triangle, staging read to exit | at most 6 cycles | RTL assertion in every bench run; `make latency` (CI trial of a9f9f59), worst 6 cycles. Not checked on the netlists | the same | met (RTL) |
| Bench runs on the RTL and on both netlists | all pass | 11 runs pass on the RTL (CI trial of a9f9f59); netlists not simulated for 1.3 | 11, gatesim 22 of 22 | met (RTL) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.41%, 98.54% as in release 1.2 (RTL unchanged); mutants from the bench change's run, the check passing in the CI trial of a9f9f59; 28 of 30 and 17 of 20 | 99.41%, 98.54%; 27 of 30, 16 of 20 | met |
| Power on the workload at SS | at most 95 mW (own goal) | 78.5 mW (ECO database) | 79.4 mW | met |
| Cells | about 48,000 (ceiling 96,000) | 58,516 synthesized (TL = 4, RTL unchanged); routed count not taken | 58,516, 66,398 | over the estimate at synthesis, reported as it is |
| Outline | at most 47,704 um2 | 47,703.4 um2 | the same | met |
| SLVT share | at most 25% of cells | not measured | 21.5% | not measured |
| L utilization | 50% at the floorplan | 50.5% at the floorplan, 51.5% placed (check-place in the CI trial of a9f9f59); routed not measured | 50.5%, 54.8% | met |
| Setup, func and capture, SS | 0 or better; release 1.2's +5.7 ps kept, 1.1's +7.6 tried for | +10.4 ps (ECO stage, flow timing; sign-off not run) | +5.7 ps | not judged by sign-off |
| Hold, every mode, FF | 0 or better; 6 ps kept for the cluster's flat timing | +9.0 ps (ECO stage, flow timing) | +8.2 ps | not judged by sign-off |
| Clock insertion over all sinks (extracted) | at most 350 ps; no worse than 311.2 ps (issue) | not measured | 311.2, 206.1 | not measured |
| Clock skew over all sinks (extracted) | at most 80 ps; no worse than 69.7 ps (issue) | 52.7 ps at SS after the tree (placement parasitics; R1 57.9); extracted not measured | 69.7, 52.6 | not measured |
| Clock-pin slew at TT | at most 60 ps | not measured | 48.3 ps | not measured |
| Port-register skew at SS | at most 45.5 ps | not measured | 38.2 ps | not measured |
| Slew, capacitance | 320 ps, Liberty limits | no slew or capacitance miss at the ECO (flow); no pin within 5% of 320 ps on the ECO database (`scripts/slew_near_limit.tcl`) | 315.5 ps, 16.8 fF | not judged by sign-off |
| Static drop per rail, as sign-off judges it | at most 2% | 1.33% VDD, 1.85% VSS (`--only power,ir` on the ECO database) | 2.56% VDD, 3.18% VSS | met on the ECO database |
| Static drop per rail, requirements' macro powers (own check) | at most 2% | 1.08% VDD, 1.31% VSS (ECO database) | 1.59%, 1.98% (1.49%, 1.79% as recorded then, M8/M9 at the extraction figures) | met |
| Routing, DRC, LVS | clean | 0 router violations after the ECO's final route; DRC and LVS not run | clean | not judged by sign-off |
| Manufacturability rules on the routed database | pass | clock trunk FAILS (2 nets with an M3 piece off M6/M7); padding and reserved M7 tracks pass | pass | open |
| Scan flush through all 16 chains of the final netlist | pass | not run (no final netlist) | pass | not run |
| Two builds of one commit, from empty folders | the same stage outputs | one build (S1) from an empty folder; no twin was built this time | 42 of 42 equal | open |
| Sign-off of the routed block | SIGNOFF PASS | not run on release 1.3 (SIGNOFF PARTIAL of `--only power,ir`: both pass) | SIGNOFF OPEN | open |

## RTL change after freeze

The RTL was frozen at 3c439e4. Release 1.2 changes it, for the power job
of Architecture, 13 and for the ring's read path (design review DR-15 to
DR-17): 339ed69 adds `moc_clock_gate` and a gate on each of the 24 macro
clock pins inside the SRAM wrappers (test enable `scan_en`, enables from
registers; the remap read enable from the request registers alone, no
grant), an assertion in each wrapper that its port enable implies its
clock enable, and `moc_ring_select`, the ring's read select per bank pair
with its own copy of the select register and its pair's muxes. The
reference model and the bench are unchanged; every port of every bench run
is cycle-identical to release 1.1's RTL (`make trace-compare`). Coverage on
the changed RTL is 99.41% of lines and 98.54% of branches. The outline is
unchanged. Release 1.3 changes no RTL; the bench gains a pace check and two
cases, each killing a mutant that had survived since release 1.0, and
`make rtl-monitors` a monitor in every macro clock gate
(`runs/release-1.3.rst`, Mutants).

## Sign-off

The whole sign-off of release 1.3 has not run: build S1 of a9f9f59 stopped
in its ECO stage, which refuses a database that breaks the clock-trunk rule
(two trunk nets kept a 1.0 and a 1.6 um M3 piece beside the VSS feed column
at x = 51.68 um). `signoff run signoff/moc.toml --only power,ir` on that ECO
database (a development build folder whose final database is a link to it)
gives SIGNOFF PARTIAL with both checks passing: power 78.5 mW on the workload
at SS, static drop 1.33% VDD and 1.85% VSS against 2%, with sign-off's own
load (the macros' Liberty power plus the requirements' figures) and feeds
(`runs/release-1.3/signoff_power_ir.txt`). The command then notes that
nothing fails under the drop's pending row, so the row is removed and
`signoff/pending` is empty. Our own check at the requirements' macro powers
reads 1.08% and 1.31% on the same database (`make ir-spec`, whose bad input
is now twice every load).

The last whole sign-off is release 1.2's (`signoff run signoff/moc.toml
--record` of 2bf2eb7 on its build R1, `runs/release-1.2/signoff.txt`):
SIGNOFF OPEN, 29 checks passing and the drop open. `signoff run --release`
has not been run on any layout.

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
| `tests/` | model unit tests, generated bench cases, unit benches, fault cases, scan flush, latency probe, port traces and enable rates, clock-enable assertions, trunk procedures, probes |
| `constraints/` | SDC for the modes `func`, `capture`, `shift`, and for the flow |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | own checks and reports (manufacturability rules, L utilization, SLVT share, clock tree and its levels, hold buffers, floorplan targets, scan flush, views, pictures, the drop's split by layer and its map, tracks in the ring channels and the crossing) |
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

    make test        # the continuous-integration test: model, bench, latency coverage, clock-enable assertions, gate monitors, port traces, coverage, mutants, synthesis, placement, early sign-off
    make place       # synthesis, floorplan and placement into build/moc
    make finish      # on to the clock tree, routing, ECO, fill and GDS
    make views       # hand-off views into build/moc/views; make check-views checks them
    make signoff     # every stage, the views, the own checks, the whole sign-off, then make ir-spec
    make ir-spec     # static drop with the requirements' macro powers (after a sign-off run)
    make ir-split    # where sign-off's drop is taken, by layer, at each rail's worst node (after a sign-off run)
    make rtl-monitors    # the clock-gate monitors and the kept-flag assertion, each seen firing on a broken copy
    make trace-compare   # every port of every bench run against release 1.1's RTL (5a6ae30), with the compare's self-test
    make gate-assert     # each macro wrapper's clock-enable assertion fires on a copy with the enable held low
    make enable-rates    # each macro clock gate's enable rate on the workload
    make gate-enables-fault  # the tree stage's gate-enable check fails once an enable is joined to a grant
    scripts/run_record.sh NAME   # a finished build's report excerpts and pictures into runs/NAME

The test command is `make test`. Each stage reruns only when the content of
its inputs changes. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the figures.

## Closed and open

Closed: specification, interface and integration notes, review table; RTL
of every unit at full size with the 14 macros and their own models (release
1.2's RTL); reference model and a bench of 11 runs with a pace check, the
latency assertion's coverage, a port-trace comparison against release 1.1's
RTL, the wrappers' clock-enable assertions and a monitor in every macro
clock gate, each seen firing; coverage and mutants (28 of 30, 17 of 20);
four-state reset check; constraints for the three modes; synthesis;
floorplan on the frozen outline with the staging pair between a VDD and a
VSS feed column; a grid with feed landings on M8 and M9, extra stacks over
the remap and staging macros and wider macro M5 straps; the floorplan's drop
stand-in on sign-off's model, within 0.006 points of the command at every
macro node of release 1.2; the drop located by layer (`make ir-split`) and
mapped (`scripts/ir_drop_map.py`); the grid's cost counted in routing
tracks in the ring channels and the crossing (`scripts/region_usage.py`);
placement, the own clock tree, global and detailed routing of release 1.3
with no overflow and no router violation; sign-off's drop check at its own
load passing on release 1.3's ECO database; release 1.2 (flow 9c577b2,
views 2bf2eb7) as the last routed and signed-off-in-part layout.

Open: release 1.3 is not built to the end. Its ECO stopped on two
clock-trunk nets with an M3 piece off M6/M7 beside the VSS feed column's M8
landing; the cause is not traced, so the views, the final database and the
whole sign-off (`signoff run --release`) of release 1.3 are still to come,
and the figures that need them (insertion and skew over all sinks, hold
buffers, SLVT share, routed cells and utilization, DRC, LVS, the scan flush,
sign-off's timing) are not measured on it. Setup at its cause, the packer's
placement, is not mended: moving the packer's control over the first ring
bank made global route worse (-151.3 and -124.3 ps, against -20.9 ps), and
it was taken out; S1's flow timing after the ECO reads +10.4 ps at SS, which
sign-off has not confirmed. The slew of release 1.2 (315.5 ps) is not
repaired at its cause either: two maximum-wire-length settings were tried in
development runs and neither is in the flow; S1's placement has no pin
within 5% of the limit. Only one release build was made, so no twin from
an empty folder compares the stage outputs. The cell count is 22% over the
estimate and is reported as it is.

Known weaknesses: five mutants survive sign-off's mutation check (5, 92
and 100 keep a macro clock gate open, 108 widens the remap read enable, 8
inverts bit 17 of a remap write); `make rtl-monitors` sees four of them,
but it is not one of sign-off's benches, and no check sees 108. The
floorplan's stand-in spreads each square's cell power over its loads, so a
single hot cell reads up to 0.2 points lower than in the command. The
feed landings cut the other net's straps near each feed, so the M9 pins
near the feed points are in two pieces (`doc/integration.rst`). The
weaknesses recorded for release 1.2 stand (`runs/release-1.2.rst`): the
four-state reset check cannot see a lost reset on a counter read only
through an `int'()` cast; the flow constraints drop the core-clock setup
check from `scan_en`; the GDS is streamed from the DEF by KLayout and given
every routed segment again; the scan flush checks each chain's length and
shifting, not the order of its flops; the latency bound is asserted on the
RTL only; the placement's nondeterminism is avoided, not explained; two ECO
route sessions side by side can exceed the machine's memory; a Liberty
model has one clock-to-output table per arc, so hold at the cluster from
the block's outputs reads optimistic by up to 20.7 ps; DRC is judged on the
windows that signoff samples.
