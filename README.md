# moc: mesh shader output compactor

`moc` is the mesh shader output compactor of a GPU geometry cluster. It takes
each mesh shader workgroup from the export port (up to 256 triangles and 256
vertices of one to four 256-bit records), drops culled triangles and
unreferenced vertices, renumbers the kept vertices densely, and hands the
rewritten triangles and the kept records to the clip unit. It is built for
ASAP7 at 1.1 GHz, about 48,000 cells and 14 SRAM macros, on an L-shaped
outline whose north-east quarter is the clip unit's. The chip carries it
twelve times, once per geometry cluster.

Status: release 1.4 is signed off: `signoff run signoff/moc_eco.toml --record` on build R14's ECO folder ends SIGNOFF PASS (31 checks passing; `runs/release-1.4/signoff_record.txt`), and `signoff run signoff/moc_eco.toml --release`, run once after it on the same build at a110558, ends SIGNOFF PASS (32 checks passing, the record check 16 of 16; `runs/release-1.4/signoff_release.txt`). Release 1.4 adds degenerate-triangle
culling, a configuration field (*Interface of moc*, Configuration packets),
as a functional ECO on release 1.3's ECO-stage database: the RTL and test
change is one patch, `eco/release-1.4.patch`, that `make eco-src` applies
to a copy; the patched copy's netlist gives the changed registers' cones,
which `eco/edit.tcl` brings into the base's database with every start cell
locked (record `runs/release-1.4.rst`). Its own sign-off configuration is
`signoff/moc_eco.toml`, with a frozen table that starts at the base's
`6_eco.odb`. The base (`rtl/`, `flow/`, `constraints/` and release 1.3's
three files in `views/`) is release 1.3's, byte for byte, and `make`
rebuilds it; `make signoff`
signs off both. The release run is build R14 of 8942f18, from an empty
folder (its base stages ran at 3a02680, whose stage inputs and commands are the release commit's, and `make -j2 signoff` at 8942f18 kept them, built the ECO and ran both sign-offs, exit 0).

Release 1.3 is signed off: `signoff run signoff/moc.toml --release` on
build A of 6f395fa ends SIGNOFF PASS (`runs/release-1.3/a/signoff_release.txt`,
record `runs/release-1.3.rst`), and on build R14 the base configuration
ends SIGNOFF PASS too (31 checks passing, the record check 16 of 16 against release 1.3's figures; `runs/release-1.4/signoff_base_r14.txt`), every stage output equal to build A's. Release 1.3 is release 1.2's RTL and constraints on a
grid with feed landings on M8 and M9, a fourth trunk round and cut repair
routing through pin windows cut apart, and tie cells split beside their
loads. Releases 1.2 (record `runs/release-1.2.rst`, SIGNOFF OPEN on the
drop) and 1.1 stay on record.

![Cells by unit, macros and the L outline](runs/release-1.3/a/units.png)

![Release 1.4's ECO region: new gates green, new registers red, removed gates' places framed](runs/release-1.4/closeup.png)

## Targets and results

Release 1.4's figures come from build R14 of 8942f18 (record
`runs/release-1.4.rst`): sign-off's figures from `signoff run
signoff/moc_eco.toml --record` on its ECO folder unless the row names an
own script, the functional rows from the patched copy (named runs; the
CI trial of a110558, whose functional files are 8942f18's, passed). Release 1.3's come from
build A of 6f395fa (`runs/release-1.3.rst`).

| Target | Limit | Release 1.4 | Release 1.3 | State |
|---|---|---|---|---|
| Sustained workgroup time (bench `workload`) | at most 40 cycles | 36.41 cycles | 36.41 | met |
| Culling off: port behaviour against release 1.1 | cycle-identical | every port of the 11 runs of release 1.1 identical on the patched copy's cases (`make eco-trace-compare`) | 11 runs identical | met |
| Uncontended triangle, staging read to exit | at most 6 cycles | RTL assertion in every bench run, worst 6 cycles (`make latency` on the patched copy). Not checked on the netlists | the same | met (RTL) |
| Bench runs on the RTL and on both netlists | all pass | 12 on the RTL (`cull` added); gate-level simulation 24 of 24 | 11; 22 of 22 | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.42%, 98.56%; mutants 28 of 30, 17 of 20 | 99.41%, 98.54%; 28 of 30, 17 of 20 | met |
| Power on the workload at SS | at most 95 mW (own goal) | 78.5 mW | 78.5 mW | met |
| ECO: cells moved; cells added | 0; at most 400 | 0; 184 added, 31 removed, 4 resized, 363 nets rerouted (sign-off's frozen check) | (no ECO) | met |
| Cells | about 48,000 (ceiling 96,000) | 58,723 synthesized (patched copy, TL = 4), 66,343 routed (fill aside) | 58,516, 66,190 | over the estimate, reported as it is |
| Outline | at most 47,704 um2 | 47,703.4 um2 | the same | met |
| SLVT share | at most 25% of cells | 21.2% (`scripts/slvt_share.py`) | 21.2% | met |
| L utilization | 50% at the floorplan | 54.7% routed (`scripts/l_util.py`) | 54.6% | met |
| Setup, func and capture, SS | release 1.2's +5.7 ps kept | +16.4 ps | +16.4 ps | met |
| Hold, every mode, FF | 6 ps kept for the cluster's flat timing | +9.0 ps | +8.8 ps | met |
| Clock insertion over all sinks (extracted) | at most 350 ps | 304.4 ps SS, 201.7 ps FF (`scripts/clock_report.py`, 15,076 sinks) | 304.4, 201.7 | met |
| Clock skew over all sinks (extracted) | at most 80 ps | 59.7 ps SS, 44.8 ps FF | 59.7, 44.8 | met |
| Clock-pin slew at TT | at most 60 ps | 52.9 ps | 52.9 ps | met |
| Port-register skew at SS | at most 45.5 ps | 32.4 ps | 32.4 ps | met |
| Slew, capacitance | 320 ps, Liberty limits | sign-off's electrical check passes; no cell or macro pin within 5% of 320 ps (`scripts/slew_near_limit.tcl`) | the same | met |
| Static drop per rail, as sign-off judges it | at most 2% | 1.28% VDD, 1.81% VSS | 1.28%, 1.81% | met |
| Static drop per rail, requirements' macro powers (own check) | at most 2% | 1.07% VDD, 1.26% VSS (`make eco-ir-spec`) | 1.07%, 1.26% | met |
| Routing, DRC, LVS | clean | 0 router violations; DRC (sampled windows) and LVS pass; the ECO's global route is the edit's incremental one, which writes no congestion table (the base's is release 1.3's, `runs/release-1.3/a/congestion.txt`, equal by build R14) | clean | met |
| Manufacturability rules on the routed database | pass | clock trunk, padding and reserved M7 tracks pass; `make routed-report` now stops on a failing rule | pass | met |
| Scan flush through all 16 chains of the final netlist | pass | pass, 15,052 flops, chain 13 943 long (`make eco-scan-flush`) | pass, 15,050 | met |
| Repeatability | equal stage outputs | build R14 from an empty folder: 39 of 39 base stage outputs equal to build A's; the ECO run twice (E1 on R14, E2 on build A's database): 29 of 32 ECO outputs byte-equal, the three mode SDCs of the views equal once sorted | builds A and B, 46 of 46 | met, but for the SDCs' line order |
| Sign-off of the routed block | SIGNOFF PASS | `--record`: SIGNOFF PASS, 31 checks passing (frozen among them); `--release`: SIGNOFF PASS, 32 checks passing | SIGNOFF PASS (`--release`) | met |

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

## Sign-off

Release 1.4, build R14 of 8942f18: `make -j2 signoff` ran `signoff run signoff/moc.toml`
on the base (SIGNOFF PASS, 31 checks passing, the record check 16 of 16;
`runs/release-1.4/signoff_base_r14.txt`) and `signoff run
signoff/moc_eco.toml --record` on the ECO (SIGNOFF PASS, 31 checks
passing; antenna, levels and record not applicable;
`runs/release-1.4/signoff_record.txt`): setup +16.4 ps at SS, hold +9.0 ps
at FF in every mode, power 78.5 mW, drop 1.28% VDD and 1.81% VSS,
gate-level simulation 24 of 24 (the cull run with its idle cycle after a
packet on the ECO's netlist, DR-25), equivalence with the patched netlist,
frozen: 184 cells added, 31 removed (listed), 4 resized, 0 moved, 363 nets
rerouted, the 11 goals of the configuration met. `signoff run signoff/moc_eco.toml --release`, run once after it on the same build at a110558 (8942f18 and the recorded figures), ends SIGNOFF PASS: 32 checks passing, the record check 16 of 16 against `runs/signoff.csv` (`runs/release-1.4/signoff_release.txt`). The own
checks on the ECO's final database pass: rules, L utilization 54.7%,
insertion and skew over all 15,076 sinks (304.4 and 59.7 ps at SS), SLVT
21.2%, no pin within 5% of the slew limit, scan flush of all 16 chains
(chain 13 now 943 flops), the views against the database and flat timing,
the drop at the requirements' powers (1.07% and 1.26%, `make
eco-ir-spec`). The ECO's second run, E2 on build A's database, also ends
SIGNOFF PASS with `--record` in its own clone.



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
(DR-1 to DR-27); RTL of every unit at full size with the 14 macros and
their own models; reference model and a bench of 11 runs with a pace check
and a record-order check, 12 with release 1.4's `cull`; the latency
assertion's coverage, a port-trace comparison against release 1.1's RTL,
the wrappers' clock-enable assertions and a monitor in every macro clock
gate, each seen firing; coverage and mutants; four-state reset check;
constraints for the three modes; synthesis; floorplan, grid, placement,
clock tree, routing, ECO, fill, GDS and views of release 1.3, rebuilt from
an empty folder as build R14 with every stage output equal to build A's,
and its whole sign-off; release 1.4's degenerate-triangle cull as a patch,
tested from the specification, built as an ECO on release 1.3's
ECO-stage database (no start cell moved), its own sign-off (SIGNOFF PASS with `--record`, then `--release`, on build R14) and every own check on it; `make routed-report` stopping on a failing rule, seen on broken copies of both final databases.

Open: Nothing that sign-off or the own checks judge. `make trunk-windows` was not run on build R14. Release 1.4's Liberty models differ from release 1.3's by up to 9.2 ps at SS in the input setup and hold tables of `exp_vtx_data[960]`, a shift whose cause was not traced (`doc/integration.rst`). The views' three mode SDCs list the macros' derates in a different order in the two ECO runs (the same lines). Build B of release 1.3 was never signed off as a whole; build R14 now is. The clean-ups noted at release 1.3 wait for the next
change to the base's flow scripts, which this job leaves as they are:
`moc_trunk_windows`' cut flag is always 1 (the flag-0 path is dead),
`moc_release_nets` in `flow/trunk.tcl` copies wires as `cut_copy_wire`
in `flow/cut_repair.tcl` does, and `flow/place.tcl`'s procedure
`tie_reach` shares its name with a variable. Setup at its cause, the
packer's placement, is not mended: release 1.3's +16.4 ps comes from its
placement, and the detailed route reads -23.1 ps before the ECO. The cell
pin that reached 315.5 ps in release 1.2 came from a repair buffer far from
its load, which is not mended in the repair stage (no pin of release 1.3 or
1.4 is within 5% of the limit). The trunk's first three rounds still leave
nets off M6/M7 (four in each build) for the fourth round to clear. The cell
count is 22% over the estimate at synthesis (38% routed, with the tree, the
repair and the hold buffers) and is reported as it is.

Known weaknesses: five mutants of the default draw and four of the
second survive sign-off's mutation check, on release 1.3's RTL and on the
patched copy alike, and no mutant of either draw falls in the patch's new
lines (see Mutants); the new registers sit on `clock_leaf_25_output`, not
on `cfg_rpv`'s leaf that the plan named, which has 23 sinks and would be
over the tree builder's 24 with two more; the patched copy's netlist
differs from the base's in every unit (up to 101 cells), since synthesis
does not give a unit the same netlist when another changes, so sign-off's
equivalence, not a netlist diff, shows that only moc_rx's function
changed; `make rtl-monitors`
sees all but 108 of the default draw and 22 of the second, but it is not
one of sign-off's benches. The
floorplan's stand-in spreads each square's cell power over its loads, so a
single hot cell reads up to 0.2 points lower than in the command. The
feed landings cut the other net's straps near each feed, so the M9 pins
near the feed points are in two pieces, and the landing bars are pins too
(`doc/integration.rst`). `tests/trunk_procs/run.sh`, which compared the
trunk procedures moved in release 1.2 with their old copies, no longer
held for round 4 and the cut repair, whose windows changed on purpose in
d6d1d73; it was removed at release 1.5. The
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
