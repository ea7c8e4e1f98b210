Release 1.1: a build that repeats
=================================

Release 1.0 does not rebuild to its figures: a clean rebuild of its flow
(81bdbcb) ended SIGNOFF FAIL (issue 13's figures, ``runs/repeat-81bdbcb.rst``).
Release 1.1 is the layout of the flow at 5a6ae30, built twice side by side
(builds B3 and B4), with the views committed by b4503b8 and the sign-off run
at b4503b8 on build B3 (the views are no input of any stage, so make kept every
stage of B3 at b4503b8).

What changed since release 1.0, and why
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Change (commit)
     - Cause, and the run that showed it
   * - Every openroad session without address randomization (``setarch -R``
       in the Makefile); no ``optimize_mirroring`` in placement and tree
       (eeee0fe)
     - Two builds of one flow first differed at ``optimize_mirroring``, by
       one mirrored flop; given one tree database, the global route repeated
       at every step (``runs/repeat-81bdbcb.rst``)
   * - The detailed route stage stops on router violations (eeee0fe)
     - It used to write them in its report and go on
   * - The ECO repairs slew and capacitance misses in its round
       (``repair_design``), and stops on any left (eeee0fe)
     - The clean rebuild of 81bdbcb left a ring repeater at 347.4 ps
       against 320 and went on to GDS
   * - ECO hold target of 9 ps at FF: flavour swaps first, hold buffers only
       for what they leave (eeee0fe)
     - Release 1.0 signed off with +1.5 ps of hold; the cluster's flat timing
       reads hold inside a block 4 to 6 ps worse than the block alone (the
       asap7 notes of signoff's closing help), plus 3 ps for the reroute of
       split nets
   * - The ECO ends with a route of the whole database, the router's own
       check of the cut repair's merged result, then the repair's own check
       again (vias next to a pin's own V1 cut, trunk nets off M6/M7); the
       stage stops on any marker, via or trunk net left (eeee0fe)
     - The cut repair's trunk round holds every other net as special wires,
       against which the router does not check every rule: two
       corner-spacing markers in the clean rebuild of 81bdbcb and on
       a764309, none in the round's own report
   * - The cut repair's trunk round opened M2 to M5 within 0.8 um of the
       rerouted nets' own pins (07e8e21), and again 0.3 um (5a6ae30)
     - At 0.8 um, in the builds of bfba19d, the round joined
       clock_trunk_3_6_output's driver and a tile buffer 1.2 um above it
       by a 1.46 um M3 wire through both windows, beyond the 1 um the rule
       allows (``release-1.1/trunk_rule_cut_repair_bfba19d.txt``)
   * - Trunk round 4 in the detailed route stage: the nets still off M6/M7
       after round 3, with 0.8 um windows around their own pins alone
       (bfba19d)
     - In the builds of eeee0fe, clock_trunk_3_19_output stayed on M4 and M5
       after round 3 with a spacing marker against the strap; 0.8 um windows
       at every pin (07e8e21) left 51 nets off after round 1 and 45 after
       round 2, against 11 and 1 at 0.3 um
   * - The ir row of ``signoff/pending`` says that the command has no setting
       that makes a macro's power a given figure (eeee0fe)
     - Issue 13, item 5

Runs that decided something
---------------------------

1. **Builds of eeee0fe, side by side from empty folders** (B1, B2). Every
   output equal up to the trunk rounds of the detailed route
   (``release-1.1/compare_eeee0fe.txt``: synthesis, floorplan, placement,
   tree, global route, route guides, trunk rounds 1 to 3 byte for byte;
   the trunk rounds' reports equal too). Tree: SS setup +12.0 ps, FF hold
   +9.6 ps (``release-1.1/cts_timing.txt``); global route: SS setup
   +9.2 ps, FF hold +0.5 ps, where release 1.0 read -38.0 ps
   (``release-1.1/grt_timing.txt``). Both left clock_trunk_3_19_output off
   M6/M7 after round 3, with an M5 spacing marker against a supply strap
   (``release-1.1/trunk_rule_eeee0fe.txt``,
   ``release-1.1/trunk_drc_3_eeee0fe.txt``). Both were stopped in the main
   route, since their ECO would have stopped on the net.
2. **07e8e21** (0.8 um windows at every trunk pin), on B1's global route:
   51 trunk nets off M6/M7 after round 1 and 45 after round 2
   (``release-1.1/trunk_rounds_07e8e21.txt``); stopped.
3. **Round 4 alone** on B1's round-3 database: clock_trunk_3_19_output
   rerouted with 0 router violations, and the clock-trunk rule passes on
   the result (``release-1.1/trunk_round4_probe.txt``).
4. **The ECO of eeee0fe on release 1.0's detailed-route database**: SS setup
   +5.9 ps, FF hold +9.0 ps (was +1.5), 78 cells one flavour faster and 82
   slower, 1 hold buffer; the cut repair's 5 vias and 1 trunk net repaired;
   the final route found 0 violations and the check 0 vias and 0 trunk nets
   (``release-1.1/eco_probe_timing.txt``, ``eco_probe_cut_repair.txt``).
   The trunk round's own report had a short against its blockages
   (``eco_probe_trunk_round_drc.txt``), which the final route did not find.
5. **Builds of bfba19d** (B3, B4, from copies of B1's first five stages):
   the detailed route identical in both (``release-1.1/compare_bfba19d_to_drt.txt``:
   every output up to ``6_drt`` equal, the SPEF's date line left out), trunk
   round 4 left no net off M6/M7, 0 router violations. In the ECO, the cut
   repair's trunk round (0.8 um windows) left clock_trunk_3_6_output off
   M6/M7 in both (``release-1.1/cut_repair_bfba19d.txt``), on which the stage
   would have stopped; both were stopped there, and the ECO was run again
   at 5a6ae30 on the same detailed route.
6. **The ECO's leftover check seen failing**: ``tests/eco_checks/run.sh``
   finds nothing on release 1.0's ECO database and the 5 vias and the trunk
   net on its detailed-route database (``release-1.1/eco_checks.txt``).
   ``scripts/compare_builds.py`` was seen failing on the release 1.0 build
   against the a764309 build (``repeat-81bdbcb/compare_release_a764309.txt``).

The release builds
------------------

``make views routed-report scan-flush check-views pictures`` in two clean
checkouts of the flow (B3 and B4, side by side on this machine, each with its
own build folder in /var/cache), at the Makefile's thread counts. Both build
folders began with copies of the synthesis, floorplan, placement, tree and
global-route stages of B1 (builds of eeee0fe from empty folders, run 1
above, in which B1 and B2 were equal byte for byte); no input of those
stages changed since eeee0fe, so make kept them. Their detailed route ran
at bfba19d (run 5) and was kept at 5a6ae30, whose changes touch only the
ECO's cut repair; the ECO, finish and views ran at 5a6ae30. Minutes are
B3's (``release-1.1/stage_times.csv``); B4's figures are equal.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - SS setup (ps)
     - FF hold (ps)
     - Notes
   * - synthesis, floorplan, placement
     - 2.4, 3.3, 12.1 (in B1)
     -
     -
     - 58,247 cells synthesized
   * - clock tree
     - 3.1 (in B1)
     - +12.0
     - +9.6
     - 86 port leaves, 28 delayed, -11.1 to +5.9 ps from the mean arrival
       (``release-1.1/port_leaves.txt``)
   * - global route
     - 18.2 (in B1)
     - +9.2
     - +0.5
     - no overflow (``release-1.1/congestion.txt``)
   * - detailed route
     - 96.8 (beside B4)
     - -11.7 (TNS -66.5)
     - -11.0
     - 11 trunk nets off M6/M7 after round 1, 1 after rounds 2 and 3, none
       after round 4; 0 router violations
   * - ECO
     - 41.5
     - +7.6
     - +9.0
     - 47 cells one flavour faster, 75 slower, 4 hold buffers; one route
       stopped on DRT-1231 (``scan_enable_0_469`` taken up, routed on the
       second attempt); cut repair of 1 via and 4 trunk nets off M6/M7,
       none left; the final route found 0 violations, the check 0 vias and
       0 trunk nets (``release-1.1/eco_timing.txt``,
       ``release-1.1/cut_repair.txt``, ``release-1.1/cut_check.txt``)
   * - finish, views
     - 1.1, 8.8
     -
     -
     -

Own measures of the final database (``make routed-report``, B3): insertion
301.8 ps SS and 195.7 ps FF, skew 61.6 ps and 42.9 ps over 15,070 sinks
(``release-1.1/clock.txt``); 1,889 hold buffers, 1,138 of them on the export
port's inputs (``release-1.1/hold_buffers.txt``); SLVT 22.4%; L utilization
54.6%; 65,957 cells; the three rules pass (``release-1.1/rules.txt``).

``scripts/compare_builds.py`` on the two build folders
(``release-1.1/compare.txt``): all 39 outputs equal, from the synthesized
netlist to the views, the route guides, the trunk rounds' databases, the
SPEF (its date line left out), the ECO's databases and reports, the final
database, DEF, netlists and the own reports; the two GDS files are equal by
``strmcmp``. Exit 0.

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (2068bf8, sign-off of ccc31c4)
     - Release 1.1 (5a6ae30, sign-off of b4503b8)
   * - Two builds of one commit
     - differ from placement on (``runs/repeat-81bdbcb.rst``)
     - 39 of 39 stage outputs of the two builds equal, the GDS included
   * - Global route, SS setup
     - -38.0 ps
     - +9.2 ps
   * - Detailed route, SS setup / FF hold
     - -25.9 / -6.4 ps
     - -11.7 / -11.0 ps
   * - Sign-off setup at SS (func, capture)
     - +5.9 ps
     - +7.6 ps
   * - Sign-off hold at FF (every mode)
     - +1.5 ps
     - +9.0 ps
   * - ECO: faster / slower cells, hold buffers
     - 78 / 2, 0
     - 47 / 75, 4
   * - Hold buffers in all
     - 1,899
     - 1,889
   * - Clock insertion SS / FF (own, all sinks)
     - 305.3 / 198.6 ps
     - 301.8 / 195.7 ps
   * - Clock skew SS / FF (own, all sinks)
     - 61.3 / 42.4 ps
     - 61.6 / 42.9 ps
   * - Clock-pin slew at TT
     - 39.4 ps
     - 40.2 ps
   * - Port-register skew at SS
     - 33.3 ps
     - 33.9 ps
   * - Worst slew / capacitance
     - 266.9 ps / 19.0 fF
     - 283.7 ps / 18.7 fF
   * - Power on the workload
     - 119.3 mW
     - 119.3 mW
   * - Own drop at the requirements' powers, VDD / VSS
     - 1.47% / 1.94%
     - 1.44% / 1.93%
   * - Sign-off drop, VDD / VSS
     - 5.1% / 5.9%
     - 5.1% / 5.9%
   * - Cells routed, SLVT share, L utilization
     - 65,991, 22.4%, 54.6%
     - 65,957, 22.4%, 54.6%
   * - Trunk nets
     - 300
     - 297
   * - Sign-off verdict
     - SIGNOFF OPEN (ir, 'tool:' row)
     - SIGNOFF OPEN

Sign-off
--------

In the checkout of B3 moved to b4503b8 (views committed; make kept every
stage), ``signoff run signoff/moc.toml --record`` ran the whole sign-off on
B3's build alone on the machine's sign-off memory (B4 had finished), then
``make ir-spec``. SIGNOFF OPEN: 29 checks pass, ir is open under its
'tool:' row (``release-1.1/signoff.txt``; figures in ``runs/signoff.csv``).
Setup +7.6 ps at SS in func and capture (``release-1.1/worst_setup_ss.txt``),
hold +9.0 ps at FF in func, capture and shift
(``release-1.1/worst_hold_ff.txt``, a shift path in the record queue);
routing passes with 0 router violations, DRC and LVS pass; electrical
passes (slew 283.7 ps worst at FF, capacitance 18.7 fF); clocks pass
(clock-pin slew 40.2 ps at TT, port-register skew 33.9 ps at SS); rebuilt
passes on the committed views. The own drop check at the requirements'
powers reads 1.44% VDD and 1.93% VSS (``release-1.1/ir_requirements.txt``),
and at sign-off's workload macro powers it fails (4.51% and 5.22%), as it
must. ``signoff run --release`` was not run on this layout.

Open
----

* ir: the pending row 'tool:' stands; the own check is the figure the
  requirement is judged by.
* Neither release build started from an empty folder (see The release
  builds). B1 and B2 showed the first five stages repeat from empty
  folders; B3 and B4 showed the rest repeats from one global route.
* Item 3 (b) of issue 13, the ring's read path: not changed. The ECO now
  repairs a slew miss on it and stops if one is left; no placement or RTL
  change of the select and output registers was tried.
* Item 4 of issue 13: hold at FF reaches the 6 ps from the ECO's flavour
  swaps and 4 hold buffers (target 9 ps), not from a change of the tree,
  the scan chain order or the port leaves. Skew over all sinks is 61.6 ps at
  SS, 0.3 ps more than release 1.0's 61.3 ps (insertion 301.8 against
  305.3 ps).
* The likely cause of the placement's difference (an address-keyed table in
  ``optimize_mirroring``) is read from the tool's public source and not
  reproduced outside the placement session; the flow leaves the step out
  and runs without address randomization, and the builds above repeat.
* The detailed route stage takes 97 minutes with a second build beside it
  (four trunk rounds), the ECO 42 minutes (two routes of the whole database
  and one stopped on DRT-1231).
