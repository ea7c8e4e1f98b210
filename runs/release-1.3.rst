Release 1.3: a grid that holds sign-off's drop
===============================================

Release 1.2 (build R1 of 9c577b2, views 2bf2eb7) was SIGNOFF OPEN on the
static drop alone: sign-off's drop check, which feeds each rail at the 15
bump points and adds the requirements' macro powers to the macros' Liberty
power, read 2.56% VDD and 3.18% VSS against 2%. Release 1.3 locates that
drop, brings the floorplan's stand-in analysis to the command's model,
changes the grid and the staging pair's position where the drop was taken,
and is the layout of the flow at a9f9f59, built once from an empty build
folder (build S1). That build stopped in its ECO stage on two clock-trunk
nets, so release 1.3 has no final database, views or whole sign-off yet.
The RTL and the constraints are release 1.2's.

What changed since release 1.2
------------------------------

.. list-table::
   :header-rows: 1

   * - Change (commit)
     - Cause, and the run that judges it
   * - Staging pair 34.74 um east of the core edge, centre x = 40 um
       (a9f9f59)
     - The staging pair set the VSS worst node (DR-19); candidates c1 to c3
   * - Feed landings: M9 bars through each feed point (one strap a side for
       VDD, two for VSS) and M8 bars under the feed straps with cut arrays;
       the other net's straps stop 1 um clear (a9f9f59)
     - More than half of the drop was on M8 and M9 within 10 um of a feed;
       candidates c5 to c10
   * - Four stack tracks at crossings over and within 5.4 um of the remap
       and staging macros, two elsewhere (a9f9f59)
     - c8's split (stacks 0.23 points at the remap node); DR-21 for the
       cost
   * - Macro M5 straps 0.216 um wide (0.12 before) (a9f9f59)
     - c9's split: the macro's own grid took 0.45 of 1.94 points
   * - The floorplan's stand-in and the own final check read no library,
       feed the 15 points as boxes, and the stand-in takes release 1.2's
       placed cell power and sign-off's macro powers (a9f9f59)
     - DR-20; the stand-in beside the command on release 1.2
   * - ``make ir-split``, ``scripts/ir_drop_map.py``,
       ``scripts/region_usage.py`` (a9f9f59 and later)
     - the drop located by layer; its map; the cost in tracks
   * - The bench's pace check and two new case segments; ``make
       rtl-monitors``; the ECO's swap procedures in ``flow/eco_swaps.tcl``
       (a120966)
     - the issue's mutant and flow-debt items

Where the drop was taken
------------------------

``make ir-split`` writes the supply grid of the final database with the
command's sheet resistances and feed boxes (``scripts/ir_grid_netlist.tcl``)
and solves it at the command's load: each instance's power from sign-off's
power run, each macro's Liberty power plus its assumed figure, placed at the
terminal nodes of the command's voltage file (``scripts/ir_split.py``). On
release 1.2 the solution equals the command's voltages at every node to
0.001 points (2.563% and 3.181%). The drop at a node is then split exactly
over the grid's segments by reciprocity: with J the node voltages of a unit
current drawn at that node alone, a segment takes g dV dJ of it, and the
shares add up to the node's drop (``release-1.3/split_1.2.txt``).

.. list-table:: Release 1.2, sign-off's load, worst node of each rail
   :header-rows: 1

   * - Where the drop is taken
     - VDD, port flop at (1.96, 150.93) um, points
     - VSS, clock tile buffer at (6.48, 127.98) um, points
   * - M1/M2 rails and V1
     - 0.31
     - 0.28
   * - V2 to V4 stacks down from M5
     - 0.07
     - 0.09
   * - M5 and M6 straps, V5
     - 0.19
     - 0.32
   * - M6 to M8 stacks (V6, M7, V7)
     - 0.09
     - 0.07
   * - M8, V8 and M9
     - 1.86 (M8 0.56, M9 1.21)
     - 2.41 (M8 1.40, M9 0.85)
   * - inside a macro's own grid
     - 0.04
     - 0.01
   * - of which M8, V8, M9 within 10 um of a feed
     - 1.35
     - 1.40
   * - total
     - 2.56
     - 3.18

