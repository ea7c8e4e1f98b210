# moc: mesh shader output compactor

`moc` is the mesh shader output compactor of a GPU geometry cluster. It takes
each mesh shader workgroup from the export port (up to 256 triangles and 256
vertices of one to four 256-bit records), drops culled triangles and
unreferenced vertices, renumbers the kept vertices densely, and hands the
rewritten triangles and the kept records to the clip unit. It is built for
ASAP7 at 1.1 GHz, about 48,000 cells and 14 SRAM macros, on an L-shaped
outline whose north-east quarter is the clip unit's. The chip carries it
twelve times, once per geometry cluster.

Status: signed off. `signoff run signoff/moc.toml --release` on release 1.3
(build A of 6f395fa) ends SIGNOFF PASS (`runs/release-1.3/a/signoff_release.txt`). Release 1.3 is the layout of the flow at 6f395fa
(record `runs/release-1.3.rst`): release 1.2's RTL and constraints on a grid
with a landing at each feed point on M8 and M9, four stack tracks at the
crossings over and beside the remap and staging macros, wider macro M5
straps and the staging pair moved east to x = 35.9 um (a9f9f59); a fourth
trunk round and a cut repair that route their nets with every other trunk
net held and their own pin windows cut apart, and tie cells split beside
their loads at placement (d6d1d73); the feed landings written into the
abstract's supply pins (6f395fa). Builds A and B from empty folders are
equal stage by stage (46 of 46 outputs). `signoff run signoff/moc.toml
--record` on build A ends SIGNOFF PASS (30 checks passing; frozen, antenna,
levels and record not applicable), and the committed views and
`runs/signoff.csv` are build A's.

Release 1.2 (flow 9c577b2, views 2bf2eb7, record `runs/release-1.2.rst`,
SIGNOFF OPEN on the drop) and release 1.1 stay on record.

![Cells by unit, macros and the L outline](runs/release-1.3/a/units.png)

## Targets and results

Figures come from release 1.3, build A of 6f395fa (record
`runs/release-1.3.rst`), from its whole sign-off unless the row names an
own script; the CI trial named is that of d6d1d73, whose functional files
are those of 6f395fa.

