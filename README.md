# moc: mesh shader output compactor

`moc` is the mesh shader output compactor of a GPU geometry cluster. It takes
each mesh shader workgroup from the export port (up to 256 triangles and 256
vertices of one to four 256-bit records), drops culled triangles and
unreferenced vertices, renumbers the kept vertices densely, and hands the
rewritten triangles and the kept records to the clip unit. It is built for
ASAP7 at 1.1 GHz, about 48,000 cells and 14 SRAM macros, on an L-shaped
outline whose north-east quarter is the clip unit's. The chip carries it
twelve times, once per geometry cluster.

Status: release 1.5.1 repairs two faults of release 1.5 (the head-select
copy assertion fired in scan shift, and placement's repairs could use the
SLVT buffers that the Vt plan bars) and is built twice from empty folders
(builds A and B of 69cf2fd, 49 of 50 stage outputs equal and the fiftieth
written only in A). `signoff run signoff/moc.toml --record` on build A
ends SIGNOFF PASS (30 checks passing; frozen, antenna, levels and record
not applicable; `runs/release-1.5.1/a/signoff_record.txt`), and `signoff
run signoff/moc.toml --release`, run once after it on the same build,
ends SIGNOFF PASS (31 checks passing, the record check 16 of 16;
`runs/release-1.5.1/a/signoff_release.txt`). Setup at
SS is +6.2 ps, down from release 1.5's +13.7 ps and under release 1.3's
kept +16.4 ps (record `runs/release-1.5.1.rst`). Release 1.5 (record
`runs/release-1.5.rst`) took release 1.4's degenerate-triangle cull into
the RTL, split the record queue's head select into nine copies of its
read pointer with one buffer level a select bit, and added 50 groups of
spare cells (1,150 cells) for a later metal-only change. Releases 1.3,
1.4 and 1.5 stay buildable from their release commits: `git checkout
6f395fa && make signoff` (release 1.3), `git checkout 8942f18 && make -j2
signoff` (release 1.3's base and release 1.4's ECO on it) and `git
checkout df266ad && make signoff` (release 1.5; its ECO-stage script as
signed off); their records are `runs/release-1.3.rst`,
`runs/release-1.4.rst` and `runs/release-1.5.rst`.