Both worst nodes lie in the west strip, beside the staging pair (15.6 mA
in 8.4 x 67 um at x = 16 to 24 um), which stood 3 um from the VDD feed column
at x = 27.38 and 27 to 36 um from the nearest VSS column at x = 51.68. The
drop map (``release-1.3/drop_map_1.2.png``) shows the whole strip west of
the staging pair above 2% on VSS. Three quarters of the drop is on M8 and M9,
more than half of it within 10 um of a feed, where a rail's current
converges on the one M9 strap under its bump.

The stand-in beside the command
-------------------------------

The floorplan stage's analysis (``flow/ir_floorplan.tcl``) now feeds the
same 15 points as 1.6 um boxes, sets the kit's sheet resistance on every
layer (M8 and M9 at M7's 0.401 ohm a square), gives its decap loads release
1.2's placed cell power square by square (``flow/ir_loads.csv``) and the
macros sign-off's figures. A first version that still read the INVBUF
library for its units read 2.16% and 2.82% on release 1.2's floorplan: the
grid netlist that it wrote held M8 and M9 at 0.838 and 0.888 of the kit's
figure, the extraction rules' values, whatever the layers had been set to.
With a library read, the analysis takes the timing corner's layer figures.
The stand-in and the own final check now read no library.

.. list-table:: Release 1.2's layout (DR-20)
   :header-rows: 1

   * - Analysis
     - VDD
     - VSS
   * - Sign-off's drop check on the routed layout (2bf2eb7)
     - 2.56%
     - 3.18%
   * - Stand-in on the floorplan, reading one library
     - 2.16%
     - 2.82%
   * - Stand-in on the floorplan, no library (a9f9f59)
     - 2.36%
     - 3.13%
   * - Stand-in, largest difference at a macro node
     - 0.003 points
     - 0.006 points

The remaining difference at the worst node comes from single cells (the
port flop, the clock tile buffer) whose power the stand-in spreads over its
5.4 um square (``release-1.3/candidates/r1_floorplan.txt``). The own check at
the requirements' macro powers read 1.49% / 1.79% on release 1.2 as recorded
then, and 1.59% / 1.98% with the kit's M8 and M9
(``release-1.3/ir_1.2_corrected.txt``).

Candidates at the floorplan
---------------------------

Each candidate is a floorplan stage run with the stand-in, in its own build
folder from release 1.2's synthesis (``release-1.3/candidates``). The split
of the candidates' worst nodes came from ``scripts/ir_split.py`` on the
stand-in's own netlist and loads.

.. list-table::
   :header-rows: 1

   * - Candidate
     - What it answers
     - VDD
     - VSS
     - Worst node
   * - release 1.2's floorplan
     -
     - 2.36%
     - 3.13%
     - staging (VSS)
   * - c1: staging centre on the VSS feed column (x = 51.7)
     - the staging pair's VSS distance (DR-19)
     - 2.29%
     - 2.64%
     - remap bank 1 (VSS)
   * - c2: staging centre at x = 40, between a VDD and a VSS column
     - the same, both rails
     - 2.26%
     - 2.63%
     - remap bank 1 (VSS); staging (VDD)
   * - c3: as c2, the pair stacked up from the remap row's level
     - the staging pair's distance to the feed rows
     - 2.32%
     - 2.63%
     - remap bank 1 (VSS); no gain, not kept
   * - c5: c2 with M9 bars two straps a side, both rails
     - c2's split: 1.30 of 2.63 VSS points on M8/M9 within 10 um of a feed
     - 1.61%
     - 3.30%
     - VDD bars cut the VSS straps under the remap row
   * - c6: c2 with VSS M9 bars only
     - the same
     - 2.33%
     - 2.39%
     -
   * - c7: c2 with M9 bars one strap a side, both rails
     - the same
     - 1.60%
     - 2.39%
     -
   * - c8: c7 with M8 bars one strap a side
     - c7's split: M8 0.38 points
     - 1.52%
     - 2.27%
     -
   * - c9: VSS bars two a side, VDD one; four stack tracks over and
       beside the remap and staging macros
     - c8: VSS still worst; stacks 0.23 points
     - 1.46%
     - 1.94%
     - remap bank 1 (VSS)
   * - c10: c9 with VSS bars three a side
     - whether longer VSS bars help
     - 1.58%
     - 2.22%
     - worse, not kept
   * - c11: c9 with macro M5 straps 0.216 um (was 0.12)
     - c9's split: the macro's own grid 0.45 of 1.94 points
     - 1.27%
     - 1.74%
     - chosen (a9f9f59)

c1 and c2 were first run with the stand-in that read a library and then
again with the corrected one; the table gives the corrected figures. The
candidates c1 to c3 changed only the staging position; the staging pair
moved to c2's position because c1 left VDD higher for no VSS gain and c3
gained nothing on either rail.

Cost in routing tracks (DR-21)
------------------------------

``scripts/region_usage.py`` on the global-route database and its guides,
release 1.2 (R1) against release 1.3 (S1)
(``release-1.3/region_usage_1.2_grt.txt``,
``release-1.3/region_usage_1.3_grt.txt``). The landings are on M8 and M9,
which carry no signal; the extra stacks stand only at crossings over or
within 5.4 um of the remap and staging macros.

.. list-table::
   :header-rows: 1

   * - Region, layer
     - Free tracks 1.2 / 1.3
     - Guide usage 1.2 / 1.3
     - M7 columns blocked by stacks 1.2 / 1.3
   * - Ring channel 0, M5 / M6 / M7
     - 689 / 688, 640 / 640, 385 / 385
     - 28.8 / 31.2%, 27.3 / 24.5%, 10.0 / 9.5%
     - 26 / 26
   * - Ring channel 1, M5 / M6 / M7
     - 689 / 688, 640 / 640, 385 / 385
     - 26.6 / 29.1%, 12.7 / 13.9%, 4.5 / 5.4%
     - 26 / 26
   * - Crossing, M4 / M5 / M6 / M7
     - 1057 / 1057, 2021 / 2021, 1018 / 1018, 1138 / 1120
     - 65.3 / 63.9%, 18.6 / 18.4%, 25.2 / 26.3%, 5.6 / 4.7%
     - 76 / 94
   * - Whole block, overflow
     - 0 / 0
     - 37.07 / 37.27% in all
     -

The crossing loses 18 M7 columns at its north edge, where the remap banks
0 to 3 stand within 5.4 um; M7 usage there is under 5%.

The release build
-----------------

A clean clone of main at a9f9f59 with an empty build folder in /var/cache
(build S1), ``make finish``. Minutes from the stage stamps
(``release-1.3/stage_times.csv``). Release 1.2's build R1 for comparison.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes S1 (R1)
     - SS setup S1 / R1 (ps)
     - FF hold S1 / R1 (ps)
     - Notes
   * - synthesis, floorplan, placement
     - 2.4, 4.8, 13.0 (1.7, 3.0, 9.5)
     - +3.0 / +6.3 (placement)
     -
     - the floorplan's stand-in 1.27% / 1.74%; 5,320 stacks; 30 M9 and 29 M8
       landings
   * - clock tree
     - 3.8 (2.7)
     - +10.1 / -11.9
     - +9.4 / +5.3
     - skew 52.7 ps SS from placement parasitics (R1 57.9;
       ``release-1.3/cts_clock.txt``)
   * - global route
     - 30.9 (15.8)
     - -17.2 / -20.9 (TNS -54.2 / -115.0)
     - +5.5 / +0.7
     - no overflow (``release-1.3/congestion.txt``); worst path
       ``u_rx/watermark[0]`` to a packer clock gate (``u_pack/_12393_``)
   * - detailed route
     - 81.9 (62.4)
     - -20.4 / -26.2 (TNS -367.8 / -492.8)
     - -3.2 / -20.6
     - 0 router violations; 3 trunk nets off M6/M7 after round 4
       (two groups)
   * - ECO
     - stopped (45.0)
     - +10.4 / +5.7 (the stage's own timing)
     - +9.0 / +8.5
     - 96 cells one flavour faster, 152 slower, 7 hold buffers, no slew or
       capacitance miss (``release-1.3/eco_timing.txt``); the cut repair
       cleared 3 vias and 1 of 3 trunk nets; 2 trunk nets kept an M3
       piece off M6/M7 (``clock_tile_29_output`` 1.6 um at x = 50.4,
       ``clock_tile_30_output`` 1.0 um at x = 52.4, both y = 37 to 39 um;
       ``release-1.3/cut_check.txt``, ``release-1.3/eco_rules.txt``), so
       the clock-trunk rule failed and the stage stopped as it must

The finish stage, the views, the own routed reports, the scan flush and the
whole sign-off did not run on release 1.3. Both remaining trunk pieces lie
beside the VSS feed column at x = 51.68, 1 to 3 um above the end of its
M8 landing (y up to 36.6 um), where the VDD M8 strap is cut; whether the
landing made the router leave M6/M7 there was not traced. The pictures of
the ECO database are ``release-1.3/units.png``, ``routing.png`` and
``clock.png``. The worst paths as the stages wrote them are
``release-1.3/worst_grt_setup.txt``, ``worst_eco_setup.txt`` (+10.4 ps, SS) and
``worst_eco_hold.txt`` (+9.0 ps, FF).


Setup at its cause, and the slew
--------------------------------

The issue asks that the setup margin be recovered at its cause, the
packer's placement. The cause was read on R1's global route: of 372
endpoints under +20 ps, 222 run from the packer's ``beat_kept`` registers
north of the remap row east to about 520 cells of its control logic at
x = 160 to 200 um (beside the ring's pointers) and back west to the rotation
and the ring's write registers. Two development runs (folder
/var/cache/moc-p1, from R1's floorplan) moved every packer cell east of the
first ring bank into the column over that bank: global route -151.3 and
-124.3 ps at SS (R1 -20.9 ps), since the control landed in a 12 um strip at
57% cell density and the router detoured its own nets. The change was taken
out again and is not in this release; the probe's diff is
``release-1.3/probe_packer_pull.diff``. The worst global-route path of
build S1 is a different one (``u_rx/watermark[0]`` to a packer clock gate,
-17.2 ps).

The worst slew of release 1.2 (315.5 ps against 320 ps, ``u_ring/_3928_/A``)
is one BUFx12f that the global-route repair put 133 um from that OR: a fresh
global route reads the pin at 71 ps. A 100 um maximum wire length on both
global-route repairs (run 1 above) added 2,159 buffers; 120 um on the second
repair only missed the net. Neither is in this release.
``scripts/slew_near_limit.tcl`` counts pins at or above 304 ps at SS:
on release 1.2's final database with its extraction, 1 cell pin (the
315.5 ps one) and 20 macro pins (remap banks 6 and 7 ``wdata_in[36:45]``,
tied low by one TIELOx1 60 to 75 um away, up to 322.2 ps; the timer sets no
limit at macro inputs) (``release-1.3/slew_near_limit_1.2.txt``); on build
S1's ECO database with its extraction, none
(``release-1.3/slew_near_limit_1.3.txt``). The near-limit net did not recur
in S1's placement, with no change to the repair stage, so the cause is not
mended and a later placement may bring it back. The script reports a
nonzero count on release 1.2's database, its bad input.

Sign-off
--------

The whole sign-off could not run, since the build has no final database.
Sign-off's power and drop checks alone (``--only power,ir``, a
development build folder whose ``6_final.odb`` is a link to S1's
``6_eco.odb``; fill is the only difference the finish stage makes to the
grid's load) pass: power 78.5 mW on the workload, drop 1.33% VDD and 1.85% VSS
(``release-1.3/signoff_power_ir.txt``), against 2.56% and 3.18% on release
1.2. The command notes that nothing fails under the pending row of the drop,
so the row is removed. The worst VSS node is now a cell in the west strip at
(6.6, 110.2) um, the worst VDD node beside remap bank 1
(``release-1.3/drop_map_1.3.png``). The own check at the requirements'
macro powers reads 1.08% VDD and 1.31% VSS on the same database, and at the macros' Liberty
power alone 1.23% and 1.74%, which passes too (``release-1.3/ir_requirements.txt``,
``release-1.3/ir_workload.txt``). Setup and hold above are the flow's own
readings; sign-off's timing checks did not run.

Mutants
-------

The bench and its cases are no longer locked. Two new cases kill two of the
three survivors of release 1.0: ``adversarial`` now has workgroups whose
rows need one word in every bank, so no lookup loses and the rows leave one
beat a cycle, which the bench checks (mutant 15, rewrite's bank-split
compare stuck at 1, gives two cycles); ``last_beat_marks`` holds each
workgroup's records 12 beats while the next workgroup is marked (mutant 94,
the packer's ``head_valid`` stuck at 1, keeps the wrong workgroup's records).
Sign-off's mutation check: 28 of 30 and 17 of 20 (27 of 30 and 16 of 20
before).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why sign-off's bench cannot see it, and what does
   * - 8: bit 17 of a remap write inverted
     - rewrite reads bits 0 to 7 of an entry; bit 17 is read only by
       rewrite's assertion that a looked-up vertex is marked kept, which
       the mutated netlist leaves out. ``make rtl-monitors`` sees that
       assertion fire on an RTL copy with the fault.
   * - 5, 92, 100: a macro clock gate held open
     - power only. ``make rtl-monitors`` puts a monitor in every clock
       gate that fails the run when the gated clock rises after a low phase
       with the enable low; it passes on the RTL in all 11 runs and fires
       on copies with each of the three faults. Sign-off's mutation check
       runs its own bench, which does not look inside the design.
   * - 108: ``q_valid`` stuck at 1 in the remap read enable
     - the enable is raised only while the request registers are empty and
       hold stale ``q_done`` bits, so the gate follows a wider enable
       correctly; no port, read or gate check can see it

