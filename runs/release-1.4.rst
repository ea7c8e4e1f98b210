Release 1.4: degenerate-triangle cull as a functional ECO on release 1.3
=========================================================================

Release 1.4 adds one configuration field, degenerate-triangle culling
(*Interface of moc*, Configuration packets; *Specification of moc*,
Degenerate-triangle cull), and builds it the way a signed-off block takes a
functional change: as an ECO on release 1.3's routed database, with the
base's RTL, stage scripts, constraints and views left as they are, so that
``make`` still rebuilds release 1.3, and with a sign-off configuration of
its own (``signoff/moc_eco.toml``). The release run is build R14: the base from an empty folder (its stages
at 3a02680, whose stage inputs and commands are 8942f18's), then ``make
-j2 signoff`` at 8942f18, which kept the base stages, built the ECO beside
the base's sign-off and signed off both: ``signoff/moc.toml`` SIGNOFF PASS
on the base, ``signoff/moc_eco.toml --record`` SIGNOFF PASS on the ECO.
``signoff run signoff/moc_eco.toml --release``, run once after it on the same build at a110558 (8942f18 with the recorded figures), ends SIGNOFF PASS with 32 checks passing.

The patch
---------

``eco/release-1.4.patch`` holds every file of the change outside the
documents: ``rtl/moc_rx.sv`` and ``rtl/moc_pkg.sv`` (twelve 8-bit index
compares, ``cfg_degen``, ``wg_degen``, the enable ``tri_first ? cfg_degen :
wg_degen`` on every beat), the model, the case generator and the
regenerated cases (the packet noise drawn as before and masked off bits 25
and 31), the model tests, the bench (the idle-cycle case line, the
``+cases=FOLDER/`` plusarg, the run ``cull``), ``design.json`` and the trace
comparison's run list. ``make eco-src`` copies this commit's sources into
``build/moc_eco/src`` and applies it with GNU patch at fuzz 0
(``eco/make_copy.py``); a hunk that needs an offset or fuzz, or fails,
stops it (``make eco-src-fault``, its bad input: one context line changed).
The base is untouched: ``git diff --stat 3a02680 8942f18 -- rtl flow
constraints`` is empty, ``views/moc.lef``, ``views/moc_ss.lib`` and
``views/moc_ff.lib`` are release 1.3's byte for byte, and release 1.4's
views are committed apart, under ``views/release-1.4``. The base's tests
change only by the record-order check and its two segments in
``full_ring``, which kill two survivors of the second mutant draw
(``runs/mutants-seed-2.rst``), and the patch is made on top of them.

Results of the patched copy's function (the runs named in the
specification's release 1.4 verification section, and in the commit
messages of 788936a to ed3e6c0): bench 12 runs passing (``cull`` ends at
cycle 2,090, the workload 36.41 cycles); ``make eco-trace-compare``: the
eleven runs of release 1.1 cycle-identical to 5a6ae30's RTL at every port;
coverage 99.42% of lines and 98.56% of branches; mutants 28 of 30 and 17 of
20 (default draw), 26 of 30 and 20 of 20 (``--seed 2``), none drawn in the
new lines.

The cones
---------

The patched copy is synthesized by the base's script and settings
(``flow/orfs/synth.sh`` in the copy, TL = 4): 58,723 cells against the base's 58,516
(``reports/synth/cells.txt`` of each): moc_rx 4,579 against 4,414, and
the other units differ by up to 101 cells (u_tstage), since synthesis does
not give a unit the same netlist when another one changes. That netlist is
sign-off's equivalence reference (``files.synth``); the ECO takes only the
changed registers' cones from it. ``eco/cones.tcl``
reads that netlist and the base's ECO-stage database. Registers are matched
by name, clock gates and the three flops that synthesis numbers (moc_ring's
``_NNNN_``) aside, whose count must be equal in both. The new registers are
those of the patched netlist that the start lacks (``cfg_degen``,
``wg_degen``); none of the start's is gone. The changed registers are found
forward from the new registers' outputs through gates to data pins, since
the patch's only new state is in the new registers: the 16 survivor bits of
the triangle queue, ``queue_mem[0..3][15..18]``. Their fan-in cones and the
new registers' own, back to register outputs, hold 182 gates (99 XNOR2, 29
AND4, 3 OR4, 4 AOI22 among them) with 122 leaf nets, each the output of a
start register of the same name.

