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
command itself cannot judge as the requirements state it. Release 1.2 is
the layout of the flow at 9c577b2: every macro clock pin behind its own
clock gate, the ring's read select per bank pair (record
`runs/release-1.2.rst`). It was built twice side by side from empty build
folders (builds R1 and R2), started at aaac93a, whose ECO stopped on a slew
miss; the ECO and the later stages then ran at 9c577b2 in the same folders,
make keeping the earlier stages. The two builds agree in all 42 stage
outputs compared, the GDS included (`runs/release-1.2/compare.txt`).
2bf2eb7 committed its views, and the
whole sign-off run at 2bf2eb7 on build R1 gives SIGNOFF OPEN: 29 checks pass
and only the static drop, under its pending row 'tool:', is open. Power on
the workload is 79.4 mW at SS (release 1.1: 119.3 mW; goal at most 95).
Setup and hold are met at every corner and mode (SS setup +5.7 ps, below
release 1.1's +7.6 ps; FF hold +8.2 ps); slew, capacitance, DRC, LVS, the
clock limits, the three manufacturability rules and the scan flush pass.
Our own drop check with the requirements' macro powers reads 1.49% VDD and
1.79% VSS against 2%; sign-off's own figure, which adds those powers to the
macros' Liberty power, is 2.56% and 3.18%.

Release 1.1 (flow 5a6ae30, views b4503b8, record `runs/release-1.1.rst`)
stays on record; its figures are in the record and in the comparison below.

![Cells by unit, macros and the L outline](runs/release-1.2/units.png)

## Targets and results

Figures come from release 1.2 (record `runs/release-1.2.rst`): build R1 of
9c577b2; the sign-off figures from the whole sign-off run of 2bf2eb7 on that
build (the views are no input of any stage, so make kept every stage).
Build R2, beside it, gave the same stage outputs.

| Target | Limit | Release 1.2 | Release 1.1 | State |
|---|---|---|---|---|
| Sustained workgroup time (bench `workload`) | at most 40 cycles | 36.41 cycles | 36.41 | met |
| Port behaviour against release 1.1 | cycle-identical | every port of all 11 bench runs identical (`make trace-compare`, CI trial of aaac93a) | - | met |
| Uncontended triangle, staging read to exit | at most 6 cycles | RTL assertion in every bench run on the RTL; `make latency` judged 7,645 of 21,601 triangles, worst 6 cycles (CI trial of aaac93a). Not checked on the netlists | the same | met (RTL) |
| Bench runs on the RTL and on both netlists | all pass | 11 runs pass (bench 14 of 14 items), gatesim 22 of 22 | the same | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.41%, 98.54%; 27 of 30 and 16 of 20 | 99.40%, 98.48%; 28 of 30, 18 of 20 | met |
| Power on the workload at SS | at most 95 mW (own goal) | 79.4 mW | 119.3 mW | met |
| Cells | about 48,000 (ceiling 96,000) | 58,516 synthesized (TL = 4), 66,398 routed without fill | 58,247, 65,957 | 22% over the estimate at synthesis, reported as it is |
| Outline | at most 47,704 um2 | 47,703.4 um2 | the same | met |
| SLVT share | at most 25% of cells | 21.5% (routed) | 22.4% | met |
| L utilization | 50% at the floorplan | 50.5% at the floorplan (check-place in the CI trial of dd8d74a), 54.8% routed (fill not counted) | 50.0%, 54.6% | met |
| Setup, func and capture, SS | 0 or better; release 1.1's +7.6 ps kept (issue) | +5.7 ps | +7.6 ps | met; 1.1's margin not kept |
| Hold, every mode, FF | 0 or better; 6 ps kept for the cluster's flat timing | +8.2 ps (from the ECO's swaps and 8 hold buffers) | +9.0 ps | met |
| Clock insertion over all sinks (extracted) | at most 350 ps | 311.2 ps SS, 206.1 ps FF | 301.8, 195.7 | met, 9.4 ps more than 1.1 |
| Clock skew over all sinks (extracted) | at most 80 ps | 69.7 ps SS, 52.6 ps FF | 61.6, 42.9 | met, 8.1 ps more than 1.1 |
| Clock-pin slew at TT | at most 60 ps | 48.3 ps | 40.2 | met |
| Port-register skew at SS | at most 45.5 ps | 38.2 ps | 33.9 | met |
| Slew, capacitance | 320 ps, Liberty limits | 315.5 ps worst (SS), 16.8 fF worst (FF) | 283.7 ps, 18.7 fF | met |
| Static drop per rail, requirements' macro powers (own check) | at most 2% | 1.49% VDD, 1.79% VSS | 1.44%, 1.93% | met |
| Static drop per rail, as sign-off judges it | at most 2% | 2.56% VDD, 3.18% VSS | 5.1%, 5.9% | open (tool) |
| Routing, DRC, LVS | clean | 0 router violations; DRC passes; LVS passes | the same | met |
| Manufacturability rules on the routed database | pass | clock trunk (319 nets), padding and reserved M7 tracks pass | 297 trunk nets | met |
| Scan flush through all 16 chains of the final netlist | pass | pass, 15,050 flops, 3,812 shifts | 15,046 | met |
| Two builds of one commit, from empty folders | the same stage outputs | 42 of 42 stage outputs equal, the GDS included (`runs/release-1.2/compare.txt`) | first five stages copied | met |
| Sign-off of the routed block | SIGNOFF PASS | SIGNOFF OPEN (ir, 'tool:' row) | the same | open |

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
unchanged.