The probe ``tests/probes/post_route_swaps.tcl`` now uses the ECO's own
procedures from ``flow/eco_swaps.tcl``. On R1's ECO database it makes the
same 8 swaps as recorded for release 1.2 and reads +11.1 ps at SS after them,
as a fresh timing session with those swaps does; the -704.2 ps of the
release 1.2 record came from the probe's own copy of the procedures, and
the cause inside that copy was not found.

Open
----

* The release is not built to the end and not signed off: build S1's ECO
  stopped on two clock-trunk nets with an M3 piece off M6/M7 that the cut
  repair did not clear. The next step is to trace why the router leaves
  M6/M7 there (beside the VSS feed column's M8 landing) and to mend it in
  the cut repair or the landing, then to build from an empty folder and run
  ``signoff run --release``.
* Sign-off's drop check passes on the ECO database (1.33% / 1.85%), but
  only as a ``--only power,ir`` run; the other checks have not judged a
  release 1.3 layout. The committed views and the last whole sign-off are
  release 1.2's.
* Setup at its cause: the packer pull was tried twice and made global
  route worse (-151.3 and -124.3 ps); the flow's own ECO timing of S1 reads
  +10.4 ps at SS, which sign-off has not confirmed.
* The slew at its cause: two maximum-wire-length settings were tried in
  development runs; neither is in the flow.
* Insertion and skew over all sinks, hold buffers, SLVT share, L
  utilization and the scan flush were not measured on release 1.3 (no final
  database).
* One release build only: no twin from an empty folder this time.
* Mutants 5, 8, 92, 100 and 108 survive sign-off's mutation check; four of
  them are seen by ``make rtl-monitors``, which is not one of sign-off's
  benches.
