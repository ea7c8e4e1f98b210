Tree clearance after legalization (a764309), reverted by 8edf688
================================================================

The question
------------

On the rebuild of 0c2a12d (``runs/rebuild-0c2a12d.rst``) the own drop check
at the requirements' macro powers read 1.94% on VSS against 2%, worst at the
H-tree buffer ``clock_trunk_3_23`` at (13.34, 119.34). The tree stage had
put it 6 um clear of the staging macro's halo; legalization moved it back.
a764309 holds the trunk, tile and root buffers clear after legalization
(``flow/clearance.tcl``): a buffer left in a keep-out goes to the nearest
clear site, is held there while the rest is legalized, and stays locked
through the tree stage's repairs; the global-route stage checks again, and a
stage fails if one is left. ``make clearance`` tested the procedure on a
placed database (two test buffers moved out of keep-outs, one left alone,
and a failure with keep-outs 400 um wide).

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of a764309 with
an empty build folder, at the Makefile's thread counts
(``clearance-a764309/stage_times.csv``: synthesis 2.6, floorplan 3.8,
placement 12.1, tree 3.2, global route 22.1, detailed route 49.0, ECO 29.1,
finish 1.5, views 9.1 minutes; the release build ran beside it on the same
machine).

The tree stage moved 27 buffers (``clearance-a764309/tree_clearance_cts.txt``),
most by less than one site, since the tree had put them exactly on a
keep-out's edge; seven by 5 to 10 um: ``clock_trunk_3_23`` to x = 8.05 um,
two tile buffers east of the staging macros, and the buffers in the 9.5 um
channels between remap banks, whose keep-outs overlap so that the tree's own
placement could not clear them. None was left after the global route's
legalization.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - FF hold (ps)
     - Notes
   * - clock tree
     - +10.1
     - +7.1
     - 2,073 hold buffers (1,899 on the same placement without the hold)
   * - global route
     - -4.6
     - +1.7
     - no overflow
   * - detailed route
     - -36.8 (TNS -1,156.8)
     - -10.3
     - 0 router violations
   * - ECO
     - +2.9
     - +3.0
     - 49 cells one flavour faster, 5 slower, 9 hold buffers; cut repair of
       5 vias and 2 trunk nets off M6/M7 (``clock_trunk_3_4_output``,
       ``clock_tile_80_output``), 0 left, 0 router violations after the
       trunk round

Routed clock (``clearance-a764309/clock.txt``): insertion 305.1 ps SS and
200.6 ps FF, skew 61.2 and 45.2 ps over all 15,070 sinks; 2,082 hold
buffers in the routed block.

Sign-off (``clearance-a764309/signoff.txt``): SIGNOFF FAIL, 28 checks
passing, ir open under its 'tool:' row, and routing failing on two markers::

    fail rules/Corner_Spacing/M4: 2 in .../routing/violations.txt: clock_tile_80_output and u_pack/net16311 at 92.904 52.596 um, clock_trunk_3_4_output and u_pack/_00632_ at 63.858 33.060 um

Both are between a trunk net that the ECO's cut repair rerouted and a signal
wire. In that repair round every other net is held as a special net, and the
router's own check after the round found no violation
(``clearance-a764309/cut_repair.txt``); sign-off's checker, run afresh, finds
corner spacing on M4 against the held wires. The rebuilds of 7b2ca7c and of
2068bf8 each rerouted one trunk net in the same round and passed routing, so
the round can leave such a marker on any run; this run is the first that
showed it.

The own drop check (``clearance-a764309/ir_requirements.txt``) read 1.39%
VDD and 1.97% VSS, against 1.47% and 1.94% on the release build of 2068bf8.
The worst VSS node is now ``clock_tile_113`` at (8.05, 100.98), one of the
buffers that the hold moved towards the die's west edge
(``clearance-a764309/ir_worst_vss.txt``): the whole strip between the west
edge and the staging macros is fed weakly on VSS, not only the 6 um beside
the macro's halo.

Pictures: ``clearance-a764309/units.png`` (cells by unit) and
``clearance-a764309/clock.png`` (the trunk) of this build's final database.

Decision
--------

The hold did not lower the VSS drop, and its build failed routing through
the cut repair, so 8edf688 took it out of the flow and the release is the
build of 2068bf8 (``runs/release-1.0.rst``). What the next attempt needs:
tree buffers kept out of the strip west of the staging macros as a whole,
or a VSS strap in that strip, judged by the own drop check; and a cut-repair
round that checks its result against the held wires (or reroutes the signal
wire instead) before it is spliced back.
