Release 1.1: a build that repeats
=================================

Release 1.0 does not rebuild to its figures: a clean rebuild of its flow
(81bdbcb) ended SIGNOFF FAIL (issue 13's figures, ``runs/repeat-81bdbcb.rst``).
Release 1.1 is the layout of the flow at bfba19d, built twice side by side
(builds B3 and B4), with the views committed by @VIEWS@ and the sign-off run
at @VIEWS@ on build B3 (the views are no input of any stage, so make kept every
stage of B3 at @VIEWS@).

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
   * - The cut repair's trunk round opens M2 to M5 within 0.8 um of the
       rerouted nets' own pins (was 0.3) (07e8e21)
     - The rule allows 1 um for pin access; a tile buffer's input 36 nm from
       an M5 strap had no way up within 0.3 um (build of eeee0fe)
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
5. **The ECO's leftover check seen failing**: ``tests/eco_checks/run.sh``
   finds nothing on release 1.0's ECO database and the 5 vias and the trunk
   net on its detailed-route database (``release-1.1/eco_checks.txt``).
   ``scripts/compare_builds.py`` was seen failing on the release 1.0 build
   against the a764309 build (``repeat-81bdbcb/compare_release_a764309.txt``).

The release builds
------------------

@BUILDS@

Release 1.0 against 1.1
-----------------------

@TABLE@

Sign-off
--------

@SIGNOFF@

Open
----

@OPEN@
