Release 1.0 does not rebuild: where two builds of one flow first differ
========================================================================

The failed clean rebuild
------------------------

This record does not repeat the clean rebuild of 81bdbcb (release 1.0's
flow, stage inputs as at 2068bf8). Its figures are those that issue 13 gives
for `make signoff` in a fresh clone with an empty build folder, at the
Makefile's thread counts (142 minutes, SIGNOFF FAIL):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (runs/release-1.0.rst)
     - Clean rebuild of 81bdbcb (issue 13)
   * - Clock tree, SS setup / FF hold
     - +13.8 / +8.1 ps
     - +13.8 / +8.1 ps
   * - Global route, SS setup
     - -38.0 ps
     - -35.3 ps, TNS -112.9 ps
   * - Detailed route, SS setup / FF hold
     - -25.9 / -6.4 ps
     - -28.7 / -6.2 ps
   * - ECO, SS setup / FF hold
     - +5.9 / +1.5 ps
     - +5.0 / +0.2 ps, one slew violation before and after
   * - Cut repair
     - 0 vias left, 1 router violation in the trunk round's own report
     - 2 router violations in the trunk round's own report, and the stage went on
   * - Sign-off
     - SIGNOFF OPEN (ir, 'tool:' row)
     - SIGNOFF FAIL: routing (M3 and M5 corner spacing between trunk nets
       rerouted by the cut repair and signal nets), drc (M3.S.6),
       electrical (u_ring/wire12070/A 347.4 ps against 320 at SS), rebuilt

Both routing markers of the rebuild lie on trunk nets that the cut repair
rerouted while it held every other net as special wires, the class seen on
a764309 (runs/clearance-a764309.rst).

Where the two builds first differ
---------------------------------

Three probes, run on this machine in the session of eeee0fe's parent
(81bdbcb), from the builds kept in /var/cache (the release build of 2068bf8,
and the build of a764309, whose synthesis, floorplan and placement stages have
the same inputs as 2068bf8's: the stamps 1_synth, 2_floorplan and 3_place are
equal).

1. Synthesis and floorplan: ``1_synth.v`` and ``2_floorplan.odb`` of the two
   builds are byte for byte equal (MD5 6fc39d60... and 8245d6e3...).

2. Placement: ``3_place.odb`` differs (MD5 2e578dd0... and 97911c5e...).
   Their DEFs differ in one line (``repeat-81bdbcb/place_def_diff.txt``): the
   flop ``u_rx/record_data[12]`` at (1.404, 131.490) um is FS in one and S in
   the other. The stage logs (``repeat-81bdbcb/place_log_diff.txt``) agree on
   every figure up to ``optimize_mirroring``, which mirrored 13,356 cells in
   one build and 13,357 in the other (HPWL 626,302.2 and 626,302.3 um); the
   global route estimate after it then differs by one track of M2. Global
   placement (4 threads), scan stitch, repair and legalization gave equal
   figures in both.

   In the tool's public source (dpl, OptMirror), read here and not the
   installed build's, the net boxes are held in a table keyed by net
   addresses (``std::unordered_map<dbNet*, NetBox>``), and an older version
   flips a cell when the flip does not lengthen its nets, ties included, one
   candidate after another with the boxes updated as it goes. Addresses change
   from session to session with address randomization, and with them the
   order of such a table. Run alone on a placed database (four sessions with
   randomization and four without, after putting every mirrored cell back), it
   gave the same result each time, so the probe did not reproduce the
   difference outside the placement session: the order effect stands as the
   likely cause, not a proven one.

3. Global route from one tree database: the global-route stage of 81bdbcb,
   copied with a checkpoint after each of its 18 steps
   (``tests/repeat/make_grt_probe.py`` writes the copy; each checkpoint is the
   MD5 of the DEF and of the route guides), run on the release build's
   ``4_cts.odb`` twice side by side at 8 threads (A, B) and twice at 1
   thread (C, D; stopped after checkpoint 6 to free the cores).
   ``repeat-81bdbcb/grt_checkpoints.csv``: A and B agree at every checkpoint,
   C and D agree with them up to checkpoint 6, and both 8-thread sessions
   end at SS setup -38.0 ps, TNS -63.7 ps, FF hold +0.5 ps
   (``grt_A_timing.txt``, ``grt_B_timing.txt``), which is the release
   build's own global-route figure. The global route does not cause the
   spread: given the same tree database it repeats, and the -35.3 ps of the
   clean rebuild came from a different tree database, which came from a
   different placement.

What changed (eeee0fe)
----------------------

* ``optimize_mirroring`` is taken out of the placement and tree stages (0.5%
  of wirelength in each).
* Every openroad session of the Makefile runs under ``setarch -R`` (address
  randomization off; the sessions that a stage starts inherit it), so that
  any other table keyed by object addresses is walked in one order in every
  build.
* Thread counts were already pinned: 4 up to placement, 8 from the tree on,
  8 in the detailed router whatever the session was given.

Whether this is enough is shown by two builds of one commit from empty
folders, side by side (runs/release-1.1.rst).
