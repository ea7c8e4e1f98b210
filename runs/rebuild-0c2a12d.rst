Rebuild of 7b2ca7c and 0c2a12d
==============================

This layout was built by ``make signoff`` in a clean checkout with
an empty build folder, at the thread counts the Makefile pins (four for
synthesis to placement, eight after). The first stages are identical to the
development builds of ``runs/closure-89da59d.rst``: synthesis and floorplan
match the routed run of 76ee65a byte for byte, and the tree stage gave the
same 1,899 hold buffers as the development build of 89da59d.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - SS setup (ps)
     - FF hold (ps)
     - Notes
   * - synthesis, floorplan, placement
     - 2.1, 3.6, 10.0
     - 
     - 
     - 58,247 cells synthesized
   * - clock tree
     - 2.4
     - +13.8
     - +8.1
     - 1,899 hold buffers; 86 port leaves at -10.0 to +6.1 ps from the mean
   * - global route
     - 16.7
     - +8.7
     - +1.8
     - no overflow
   * - detailed route
     - 44.1
     - -21.7 (TNS -307.5)
     - -8.5
     - 0 router violations, extracted parasitics
   * - ECO
     - 18.5
     - +0.3
     - +3.1
     - 68 cells one flavour faster, 3 slower, 6 hold buffers, 5 nets
       repaired; extracted parasitics
   * - finish, views
     - 1.0, 6.6
     -
     -
     -

The ECO stage of 7b2ca7c stopped on its rule check::

    rule clock_trunk: FAIL (300 trunk nets (1169 tree cells; 870 leaf nets exempt), 1 nets with 1 segments off M6/M7 (1.11 um), ...)
      e.g. net clock_tile_63_output: M3 segment (25.560, 64.083)-(25.578, 65.196)

The trunk passed after the detailed route's three trunk rounds; the route
of the other nets then moved this tile net. The ECO's own route rewired no
trunk net. 0c2a12d added a repair to the ECO stage, in a session of its
own on the routed database: trunk nets off M6/M7 are rerouted alone with
M2 to M5 blocked outside their pins, as in the trunk rounds, and so are the
nets of router vias that stand diagonally next to a pin's own V1 cut (the
V1.S.2 class of 76ee65a). On this layout it found four such vias, all on
the CLK pins of leaf clock gates (``ICGx8DC``), and the one trunk net::

    cut repair: 4 vias next to a pin's own V1 cut and 1 trunk nets off M6/M7, 5 nets rerouted, 0 vias and 0 trunk nets left
    router violations after the trunk round: 0
    trunk nets rerouted: 5; rule clock_trunk: PASS (300 trunk nets ...)

The first ECO also left -0.1 ps of setup with swaps aimed at 0 ps. 0c2a12d
aims them at 5 ps and allows eight passes; three endpoints stayed under
5 ps and the worst ended at +0.3 ps. With 0c2a12d, make kept every stage up
to the detailed route (their inputs are unchanged) and rebuilt from the
ECO stage on.

Sign-off
--------

A whole run on this layout with the pending list and views of 0c2a12d
ended in SIGNOFF FAIL on those files alone: the rows for setup, hold, slew
and V1.S.2 found nothing to hold open, the committed views were still those
of 76ee65a (rebuilt), and ir stayed open under its 'tool:' row. Every other check
passed; the figures below are that run's. 2068bf8 removed the rows and
committed the views of this layout. Its own ``make signoff
SIGNOFF_FLAGS=--record`` was cut off before its verdict when the machine
was shut down, and the build folder was lost with the machine, so this
layout has no verdict of its own and no ``signoff.csv`` row. The release
layout was built again from an empty folder (``runs/release-1.0.rst``).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 76ee65a
     - rebuild
   * - setup, SS (ps)
     - -86.1 (24 endpoints)
     - +0.3
   * - hold, FF (ps)
     - -10.3 (8 endpoints)
     - +3.1
   * - pins over the slew limit
     - 1
     - 0
   * - DRC markers outside the stock classes
     - 1 (V1.S.2)
     - 0
   * - port-register skew, SS (ps)
     - 36.9
     - 32.5
   * - clock-pin slew, TT (ps)
     - 41.8
     - 44.9
   * - drop as sign-off judges it, VDD / VSS
     - 5.2% / 5.9%
     - 5.1% / 5.9%
   * - power (mW)
     - 118.6
     - 119.3

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 76ee65a
     - rebuild
   * - clock insertion, SS / FF (ps)
     - 320.3 / 215.3
     - 303.0 / 198.5
   * - clock skew over all 15,070 sinks, SS / FF (ps)
     - 75.2 / 58.3
     - 62.0 / 44.5
   * - hold buffers in the routed block
     - 5,175
     - 1,905
   * - static drop, requirements' macro powers, VDD / VSS
     - 2.47% / 1.96%
     - 1.46% / 1.94%
   * - SLVT share
     - 22.1%
     - 22.4%
   * - L utilization, routed
     - 54.9%
     - 54.6%
   * - cells, routed without fill
     - 67,371
     - 66,031

The rules pass (``rebuild-0c2a12d/rules.txt``): 300 trunk nets with no segment
off M6/M7, 27,089 padded cells, no shape on the 1,207 reserved M7 tracks.
The scan flush passes on all 16 chains (15,046 flops, 3,812 shifts).
``make check-views`` passes: the abstract matches the database, and the
timing models agree with flat timing within 0.5 ps at the inputs and late
outputs; their early clock-to-output is up to 18.3 ps (SS) and 10.4 ps (FF)
later than flat timing, since a model has one table an arc.

The tree's levels (``rebuild-0c2a12d/clock_levels.csv``) show where the
skew went: the tile buffers' inputs now spread 21.7 ps at SS (43.7 on
76ee65a), and the tree has fewer H-tree nodes (3, 10 and 37 against 3, 12
and 41) and tile buffers (236 against 248). We have not traced which of the
changes to the tree stage made the difference. The macro clock pins arrive 241.0 to 263.8 ps at SS, before the
flops' 241.0 to 303.0 ps.

The VDD hot spot beside remap bank 5 is gone (the tile buffers there moved
6 um off the row end). The worst VSS node, 12.2 mV (1.94%), is
``clock_trunk_3_23`` at (13.34, 119.34), beside the staging macro: the tree
stage put it 6 um clear of the macro's halo, but legalization in the crowded
strip west of the staging macros moved it back to 0.2 um from the halo. The
release build holds the rule after legalization (``runs/release-1.0.rst``).

Hold buffers by class (``rebuild-0c2a12d/hold_buffers.txt``): 1,137 on the
export port's inputs, 351 on scan shift paths (3,316 on 76ee65a), 357 on
macro inputs and 60 others. The port class is now the largest: the port
budget gives the inputs no delay at the fast corner, so each of the 1,136
input registers needs about one buffer even with its leaf at the mean
arrival.

Pictures: ``rebuild-0c2a12d/units.png`` (cells by unit), ``routing.png`` (by
layer), ``clock.png`` (the trunk).

Not run or not checked: the latency assertion on the netlists; DRC on the
396 windows that signoff does not sample; ``signoff run --release``.