| Target | Limit | Release 1.3 | Release 1.2 | State |
|---|---|---|---|---|
| Sustained workgroup time (bench `workload`) | at most 40 cycles | 36.41 cycles | 36.41 | met |
| Port behaviour against release 1.1 | cycle-identical | every port of all 11 bench runs identical (`make trace-compare`, CI trial of d6d1d73) | the same | met |
| Uncontended triangle, staging read to exit | at most 6 cycles | RTL assertion in every bench run; `make latency` (CI trial of d6d1d73), worst 6 cycles. Not checked on the netlists | the same | met (RTL) |
| Bench runs on the RTL and on both netlists | all pass | 11 on the RTL; gate-level simulation 22 of 22 | 11, 22 of 22 | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.41%, 98.54%; mutants 28 of 30, 17 of 20 (sign-off's checks pass) | 99.41%, 98.54%; 27 of 30, 16 of 20 | met |
| Power on the workload at SS | at most 95 mW (own goal) | 78.5 mW | 79.4 mW | met |
| Cells | about 48,000 (ceiling 96,000) | 58,516 synthesized (TL = 4), 66,190 routed (fill aside) | 58,516, 66,398 | over the estimate, reported as it is |
| Outline | at most 47,704 um2 | 47,703.4 um2 | the same | met |
| SLVT share | at most 25% of cells | 21.2% (`scripts/slvt_share.py`) | 21.5% | met |
| L utilization | 50% at the floorplan | 50.5% at the floorplan, 51.5% placed, 54.6% routed (`scripts/l_util.py`) | 50.5%, 54.8% | met |
| Setup, func and capture, SS | 0 or better; release 1.2's +5.7 ps kept | +16.4 ps | +5.7 ps | met |
| Hold, every mode, FF | 0 or better; 6 ps kept for the cluster's flat timing | +8.8 ps | +8.2 ps | met |
| Clock insertion over all sinks (extracted) | at most 350 ps; no worse than 311.2 ps | 304.4 ps SS, 201.7 ps FF (`scripts/clock_report.py`) | 311.2, 206.1 | met |
| Clock skew over all sinks (extracted) | at most 80 ps; no worse than 69.7 ps | 59.7 ps SS, 44.8 ps FF | 69.7, 52.6 | met |
| Clock-pin slew at TT | at most 60 ps | 52.9 ps | 48.3 ps | met |
| Port-register skew at SS | at most 45.5 ps | 32.4 ps | 38.2 ps | met |
| Slew, capacitance | 320 ps, Liberty limits | sign-off's electrical check passes; no cell or macro pin within 5% of 320 ps (`scripts/slew_near_limit.tcl`) | 315.5 ps; 1 cell and 20 macro pins within 5% | met |
| Static drop per rail, as sign-off judges it | at most 2% | 1.28% VDD, 1.81% VSS | 2.56% VDD, 3.18% VSS | met |
| Static drop per rail, requirements' macro powers (own check) | at most 2% | 1.07% VDD, 1.26% VSS (`make ir-spec`) | 1.59%, 1.98% | met |
| Routing, DRC, LVS | clean | 0 router violations, no overflow; DRC (sampled windows) and LVS pass | clean | met |
| Manufacturability rules on the routed database | pass | clock trunk, padding and reserved M7 tracks pass (`scripts/check_rules.py --handoff`) | pass | met |
| Scan flush through all 16 chains of the final netlist | pass | pass, 15,050 flops (`make scan-flush`) | pass | met |
| Two builds of one commit, from empty folders | the same stage outputs | builds A and B, 46 of 46 outputs equal (`scripts/compare_builds.py`) | 42 of 42 | met |
| Sign-off of the routed block | SIGNOFF PASS | SIGNOFF PASS (`--record`, build A); `--release`: SIGNOFF PASS, 31 checks passing | SIGNOFF OPEN | met |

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

`signoff run signoff/moc.toml --record` in build A's clone at 6f395fa
(`runs/release-1.3/a/signoff.txt`) ends SIGNOFF PASS: setup +16.4 ps at SS,
hold +8.8 ps at FF in every mode, power 78.5 mW on the workload at SS,
static drop 1.28% VDD and 1.81% VSS with sign-off's own load and the 15 bump
points a rail, gate-level simulation 22 of 22, DRC and LVS passing.
`signoff/pending` is empty. `signoff run signoff/moc.toml --release`, run
once after it on the same build, ends SIGNOFF PASS: 31 checks passing (the
record check now comparing the 16 figures with `runs/signoff.csv`), frozen,
antenna and levels not applicable (`runs/release-1.3/a/signoff_release.txt`).

Our own checks on the same build pass: the manufacturability rules on the
routed database, L utilization 54.6%, insertion and skew over all sinks
(304.4 and 59.7 ps at SS), SLVT 21.2%, the scan flush of all 16 chains, and
the drop at the requirements' macro powers (1.07% and 1.26%, `make
ir-spec`, whose bad input, twice every load, fails). Port-register skew and
clock-pin slew are sign-off's clock check (32.4 ps at SS, 52.9 ps at TT).
Build B's whole sign-off was not run; its stage outputs equal A's.

## Mutants

Sign-off's mutation check passes on the default draw and on the second
draw (`--seed 2`), both on release 1.3's RTL. After the release the bench
gains a record-order check, and the run `full_ring` two segments whose
first record beat may leave only after the 16th kept record has been taken
(record `runs/mutants-seed-2.rst`, the figures from `signoff run
signoff/moc.toml --only lock,design,bench,coverage,mutants` and `--only
mutants --seed 2`). The bench keeps its 11 runs. Each draw numbers its
own mutants, so 92 of the one is not 92 of the other.

| Draw | Caught | Survivor | Why no port shows it | What kills or sees it |
|---|---|---|---|---|
| default | 28 of 30, 17 of 20 | 5, 92, 100: a macro clock gate held open | power only | `make rtl-monitors`, gate monitor |
| | | 108: `q_valid` stuck at 1 in the remap read enable | the enable only widens while the request registers are empty | nothing |
| | | 8: bit 17 of remap bank 1's write data inverted | the kept flag is read only by rewrite's assertion | `make rtl-monitors`, kept-flag assertion |
| `--seed 2` | 26 of 30, 20 of 20 (18 of 20 before the record-order check) | 92, 98: the ring's read-after-16-writes rule inverted, or off | (timing only: when record beats leave) | killed by `full_ring`'s record-order check |
| | | 9: `clk` inverted at a remap write clock gate | the same data is written half a cycle early | `make rtl-monitors`, gate monitor (`gclk` rising with `clk` low) |
| | | 10: bit 17 of remap bank 7's write data stuck at 0 | as 8 of the default draw | `make rtl-monitors`, kept-flag assertion |
| | | 22: bit 1 of the ring's token count stuck at 0 | redundant: `token_full` reads bit 2 alone | nothing can |
| | | 23: bit 1 of bank 3's rank stuck at 0 in the packer's bank-valid compare | an extra write of zeros to a free slot, written again before it is read | `make rtl-monitors`, packer monitor |

The gate-level simulation of `full_ring` with its added segments has not been run.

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
| `scripts/` | own checks and reports (manufacturability rules, L utilization, SLVT share, clock tree and its levels, hold buffers, floorplan targets, scan flush, views, pictures, the drop's split by layer and its map, tracks in the ring channels and the crossing, chained trunk windows and a close-up of a layout spot, pins near the slew limit) |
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
    make rtl-monitors    # the clock-gate and packer monitors and the kept-flag assertion, each seen firing on a broken copy
    make trace-compare   # every port of every bench run against release 1.1's RTL (5a6ae30), with the compare's self-test
    make gate-assert     # each macro wrapper's clock-enable assertion fires on a copy with the enable held low
    make enable-rates    # each macro clock gate's enable rate on the workload
    make gate-enables-fault  # the tree stage's gate-enable check fails once an enable is joined to a grant
    make trunk-windows   # trunk pins whose open windows chain, before and after the cut, and pins near the feed landings; its bad input must fail
    scripts/run_record.sh NAME   # a finished build's report excerpts and pictures into runs/NAME

The test command is `make test`. Each stage reruns only when the content of
its inputs changes. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the figures.

## Closed and open

Closed: specification, interface and integration notes, review table; RTL
of every unit at full size with the 14 macros and their own models (release
1.2's RTL); reference model and a bench of 11 runs with a pace check and
a record-order check, the latency assertion's coverage, a port-trace
comparison against release 1.1's RTL, the wrappers' clock-enable assertions and a monitor in every macro
clock gate, each seen firing; coverage and mutants (28 of 30, 17 of 20);
four-state reset check; constraints for the three modes; synthesis;
floorplan on the frozen outline with the staging pair between a VDD and a
VSS feed column; a grid with feed landings on M8 and M9, extra stacks over
the remap and staging macros and wider macro M5 straps; the floorplan's drop
stand-in on sign-off's model; the drop located by layer (`make ir-split`)
and mapped (`scripts/ir_drop_map.py`); the grid's cost in routing tracks
(`scripts/region_usage.py`); tie cells beside their loads; the clock trunk
on M6 and M7 with the fourth trunk round and the cut repair routing their
nets through pin windows cut apart (`make trunk-windows` counts what the cut
prevents); placement, clock tree, routing, ECO, fill, GDS and views of
release 1.3, two builds equal stage by stage; its whole sign-off (SIGNOFF
PASS on build A) and every own check on it.

Open: nothing that sign-off or the own checks judge. Build B's whole sign-off was not run. Setup at its
cause, the packer's placement, is not mended: the packer pull made global
route worse and is not in the flow; release 1.3's +16.4 ps comes from its
placement, and the detailed route reads -23.1 ps before the ECO. The cell
pin that reached 315.5 ps in release 1.2 came from a repair buffer far from
its load, which is not mended in the repair stage (release 1.3 has no pin
within 5% of the limit). The trunk's first three rounds still leave nets
off M6/M7 (four in each build) for the fourth round to clear. The cell count
is 22% over the estimate at synthesis (38% routed, with the tree, the repair
and the hold buffers) and is reported as it is.

Known weaknesses: five mutants of the default draw and four of the
second survive sign-off's mutation check (see Mutants); `make rtl-monitors`
sees all but 108 of the default draw and 22 of the second, but it is not
one of sign-off's benches. The
floorplan's stand-in spreads each square's cell power over its loads, so a
single hot cell reads up to 0.2 points lower than in the command. The
feed landings cut the other net's straps near each feed, so the M9 pins
near the feed points are in two pieces, and the landing bars are pins too
(`doc/integration.rst`). `tests/trunk_procs/run.sh`, which compared the
trunk procedures moved in release 1.2 with their old copies, no longer
holds for round 4 and the cut repair, whose windows changed on purpose in
d6d1d73; it was not run for release 1.3. The
weaknesses recorded for release 1.2 stand (`runs/release-1.2.rst`): the
four-state reset check cannot see a lost reset on a counter read only
through an `int'()` cast; the flow constraints drop the core-clock setup
check from `scan_en`; the GDS is streamed from the DEF by KLayout and given
every routed segment again; the scan flush checks each chain's length and
shifting, not the order of its flops; the latency bound is asserted on the
RTL only; the placement's nondeterminism is avoided, not explained; two ECO
route sessions side by side can exceed the machine's memory; a Liberty
model has one clock-to-output table per arc, so hold at the cluster from
the block's outputs reads optimistic by up to 23.4 ps at SS and 12.9 ps at FF
(release 1.3); DRC is judged on the
windows that signoff samples.