The edit
--------

``eco/edit.tcl`` on the base's ``6_eco.odb`` (routed and repaired, reserved
M7 and notch blockages in place, no fill: DR-24):

.. list-table::
   :header-rows: 1

   * - Step
     - Result (build R14; the edit is the same on build A's database)
   * - Cones brought in, gates named ``u_rx/eco14_*``, nets ``u_rx/eco14_*``
     - 182 gates, 184 new nets; the 16 registers' data pins moved to them
   * - Gates left without a load, removed from the old data nets back
     - 31 (``reports/eco/removed.txt``; listed under the frozen check's
       exceptions)
   * - New registers, the floorplan stage's scan twin (SDFHx1, LVT)
     - 2
   * - Clock leaf (DR-25): free-running up to the clock port, one of moc_rx's
       registers, no register at a port, within 24 sinks, 12 fF and 32 um
       of half perimeter with the new registers
     - ``clock_leaf_25_output``, 12 sinks, 14 with them, 6.46 fF, 28.6 um.
       Left out: ``clock_leaf_0_output`` (clocks ``exp_ready`` and
       ``port_valid``) and moc_rx's 48 accept-gated clone leaves, which
       clock port registers; ``cfg_rpv``'s leaf (``clock_leaf_23_output``,
       23 sinks) and two others are over 24 sinks with two more
   * - Scan: behind the nearest register of moc_rx in its chain
     - chain 13, behind ``record_data[30]`` (4.9 um away), before
       ``record_data[46]``; chain 13 is 943 flops long (941 before)
   * - Placement: start cells locked, new cells from the mean of the cells
       they connect to, padding applied, legalized
     - 184 cells, largest move 5.4 um; no start cell moved
   * - Wires taken up: every net of a new cell, the old data nets, the scan
       net that gained a load
     - 307 nets (``reports/eco/nets_to_route.txt``)

The route
---------