## Sign-off

`signoff run signoff/moc.toml --record` of 2bf2eb7 ran the whole sign-off
on build R1 of release 1.2, followed by `make ir-spec`, and wrote
`runs/signoff.csv` (summary in `runs/release-1.2/signoff.txt`). It gives
SIGNOFF OPEN: 29 checks pass; ir, whose row in `signoff/pending` starts
with 'tool:', is open; frozen, antenna, levels and record have nothing to
judge.

| Class | Result |
|---|---|
| Setup | func and capture at SS: +5.7 ps, from the record queue's read pointer (`u_xbus/store_read[2]`) into the packer's beat register (`u_pack/beat_kept[2]`) (`runs/release-1.2/worst_setup_ss.txt`); FF passes with 174.1 ps; shift passes |
| Hold | every mode at FF: +8.2 ps, an export-port input into its port register (`exp_vtx_data[411]` to `u_rx/record_data[411]`, `runs/release-1.2/worst_hold_ff.txt`); SS passes with 28.6 ps |
| Clocks | pass: clock-pin slew 48.3 ps at TT, port-register skew 38.2 ps at SS (limit 45.5) over 1,826 port registers |
| Electrical | pass: slew 315.5 ps worst (SS, an OR input of the ring's record register), capacitance 16.8 fF worst (FF) |
| Routing, DRC, LVS | pass: 0 router violations; DRC passes on the windows that signoff samples; metal and vias traced to the cells' pins (ASAP7 has no LVS deck) |
| IR | 2.56% VDD, 3.18% VSS against 2%. The command has no setting that makes a macro's power a given figure: `power.macro_mw` is added to each instance of the macro on top of its Liberty power, so its row starts with 'tool:'. `make ir-spec` stands in: 1.49% VDD and 1.79% VSS with the requirements' powers, and with sign-off's workload macro powers it fails, as it must (2.14% and 2.61%) |
| Power | 79.4 mW on the workload at SS: macros 44.1 mW (release 1.1: 84.5), clock 11.6, sequential 10.0, combinational 13.7; leakage 3.9 |
| Goals | pass: workgroup time 36.41 cycles, outline 47,703.4 um2, power 79.4 mW |
| Faults | pass: the clock-trunk, padding and reserved-track faults are each caught |
| Rebuilt | pass: the committed LEF and Liberty models equal the ones just built |

`signoff run --release` was not run on release 1.2: the release bars allow
no open row, and the ir row stays open. The block is therefore not
released as signed off: release 1.2 is the best routed database, handed off
with the drop item open.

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

    make test        # the continuous-integration test: model, bench, latency coverage, clock-enable assertions, port traces, coverage, mutants, synthesis, placement, early sign-off
    make place       # synthesis, floorplan and placement into build/moc
    make finish      # on to the clock tree, routing, ECO, fill and GDS
    make views       # hand-off views into build/moc/views; make check-views checks them
    make signoff     # every stage, the views, the own checks, the whole sign-off, then make ir-spec
    make ir-spec     # static drop with the requirements' macro powers (after a sign-off run)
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
of every unit at full size with the 14 macros and their own models, changed
after freeze for release 1.2 (macro clock gates, the ring's read select per
bank pair); reference model and a bench of 11 runs, with the latency
assertion's coverage; a port-trace comparison of every bench run against
release 1.1's RTL; the wrappers' clock-enable assertions, each seen firing;
coverage and mutants; four-state reset check; constraints for the three
modes; synthesis; floorplan on the frozen outline; placement with 16 scan
chains, the ring's write registers beside the packer's rotation and each
pair's read select in its pair's column; an own clock tree (H-trunk, gate
clones at the free leaves' depth, the macro clock gates as leaf drivers,
port registers on leaves near the mean arrival, scan chains in leaf order)
within the insertion, skew and clock slew limits; global and detailed
routing with the clock trunk on M6 and M7 only; an ECO on the routed
database with flavour swaps, hold buffers and the repair of router vias
next to a pin's own V1 cut and of trunk wires the detailed route moved;
fill, DEF, GDS, netlists and hand-off views with their own checks; the scan
flush on the final netlist; the manufacturability rules and their faults;
setup, hold, slew, DRC and LVS in sign-off; power at 79.4 mW against the
95 mW goal; the static drop at the requirements' powers (own check); two
builds of the release commit from empty folders (42 of 42 stage outputs equal, the GDS included (`runs/release-1.2/compare.txt`));
release 1.2 (flow 9c577b2, views 2bf2eb7).

Open: sign-off's drop check, which cannot take the requirements' macro
powers in place of the Liberty's (pending row 'tool:', own check standing
in; 2.56% and 3.18% as sign-off judges it, 1.49% and 1.79% by the own
check). Setup at SS is +5.7 ps, under release 1.1's +7.6 ps, which the
release was to keep: the global route read -20.9 ps (release 1.1: +9.2) on
the packer's paths into its own clock gates' enables and into the ring's
write registers, and two ECO attempts reached -16.4 ps (aaac93a) and
+5.7 ps (9c577b2); a third, setup swaps after the ECO's route, was tried
as a probe only and gave a reading that is not explained
(`runs/release-1.2/probe_post_route_swaps.txt`). Hold at FF (+8.2 ps)
comes from the ECO's swaps and 8 hold buffers, not from the tree, the
chain order or the port leaves. Insertion (311.2 ps) and skew (69.7 ps)
over all sinks are 9.4 and 8.1 ps above release 1.1's; the latest sinks are
gated record-queue flops, not macro pins, and the cause is not traced. Hold
buffers on macro inputs rose from 347 to 454 with the macro pins at the
flops' depth (DR-15). The export port's inputs take 1,159 of the 2,078 hold
buffers (`runs/release-1.2/hold_buffers.txt`), since their budget allows no
input delay at the fast corner. The cell count is 22% over the estimate and
is reported as it is. The architecture placed the packer's rotation above
the ring banks (design review DR-11); the release places the ring's write
registers beside the rotation instead, which runs judged
(`runs/closure-89da59d.rst`) but no second review of the plan did.