![Spare groups and the record-head select copies on build A's final database](runs/release-1.5.1/a/spares.png)

![Cells by unit, macros and the L outline](runs/release-1.5.1/a/units.png)

## Targets and results

Release 1.5.1's figures come from build A of 69cf2fd (record
`runs/release-1.5.1.rst`): sign-off's from `signoff run signoff/moc.toml
--record` on it unless the row names an own script, the functional rows
from the CI trial of 465ec5d (`make test` on a clean clone, passed).
Release 1.5's come from its build A of c87d198 (`runs/release-1.5.rst`).

| Target | Limit | Release 1.5.1 | Release 1.5 | State |
|---|---|---|---|---|
| Sustained workgroup time (bench `workload`) | at most 40 cycles | 36.41 cycles | 36.41 | met |
| Port behaviour against releases 1.1 and 1.4 | cycle-identical | every port of the 11 runs of release 1.1 (5a6ae30) and of the 12 runs of release 1.4's patched copy (8942f18) identical, `reset_sweep` with its scan rounds included (`make trace-compare`) | the same, without scan rounds | met |
| Uncontended triangle, staging read to exit | at most 6 cycles | RTL assertion in every bench run, worst 6 cycles (`make latency`). Not checked on the netlists | the same | met (RTL) |
| Bench runs on the RTL and on both netlists | all pass | 12 on the RTL, `reset_sweep` opening with scan shift and capture; gate-level simulation 24 of 24 (12 runs on each netlist, from three random starts and from all ones) | 12; 24 of 24 | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.43%, 98.58%; default draw 28 of 30, 17 of 20 | 99.42%, 98.56%; 28 of 30, 17 of 20 (`--seed 2` 27 of 30, 20 of 20; `--seed 4` 26 of 30, 20 of 20) | met |
| Power on the workload at SS | at most 95 mW (own goal) | 77.6 mW | 77.7 mW | met |
| Cells | about 48,000 (ceiling 96,000) | 59,740 synthesized (TL = 4), 69,428 routed (fill aside), of which 1,150 spares: 68,278 without them | 59,740, 69,304 | over the estimate, reported as it is |
| Spare cells | about 43 groups of 22 cells and a tie, any cell within about 18 um of a group | 50 groups (39 on the grid, 7 in its holes, 4 in the open strips), 1,150 cells, 113.0 um2; largest distance 20.7 um (`scripts/check_spares.py`, bound 21 um) | 50 groups, 20.5 um | 7 groups more and 2.7 um over the plan's 18 um, as the specification explains |
| Outline | at most 47,704 um2 | 47,703.4 um2 | the same | met |
| SLVT share | at most 25% of cells | 16.3% (16.5% without spares; `scripts/slvt_share.py`); every repair stage now bars SLVT buffers | 16.4% | met |
| L utilization | 50% at the floorplan | 54.7% routed (54.3% without spares; `scripts/l_util.py`) | 54.6% | met |
| Setup, func and capture, SS | release 1.3's +16.4 ps kept | +6.2 ps | +13.7 ps | sign-off passes; release 1.3's margin is **not met** (the worst class, the input `clip_tri_ready` into rewrite's clock-gate enables and their clones, an enable fanout not mended; see Closed and open) |
| Record-head select class at the detailed route | at least +100 ps | +199.4 ps (`u_pack/beat_data`, whose worst path now starts at `scan_in[1]`; `scripts/group_paths.tcl` on 6_drt.odb with its SPEF) | +355.1 ps | met |
| Hold, every mode, FF | 6 ps kept for the cluster's flat timing | +9.0 ps | +8.0 ps | met |
| Clock insertion over all sinks (extracted) | at most 350 ps | 313.5 ps SS, 206.9 ps FF (`scripts/clock_report.py`, 15,227 sinks, 100 spare flops among them) | 311.2, 206.0 | met |
| Clock skew over all sinks (extracted) | at most 80 ps | 66.7 ps SS, 51.9 ps FF | 64.7, 51.7 | met |
| Clock-pin slew at TT, port-register skew at SS | at most 60 ps, 45.5 ps | sign-off's clock check: 46.2 ps, 33.9 ps | 50.1 ps, 35.9 ps | met |
| Slew, capacitance | 320 ps, Liberty limits | sign-off's electrical check passes (worst 311.7 ps at SS); 14 cell pins within 5% of 320 ps, all on one select net behind BUFx16f_L (`u_xbus/g_head[3].u_select/g_select[2]`, `scripts/slew_near_limit.tcl`) | one pin within 5% (312.4 ps) | met, 14 pins within 5% |
| Static drop per rail, as sign-off judges it | at most 2% | 1.36% VDD, 1.80% VSS | 1.33%, 1.79% | met |
| Static drop per rail, requirements' macro powers (own check) | at most 2% | 1.04% VDD, 1.25% VSS (`make ir-spec`) | 1.03%, 1.22% | met |
| Routing, DRC, LVS | clean | 0 router violations; global route without overflow (usage 36.82%, `runs/release-1.5.1/a/congestion.txt`); sign-off DRC (258 rules, sampled windows) and LVS pass | clean | met |
| Manufacturability rules on the routed database | pass | clock trunk, padding and reserved M7 tracks pass (`scripts/check_rules.py`); `make trunk-windows` passes on A (not run on B) | pass; on A and B | met |
| Scan flush through all 16 chains of the final netlist | pass | pass, 15,203 flops (100 spare flops), 950 or 951 a chain (`make scan-flush`) | the same | met |
| Repeatability | equal stage outputs | builds A and B from empty folders: 49 of 50 stage outputs equal, the GDS and mode SDCs included; the trunk-window report was written only in A (`scripts/compare_builds.py`, `runs/release-1.5.1/compare_a_b.txt`) | 50 of 50 | met for the 49 compared |
| Sign-off of the routed block | SIGNOFF PASS | `--record`: SIGNOFF PASS (30 checks passing; frozen, antenna, levels and record not applicable); `--release`: SIGNOFF PASS (31 checks passing, record 16 of 16) | SIGNOFF PASS (`--record`, `--release`) | met |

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
(`runs/release-1.3.rst`, Mutants). Release 1.4 changes the RTL only through
`eco/release-1.4.patch`, applied to a copy at its release commit.
Release 1.5 changes the RTL twice, each for a reason the specification
names (*Specification of moc*, Release 1.5): it takes release 1.4's patch
into `rtl/`, the model, the cases and the bench as it is (release 1.4's
signed-off function), and it splits the record queue's head select into
nine `moc_head_select` copies of the read pointer, each behind its own
clock gate and with one buffer a select bit (the worst SS setup path of
releases 1.3 and 1.4). Every port of all twelve bench runs is
cycle-identical to release 1.4's patched copy of 8942f18, and of the
eleven runs of release 1.1 to 5a6ae30 (`make trace-compare`, in the CI
trial of c87d198). Coverage is 99.42% of lines and 98.56% of branches.
Release 1.5.1 changes only an assertion: the check that every head select
copy equals the one-hot of the read pointer waits after a scan shift until
the leaf reset has acted (2e1f354), since shift clocks the copies through
their gates' test enable and not the pointer. The flag behind it drives
only the assertion, and synthesis gives the same cells.

## Sign-off

Release 1.5.1, build A of 69cf2fd (the commits after it change no stage
input): `make signoff SIGNOFF_FLAGS=--record` ran the own checks and
`signoff run signoff/moc.toml --record`, which ends SIGNOFF PASS: 30
checks passing, frozen, antenna, levels and record not applicable (the
record check wrote the 14 figures to `runs/signoff.csv`;
`runs/release-1.5.1/a/signoff_record.txt`). Setup +6.2 ps at SS
(`clip_tri_ready` into a clone of rewrite's output clock gate) and hold
+9.0 ps at FF in every mode, power 77.6 mW on the workload at SS, drop
1.36% VDD and 1.80% VSS, gate-level simulation 24 of 24 (`reset_sweep`
with its scan rounds on both netlists), equivalence and the RTL check
with the 1,150 spares, DRC and LVS passing, clock-pin slew 46.2 ps at TT
and port-register skew 33.9 ps at SS. `signoff run signoff/moc.toml
--release`, run once after it on the same build, ends SIGNOFF PASS: 31
checks passing, the record check 16 of 16 against `runs/signoff.csv`
(`runs/release-1.5.1/a/signoff_release.txt`). The own checks on the same
build pass: rules, L utilization 54.7%, insertion and skew over all
15,227 sinks (313.5 and 66.7 ps at SS), SLVT 16.3%, the spares, the head
select copies on the ECO-stage and final databases, the scan flush of all
16 chains (15,203 flops), the views against the database and flat timing,
`make trunk-windows`, and the drop at the requirements' powers (1.04% and
1.25%, `make ir-spec`). Fourteen pins of one select net read 310 to
311.7 ps of slew, within 5% of the limit. Build B's whole sign-off was
not run.

Release 1.5, build A (base stages at c87d198, the ECO stage again at
6b560d5, whose stage inputs are the release commit's): `make signoff
SIGNOFF_FLAGS=--record` ran the own checks and `signoff run
signoff/moc.toml --record`, which ends SIGNOFF PASS: 30 checks passing,
frozen, antenna, levels and record not applicable (the record check wrote
the 14 figures to `runs/signoff.csv`; `runs/release-1.5/a/signoff_record.txt`).
Setup +13.7 ps at SS and hold +8.0 ps at FF in every mode, power 77.7 mW
on the workload at SS, drop 1.33% VDD and 1.79% VSS, gate-level
simulation 24 of 24, equivalence and the RTL check with the 1,150 spares
in the netlist (outputs open, flops holding 0 with `scan_en` low), DRC
and LVS passing, clock-pin slew 50.1 ps at TT and port-register skew 35.9
ps at SS. `signoff run signoff/moc.toml --release`, run once after it on
the same build, ends SIGNOFF PASS: 31 checks passing, the record check 16
of 16 against `runs/signoff.csv` (`runs/release-1.5/a/signoff_release.txt`).
The own checks on the
same build pass: rules, L utilization 54.6%, insertion and skew over all
15,227 sinks (311.2 and 64.7 ps at SS), SLVT 16.4%, the spares on the
final database (50 groups whole and fixed, one tie each in place, every
spare flop on the free-running clock, `scan_en` and a chain), the head
select copies on the ECO-stage and final databases (one buffer level on
each of the 54 select nets, two of them taken one size up by the ECO
stage), the scan flush of all 16 chains, the views against the database
and flat timing, and the drop at the requirements' powers (1.03% and
1.22%, `make ir-spec`). One cell pin reads 312.4 ps of slew, within 5% of
the limit. Build B's whole sign-off was not run; its 50 stage outputs equal
A's.

Release 1.4, build R14 of 8942f18: `signoff run signoff/moc_eco.toml
--record` and then `--release` on the ECO end SIGNOFF PASS, and
`signoff/moc.toml` on its base SIGNOFF PASS (`runs/release-1.4.rst`).

Release 1.3:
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

On release 1.5.1 (CI trial of 465ec5d, `reset_sweep` with its scan
rounds) the default draw catches 28 of 30 and 17 of 20, the same five
survivors as below; `--seed 2` and `--seed 4` were not run again.
Sign-off's mutation check passes on all three draws run on release 1.5's
RTL (c87d198, the release build's): the default draw in the CI trial's
`make test`, `--seed 2` and `--seed 4` with `signoff run signoff/moc.toml
--only mutants --seed N` (record `runs/mutants-release-1.5.rst`). Each
draw numbers its own mutants, and the numbers moved with the new modules,
so survivors are matched by mutation. Release 1.5's bench gains one
`full_ring` segment (the record queue's six storage entries behind a
watermark of 240, which kills `record_used` reset to 1, a survivor of
release 1.4's `--seed 4` draw) and `make rtl-monitors` a remap read clock
monitor; the mutants drawn in the head select copies are all caught. The
earlier draws are on record (`runs/mutants-seed-2.rst`, release 1.3 and
the patched copy of release 1.4).

| Draw | Caught | Survivor | Why no port shows it | What kills or sees it |
|---|---|---|---|---|
| default | 28 of 30, 17 of 20 | 6, 92, 101: a staging or remap clock gate held open | power only | `make rtl-monitors`, gate monitor |
| | | 109: `q_valid` stuck at 1 in rewrite's remap read clock enable | the enable also rises while the request registers are empty: power only | `make rtl-monitors`, remap read clock monitor |
| | | 8: bit 17 of remap bank 1's write data inverted | the kept flag is read only by rewrite's assertion | `make rtl-monitors`, kept-flag assertion |
| `--seed 2` | 27 of 30, 20 of 20 | 11: bit 17 of remap bank 7's write data stuck at 0 | as 8 of the default draw | `make rtl-monitors`, kept-flag assertion |
| | | 23: bit 1 of the ring's token count stuck at 0 | redundant: `token_full` reads bit 2 alone | nothing can |
| | | 24: bit 1 of bank 3's rank stuck at 0 in the packer's bank-valid compare | an extra write of zeros to a free slot, written again before it is read; at the port only record beats a cycle later at times, which no bench check bounds | `make rtl-monitors`, packer monitor |
| `--seed 4` | 26 of 30, 20 of 20 | 24, 31: `!q_done[i]` or `q_valid` stuck at 1 in rewrite's remap read clock enable | power only | `make rtl-monitors`, remap read clock monitor |
| | | 17: bit 8 of the occupancy sum stuck at 0 in the packer's watermark check | redundant: the sum never exceeds 244 (an argument and a probe, no proof) | nothing can |
| | | 25: bit 7 inverted in the record-vertex limit compare | redundant: a 9-bit value is below 256 exactly when bit 8 is 0; sign-off's proof of it did not finish in its time on the loaded machine | nothing can |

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
holds them to the ones just built. From release 1.5 the mode SDCs list the
macros' derates in a fixed order (by cell name), so two builds give equal
files. Release 1.4's views stay under `views/release-1.4` at its release
commit, 8942f18. `doc/integration.rst` is what the
cluster's integrator needs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` the macros' behavioural models |
| `tb/` | top-level self-checking testbench |
| `model/` | Python reference model and case generators |
| `tests/` | model unit tests, generated bench cases, unit benches, fault cases, scan flush, latency probe, port traces and enable rates, clock-enable assertions, probes |
| `constraints/` | SDC for the modes `func`, `capture`, `shift`, and for the flow |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | own checks and reports (manufacturability rules, L utilization, SLVT share, clock tree and its levels, hold buffers, floorplan targets, scan flush, views, pictures, the drop's split by layer and its map, tracks in the ring channels and the crossing, chained trunk windows and a close-up of a layout spot, pins near the slew limit) |
| `signoff/` | sign-off configuration `moc.toml`, limits and pending items |
| `views/` | committed LEF abstract and Liberty models (generated by `make views`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The project needs the tools installed on the build machine: `signoff` (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the asap7
platform, Yosys, Verilator, Icarus Verilog, KLayout, GNU patch (the trace comparison
applies release 1.4's patch to its release commit), Python 3 with pytest.
`.ci/run` checks for them.

## Use

    make test        # the continuous-integration test: model, bench, latency coverage, clock-enable assertions, gate monitors, port traces, coverage, mutants, synthesis, placement, early sign-off
    make place       # synthesis, floorplan and placement into build/moc
    make finish      # on to the clock tree, routing, ECO, fill and GDS
    make views       # hand-off views into build/moc/views; make check-views checks them
    make signoff     # every stage, views, own checks, signoff/moc.toml, make ir-spec
    make routed-report-fault  # a final database with a trunk wire on M3 must stop the own checks at the rules
    make ir-spec     # static drop with the requirements' macro powers (after a sign-off run)
    make ir-split    # where sign-off's drop is taken, by layer, at each rail's worst node (after a sign-off run)
    make rtl-monitors    # the clock-gate, packer and remap read clock monitors, the kept-flag and head-select copy assertions, each seen firing on a broken copy
    make trace-compare   # every port of every bench run against release 1.1's RTL (5a6ae30, 11 runs) and release 1.4's patched copy (8942f18, 12 runs), with the compare's self-test
    make select-levels DB=...  # the record-head select copies of a stage database: one buffer level a select net, no merge, each copy by its slice
    make group-paths DB=...    # the worst setup path of each endpoint register group at SS, and the pop path (SPEF=... for a routed database)
    make gate-assert     # each macro wrapper's clock-enable assertion fires on a copy with the enable held low
    make enable-rates    # each macro clock gate's enable rate on the workload
    make gate-enables-fault  # the tree stage's gate-enable check fails once an enable is joined to a grant
    make trunk-windows   # trunk pins whose open windows chain, before and after the cut, and pins near the feed landings; its bad input must fail
    scripts/run_record.sh NAME   # a finished build's report excerpts and pictures into runs/NAME

The test command is `make test`. Each stage reruns only when the content of
its inputs changes. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the figures.

## Closed and open

Closed: specification, interface and integration notes, review table
(DR-1 to DR-33); RTL of every unit at full size with the 14 macros and
their own models, release 1.4's cull in the RTL and the record-head select
copies, whose copy assertion now holds in scan shift and capture; reference
model and a bench of 12 runs with a pace check, a record-order check and
scan shift and capture at the start of `reset_sweep`; the latency
assertion's coverage, port-trace comparisons against releases 1.1 and 1.4,
the wrappers' clock-enable assertions, a monitor in every macro clock gate
and the head select copy assertion, each seen firing; coverage and three
mutant draws; four-state reset check; constraints for the three modes;
synthesis; floorplan with 50 spare groups, grid, placement, clock tree,
routing, ECO, fill, GDS and views of release 1.5.1, with every repair
stage applying synthesis's dont-use list, built twice from empty folders
with equal stage outputs, and `signoff run signoff/moc.toml --record`
SIGNOFF PASS on build A, then `--release` SIGNOFF PASS; every own check
on it.

Open: setup at SS is +6.2 ps, under release 1.3's kept +16.4 ps and
7.5 ps below release 1.5's: the worst class is the input port
`clip_tri_ready` into rewrite's output clock-gate enables and their tree
clones (in release 1.5 the same kind of path from `exp_valid` into the
receiver's clones), a port's enable fanout onto gate clones that the RTL
has not mended (DR-32). The pop class reads -14.2 ps at the detailed route
before the ECO stage and the ring's record write data -13.6 ps. DR-28: on
release 1.5's floorplan with spares the pop path read +2.2 ps with the
copies against +24.7 ps without (`runs/release-1.5.rst`). The spare plan's
43 groups within 18 um became 50 within 21 um. Fourteen pins of one
select net read 310 to 311.7 ps of slew behind a select buffer that the
ECO stage took one size up; the repair-buffer slew cause of release 1.2
is not mended in the repair stage. The trunk's first round still leaves
nets off M6/M7 (10 on build A) for the later rounds. Build B's trunk-window check was not
run and its detailed-route stamp was lost to a mistaken rerun at four
threads (`runs/release-1.5.1.rst`). The cell count is 24% over the
estimate at synthesis (45% routed) and is reported as it is.

Known weaknesses: five mutants of the default draw, three of `--seed 2`
and four of `--seed 4` survive sign-off's mutation check (see Mutants);
`make rtl-monitors` sees the ones that only power shows, but it is not one
of sign-off's benches, and three are redundant logic that no test can
reach. Sign-off's proof of one redundant `--seed 4` mutant finishes or not
with the machine's load. `runs/release-1.5.rst` and `runs/release-1.5.1.rst` list the runs' own
open items. The
floorplan's stand-in spreads each square's cell power over its loads, so a
single hot cell reads up to 0.2 points lower than in the command. The
feed landings cut the other net's straps near each feed, so the M9 pins
near the feed points are in two pieces, and the landing bars are pins too
(`doc/integration.rst`). The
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