``eco/route.tcl`` computes every pin's access points (the new cells' too),
then holds every trunk net as fixed shapes, as release 1.3's cut repair
holds them (``moc_hold_nets``), and routes with ``-no_pin_access`` as the
trunk rounds do; the trunk wires are copied back from the database it read.
A first version computed the access points inside the route with the trunk
nets held: it routed clean (645 markers at the first pass, 0 after four)
and then stopped on writing the access points (DRT-0300, pins of held nets
have none). On build R14's database: one attempt, no net taken up for DRT-1231, 292
trunk nets held, 0 router violations after four passes (409, 52, 40 and 0 markers, the same on build A's database).

Release 1.3's ECO stage (``flow/eco.tcl``, unchanged) then runs on the
routed edit as the release does: extraction, flavour swaps for setup and
hold, hold buffers, the round's route, the cut repair, the final route and
its checks. The finish and views stages follow, unchanged, in the ECO's
folder.

The release ECO stage on the routed edit
----------------------------------------

.. list-table:: ``reports/eco/timing.txt`` of the ECO folder (flow timing on its own extraction)
   :header-rows: 1

   * - Point
     - SS setup
     - FF hold
   * - routed edit, before the stage
     - +16.4 ps
     - +8.8 ps
   * - after the stage
     - +16.4 ps
     - +9.0 ps

The stage swapped four cells one flavour slower for hold, added no hold
buffer and no repair cell, rerouted nothing in its cut repair, and its
final route rewired none of the 292 trunk nets; 0 router violations, 0
vias next to a pin's own V1 cut, 0 trunk nets off M6/M7, rules PASS on
``6_eco.odb``.

Timing of the new paths (``eco/new_paths.tcl`` on the final database
with the views' extraction, mode func, one corner a session; sign-off's
slack check judges the whole block): the worst setup path at SS into the
18 registers whose cones the ECO brought in has 433.9 ps of slack
(``port_tri_vld[0]`` to ``queue_mem[1][18]``), the worst hold path at FF
20.6 ps (into ``queue_mem[2][17]``). The compares sit between registers of
moc_rx with half the cycle to spare; the block's worst paths are release
1.3's.

Sign-off
--------

.. list-table:: Build R14 (``release-1.4/signoff_base_r14.txt``, ``signoff_record.txt``, ``signoff_release.txt``)
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/moc.toml`` on the base (release 1.3)
     - SIGNOFF PASS, 31 checks passing (record 16 of 16 against release
       1.3's figures); frozen, antenna and levels not applicable
   * - ``signoff run signoff/moc_eco.toml --record`` on the ECO
     - SIGNOFF PASS, 31 checks passing; antenna, levels and record not
       applicable (14 figures written to ``runs/signoff.csv``)
   * - ``signoff run signoff/moc_eco.toml --release`` on the ECO, at
       a110558 (8942f18 and the recorded figures)
     - SIGNOFF PASS, 32 checks passing (record 16 of 16); antenna and levels not applicable

The ECO configuration's goals (all met): setup at SS +16.4 ps in func
and capture (at least +5.7), +4.17 ns in shift; hold at FF +9.0 ps in
every mode (at least 6); power 78.5 mW (at most 95); 0 cells moved; 184
cells added (at most 400); the workload's 36.41 cycles and the outline.
Sign-off's drop is 1.28% VDD and 1.81% VSS, its clock check 52.9 ps of
clock-pin slew at TT and 32.4 ps of port-register skew at SS, gate-level
simulation 24 of 24 (``cull`` on both netlists, DR-25), equivalence with
the patched netlist 6 of 6, mutants 28 of 30 and 17 of 20 (survivors 5,
8, 92, 100, 108 as on release 1.3).

.. list-table:: The frozen check (start: build R14's ``6_eco.odb``)
   :header-rows: 1

   * - Kept
     - Result
   * - ports, pins, pin order, outline
     - 0 changes
   * - placement (no start cell moved or removed)
     - 0 changes beyond the 31 removed gates under ``except``
   * - clock tree (cells, places, sinks)
     - 0 changes beyond the 2 added sinks under ``except``
   * - figures
     - 184 cells added, 31 removed, 4 resized, 0 moved; 363 nets
       rerouted (the 307 taken up by the edit, and those the router
       moved beside them)

Own checks on the ECO's final database (``make eco-routed-report``,
``eco-scan-flush``, ``eco-check-views``, ``eco-ir-spec``): rules PASS
(clock trunk, padding with 26,533 padded cells, reserved M7 tracks); L
utilization 0.547; SLVT 21.2% of 66,343 cells; insertion 304.4 ps and
skew 59.7 ps over all 15,076 sinks at SS (201.7 and 44.8 ps at FF); no
cell or macro pin at or above 304 ps of slew (the bad input at half the
limit counts both); scan flush of all 16 chains PASS, chain 13 943 flops
long (15,052 flops); views checked against the database and flat timing
(ABSTRACT PASS, MODEL PASS); drop at the requirements' macro powers 1.07%
VDD and 1.26% VSS (twice every load fails, the check's bad input).
``make routed-report-fault`` shows the rule verdict stopping
``routed-report-run`` on a copy of the ECO's final database with a trunk
wire moved to M3 (the fault run at e2112c7 on E2's final database, and on build A's for release 1.3; the first version stopped before the verdict, since the copy lacked the ECO reports that ``scripts/clock_levels.tcl`` reads).

Two ECO runs on one base database
---------------------------------

Build R14 is the release build of 8942f18: its base stages ran from an
empty folder at 3a02680, whose stage inputs and stage commands are the
release commit's, and ``make -j2 signoff`` at 8942f18 kept them (every
stage printed "inputs unchanged, kept") and built the ECO beside the
base's sign-off. ``scripts/compare_builds.py`` compares R14's base with release 1.3's build
A (``release-1.4/compare_r14_a.txt``): every stage output equal, 39 of 39,
the GDS too; the slew report's first line names the views' SPEF where
build A's named its own extraction (a later commit, same counts), and
``make trunk-windows`` was not run on R14.

The ECO ran a second time, E2, from build A's ``6_eco.odb`` (equal to
R14's) in a clone of 81dafd2 with its own build folder, by the same make
targets at 8 threads (``compare_builds.py --eco``,
``release-1.4/compare_e1_e2.txt``): 29 of 32 ECO outputs equal, the
patched netlist, the edit and route databases, ``6_eco.odb``,
``6_final.odb``, DEF, netlists, GDS, LEF and Liberty views and every
report among them. The three mode SDCs of the views hold the same lines
in another order (the three macros' derates; equal once sorted), which
the base pair did not show. E2's whole sign-off
(``signoff run signoff/moc_eco.toml --record`` in its clone) ended SIGNOFF
PASS, 31 checks passing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless an own script is named)
     - Release 1.3 (build A of 6f395fa)
     - Release 1.4 (ECO E1 on build R14 of 8942f18)
   * - Setup, SS, func and capture
     - +16.4 ps
     - +16.4 ps
   * - Hold, FF, every mode
     - +8.8 ps
     - +9.0 ps
   * - Clock-pin slew at TT; port-register skew at SS
     - 52.9 ps; 32.4 ps
     - 52.9 ps; 32.4 ps
   * - Pins within 5% of the 320 ps slew limit (own)
     - 0 cell, 0 macro
     - 0 cell, 0 macro
   * - Insertion and skew over all sinks, SS (own)
     - 304.4 ps, 59.7 ps (15,074 sinks)
     - 304.4 ps, 59.7 ps (15,076 sinks)
   * - Power on the workload at SS
     - 78.5 mW
     - 78.5 mW
   * - Static drop (sign-off); at the requirements' macro powers (own)
     - 1.28% / 1.81%; 1.07% / 1.26%
     - 1.28% / 1.81%; 1.07% / 1.26%
   * - Cells: synthesized; placed (fill aside)
     - 58,516; 66,190
     - 58,723; 66,343
   * - SLVT share (own)
     - 21.2%
     - 21.2%
   * - Hold buffers (own)
     - 1,985
     - 1,985
   * - Run time of the stage that made the layout (8 threads)
     - base flow from empty, 172 min (synthesis to views)
     - ECO from the base's ``6_eco.odb``: edit 1.1, route 22.7, release
       ECO stage 17.9, finish 1.4, views 9.0 min (E1, beside the base's
       sign-off; E2: 1.0, 17.5, 19.2, 1.2, 9.8), the patched copy's
       synthesis 2.8 min before them

Pictures: ``release-1.4/closeup.png`` (the ECO region: new gates green,
the two new registers red, removed gates' places as black frames, wires
of the new cells' nets), ``release-1.4/routing.png`` and
``release-1.4/clock.png`` (the final database).

Open
----

- Nothing that sign-off or the own checks judge is open; ``signoff/pending`` is empty.
- ``make trunk-windows`` was not run on build R14 (it is not part of ``make
  signoff``); the trunk rule passes on both final databases.
- The two ECO runs' view SDCs differ in line order (the macros' derates).
- Release 1.4's Liberty models differ from release 1.3's by up to 9.2 ps
  at SS in the setup and hold tables of ``exp_vtx_data[960]`` (3.0 ps at
  FF), in the tables of 1,438 arcs in all; the cause was not traced.
- The new registers are on ``clock_leaf_25_output``, not on ``cfg_rpv``'s
  leaf that the plan named (23 sinks, over 24 with two more).
- ``eco/new_paths.tcl``, ``eco/closeup.py`` and the fault run of
  ``routed-report`` are from e2112c7, after the release commit; they read
  build R14's and E2's databases and change nothing in them.
- The incremental global route of the edit prints no report of its own;
  the detailed route found no violation.
- The patched copy's netlist differs from the base's in every unit (up to
  101 cells in u_tstage); only sign-off's equivalence shows that only
  moc_rx's function changed.
- A probe of mutant draws 3 to 5 on the patched copy: none in the new
  lines, but draw 4 misses the bar for all modules (25 of 30), its
  survivors in unchanged logic; no case written for them.
- Survivors 9, 10, 22, 23 of the second draw and 5, 8, 92, 100, 108 of the
  first stay (``runs/mutants-seed-2.rst``).
- The flow clean-ups noted at release 1.3 wait for the next base change:
  ``moc_trunk_windows``' cut flag always 1, ``moc_release_nets`` and
  ``cut_copy_wire`` copying wires twice, ``tie_reach`` as a procedure and a
  variable in ``flow/place.tcl``.