Known weaknesses: seven mutants survive in the whole run with identical
port traces in every bench run, within the bars (27 of 30 and 16 of 20):
three keep a macro clock gate open and one widens the remap read enable,
which change power only (the enable-rate probe would see the first three,
but it is not one of sign-off's benches), and three are release 1.1's
(bit 17 of a remap bank's write data inverted at the macro; rewrite's
bank-split compare stuck at 1; the packer's `head_valid` stuck at 1); the
four-state reset check cannot see a lost reset on a counter that is read
only through an `int'()` cast; the flow constraints drop the core-clock
setup check from `scan_en`, which no sign-off mode has (reason in
`constraints/flow.sdc`); the GDS is streamed from the DEF by KLayout and
then given every routed segment of the database again, since KLayout's DEF
reader drops segments that end with a zero extension; the scan flush
checks each chain's length and shifting, not the order of flops within a
chain; the latency bound is asserted on the RTL only; the flow avoids the
placement's nondeterminism by leaving `optimize_mirroring` out and turning
address randomization off, its cause read from the tool's public source and
not reproduced outside the placement session; the ECO's cut-repair trunk
round holds every other net as special wires, against which the router
does not check every rule, so the ECO's last route of the whole database
is what finds such markers; trunk round 4 does not keep one net from
joining two of its own pins through its own widened windows (a 1.1 um M3
jumper between two gate clones' pins 1.08 um apart stayed after it in the
release builds, and the ECO's cut repair rerouted it); two ECO route
sessions side by side can exceed the machine's memory (R2's was killed
once, `runs/release-1.2.rst`); the header of `moc_rewrite` promises five
cycles at TL = 4, but `make latency` saw six in three runs (within the
required six); a Liberty model has one clock-to-output table per arc, the
late one, so its early clock-to-output is up to 20.7 ps (SS) and 11.7 ps
(FF) later than flat timing and hold at the cluster on paths from the
block's outputs reads optimistic by that much (`doc/integration.rst`); DRC
is judged on the windows that signoff samples.
