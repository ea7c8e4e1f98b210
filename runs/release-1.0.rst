Release 1.0: the build of 2068bf8 from an empty folder
======================================================

The release layout was built by ``make signoff SIGNOFF_FLAGS=--record`` in
a clean checkout of 2068bf8 with an empty build folder, at the thread
counts the Makefile pins (four for synthesis to placement, eight after);
every stage was built by make in that folder. The clearance experiment of
a764309 ran beside it on the same machine (``runs/clearance-a764309.rst``).
The stages' inputs at 2068bf8 are those of the rebuild of 7b2ca7c and
0c2a12d (``runs/rebuild-0c2a12d.rst``), and the flow at ccc31c4 has them
again after the revert of a764309 (8edf688): make kept every stage of this
build when the checkout moved to ccc31c4.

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
     - 2.1, 3.4, 10.9
     -
     -
     - 58,247 cells synthesized
   * - clock tree
     - 2.9
     - +13.8
     - +8.1
     - 1,899 hold buffers; 86 port leaves, -10.0 to +6.1 ps from the mean
       arrival (``release-1.0/port_leaves.txt``)
   * - global route
     - 21.9
     - -38.0 (TNS -63.7)
     - +0.5
     - no overflow (``release-1.0/congestion.txt``)
   * - detailed route
     - 50.8
     - -25.9 (TNS -889.0)
     - -6.4
     - 0 router violations, extracted parasitics
   * - ECO
     - 10.7
     - +5.9
     - +1.5
     - 78 cells one flavour faster, 2 slower, no hold buffer; cut repair of
       5 vias and 1 trunk net off M6/M7, 0 left (``release-1.0/cut_repair.txt``)
   * - finish, views
     - 0.9, 6.5
     -
     -
     -

Up to the clock tree this build gives the same figures as the rebuild of
7b2ca7c (1,899 hold buffers, +13.8 and +8.1 ps at the tree), but the global
route does not: -38.0 ps at SS here against +8.7 ps
there, from the same inputs at the same thread count. The repair in that
stage had reached +10.0 ps on the routes before its last incremental route
(``logs/5_grt.log`` of the build), so it is that route which differs from
run to run. Its worst path here was a ring read into ``clip_rec_data``
through long wires; after the detailed route the worst was the same class,
and the ECO's flavour swaps closed both corners. A later rebuild of this
commit can therefore end with other slacks; this one is the release.

Sign-off
--------

The first whole run (in the same ``make signoff``) ended SIGNOFF FAIL on
``rebuilt`` alone: the committed views were those of the rebuild of
0c2a12d. Every other check passed, ir stayed open under its 'tool:' row.
ccc31c4 committed this build's views. In the checkout moved to ccc31c4,
``make signoff SIGNOFF_FLAGS=--record`` kept every stage and reran the own
reports, but its sign-off process was killed by the kernel for want of
memory (about 12 GB resident), since ``signoff run --release`` had been
started beside it. The release run finished alone: SIGNOFF FAIL, 30 checks
passing, ir failing, as the release bars allow no open row
(``release-1.0/release.txt``). ``signoff run signoff/moc.toml --record``
then ran alone, followed by ``make ir-spec``, and gave SIGNOFF OPEN
(``release-1.0/signoff.txt``; ``runs/signoff.csv``). The worst-path
excerpts (``release-1.0/worst_setup_ss.txt``, ``worst_hold_ff.txt``) are
from sign-off's reports of the first run on this build; the last run gave
the same slacks (+5.853 ps setup, +1.501 ps hold).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 76ee65a
     - release
   * - setup, SS, func and capture (ps)
     - -86.1 (24 endpoints)
     - +5.9, ``u_pack/allocated[0]`` to the enable of a packer clock gate
       (``release-1.0/worst_setup_ss.txt``)
   * - hold, FF, every mode (ps)
     - -10.3 (8 endpoints)
     - +1.5, ``u_rewrite/q_fresh[3]`` to the scan input of
       ``u_rewrite/r_res[43]`` (``release-1.0/worst_hold_ff.txt``)
   * - pins over the slew limit
     - 1
     - 0 (worst 266.9 ps at SS)
   * - capacitance, worst (fF)
     -
     - 19.0 at FF (limit 23.0)
   * - DRC markers outside the stock classes
     - 1 (V1.S.2)
     - 0
   * - port-register skew, SS (ps)
     - 36.9
     - 33.3 (limit 45.5)
   * - clock-pin slew, TT (ps)
     - 41.8
     - 39.4 (limit 60)
   * - drop as sign-off judges it, VDD / VSS
     - 5.2% / 5.9%
     - 5.1% / 5.9%
   * - power on the workload (mW)
     - 118.6
     - 119.3

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 76ee65a
     - release
   * - clock insertion, SS / FF (ps)
     - 320.3 / 215.3
     - 305.3 / 198.6 (``release-1.0/clock.txt``)
   * - clock skew over all 15,070 sinks, SS / FF (ps)
     - 75.2 / 58.3
     - 61.3 / 42.4
   * - hold buffers in the routed block
     - 5,175
     - 1,899 (``release-1.0/hold_buffers.txt``)
   * - static drop, requirements' macro powers, VDD / VSS
     - 2.47% / 1.96%
     - 1.47% / 1.94% (``release-1.0/ir_requirements.txt``)
   * - the same with sign-off's workload macro powers (must fail)
     -
     - 4.51% / 5.22%, fails (``release-1.0/ir_workload.txt``)
   * - SLVT share
     - 22.1%
     - 22.4%
   * - L utilization, routed
     - 54.9%
     - 54.6%
   * - cells, routed without fill
     - 67,371
     - 65,991

The rules pass (``release-1.0/rules.txt``): 300 trunk nets with no
segment off M6/M7, 27,089 padded cells, no shape on the 1,207 reserved M7
tracks. The scan flush passes on all 16 chains (15,046 flops, 3,812
shifts). ``make check-views`` passes (``release-1.0/abstract.txt``,
``release-1.0/model.txt``): the abstract matches the database, and the
timing models agree with flat timing within the check's 2 ps at the inputs
and late outputs; their early clock-to-output is later than flat timing, as
the integration notes say, since a model has one table an arc.

Hold buffers by class: 1,137 on the export port's inputs, 347 on scan shift
paths, 357 on macro inputs, 58 others. The ECO added none: its flavour
swaps closed FF hold.

The worst VSS node of the own drop check is ``clock_trunk_3_23`` at
(13.34, 119.34), in the strip between the die's west edge and the staging
macros, as on the rebuild of 0c2a12d. Moving the tree's buffers within
that strip does not lower it (``runs/clearance-a764309.rst``); the margin is
0.06 points.

Pictures: ``release-1.0/units.png`` (cells by unit), ``routing.png`` (by
layer), ``clock.png`` (the trunk).

Not run or not checked: the latency assertion on the netlists; DRC on the
396 windows that signoff does not sample.

Correction
----------

The paragraph above on the global route is wrong in one point: the tree
databases of this build and of the rebuild of 7b2ca7c were not shown to be
equal, only their figures. Run twice side by side on this build's own
``4_cts.odb``, the global-route stage gave the same database at each of
its 18 steps and -38.0 ps both times; the builds first differ at the
placement's ``optimize_mirroring`` (``runs/repeat-81bdbcb.rst``).
