Release 1.5.1: the copy check in scan shift, and placement's dont-use list
=========================================================================

Release 1.5.1 repairs two faults of release 1.5 and rebuilds the layout
from empty folders. Builds A and B ran side by side at 69cf2fd
(MOC_THREADS 4, BE_THREADS 8); the commits after it change the bench, the
cases, documents and records, none of them a stage input (``git diff
69cf2fd -- rtl flow constraints scripts Makefile`` is empty at the commit
that lands this record). Excerpts are in ``release-1.5.1/a/``.

What changed
------------

**The head-select copy check in scan shift (2e1f354).** Each
``moc_head_select`` copy is clocked through a gate whose test enable is
``scan_en``, so in shift the copy rotates at every edge while
``store_read``, which is not behind that gate, holds. The assertion in
``moc_xbus`` compared them at every edge with the leaf reset high and
stopped every RTL simulation at the second shift edge. A flag set by
``scan_en`` and cleared by the leaf reset now holds the check off until
the reset has loaded both. The flag drives only the assertion, so
synthesis removes it: the netlist has the same cells by type, and only
two nets in ``moc_xbus`` are numbered the other way round and one AND2
written in another place (a trial synthesis of df266ad against the mend,
101 diff lines). No other assertion or monitor compares state behind a
``scan_en``-gated clock with state outside it: the 24 macro gates clock
models that change only on their port enables, which shift does not
touch in the RTL, and the wrapper checks compare enables.

The bench gains a case line ``S`` (idle cycles, shift edges, capture
cycles, rounds, reset length). ``reset_sweep`` now opens with 10 idle
cycles, three rounds of 20 shift edges at 10 ns and 2 capture cycles, and
a reset of four cycles, then plays its segments (78eda44, 465ec5d). It is
not a thirteenth run because sign-off allows twelve. On df266ad's
``moc_xbus`` the run stops at 28 ns:

::

   [28000] %Error: moc_xbus.sv:146: Assertion failed in moc_tb.dut.u_xbus.unnamedblk1:
   moc_xbus: head select copy 0 differs from the read pointer

On the mended RTL every run passes, and ``make trace-compare`` finds all
runs identical at every port to release 1.1 (5a6ae30, eleven runs) and to
release 1.4's patched copy (8942f18, twelve runs), ``reset_sweep`` with
its scan rounds included, since those releases have no copies (CI trial
of 465ec5d).

**Placement's dont-use list (69cf2fd).** ``flow/place.tcl`` matched
``DONT_USE_CELLS`` on the raw ``flow/orfs/config.mk`` and took its first
line only, which ends in a backslash and leaves out
``BUFx*_ASAP7_75t_SL``. Placement's port buffering, ``repair_design`` and
``repair_timing`` could therefore use the SLVT buffers that the Vt plan
bars. Every stage now reads the list through ``moc_dont_use_cells`` in
``flow/setup.tcl``, which joins continued lines and stops on a list that
still holds a backslash (seen failing with a space put after the first line's
backslash, the file then restored). Placement, the tree,
global route and the ECO log the list they apply:

::

   place: dont-use cells *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN*    BUFx*_ASAP7_75t_SL

On build A the placed database holds no SLVT buffer, and the tree adds
400 (the tree's own clock cells, SLVT by design, and 6 leaf delay
buffers of the tree). The ECO's flavour swaps may take a buffer to SLVT
and took 44. ``flow/orfs/config.mk`` became an input of every own stage.

The builds
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes A
     - SS setup (ps)
     - FF hold (ps)
     - Notes
   * - synthesis, floorplan, placement
     - 2.3, 4.6, 14.1
     - +3.5 (func, placement parasitics)
     -
     - SLVT 15.7% of 63,571 cells, no SLVT buffer
   * - clock tree
     - 3.4
     - +9.0
     - +7.0
     -
   * - global route
     - 24.2
     - -4.3
     - +4.0
     - no overflow, usage 36.82% (``congestion.txt``)
   * - detailed route
     - 73.7
     - -16.4
     - -16.9
     - 0 router violations
   * - ECO
     - 38.8
     - +11.3 (the stage's own timing)
     - +8.7
     - 124 cells one flavour faster, 175 slower, 3 select buffers one
       size up, 218 hold buffers; 0 router violations (``eco_timing.txt``)
   * - finish, views
     - 1.5, 10.0
     -
     -
     -

The stages ran slower than release 1.5's (73.7 against 46.2 minutes of
detailed route), with builds A and B and a CI trial sharing the machine.
``scripts/compare_builds.py`` finds 49 of 50 stage outputs of A and B
equal, the GDS and the three mode SDCs included
(``release-1.5.1/compare_a_b.txt``); the fiftieth, the trunk-window
report, was written only in A (``make trunk-windows`` passes there). B's
clock tree, global route and first two trunk rounds ran a second time at
4 threads by mistake (a ``make trunk-windows`` with ``BE_THREADS=4``),
were compared in that state and were equal too; its detailed route was
stopped before it ended, so B's drt stamp is gone.

Per-group worst paths at SS in ``func`` (``scripts/group_paths.tcl``,
``group_paths_*.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - place
     - grt
     - drt
   * - pop: ``u_pack`` gate clones ``_12309_``
     - above +85.7 (not among the 30 worst groups)
     - -16.2
     - -14.2
   * - pop: the copies' gate enables
     - +4.9
     - +0.3
     - -11.6
   * - placement: ``u_ring/write_data``
     - +18.8
     - +4.1
     - -13.6
   * - select: ``u_pack/beat_data`` (2,048)
     - above +85.7
     - above +46.3
     - +199.4 (worst start ``scan_in[1]``)

The select class stays above the +100 ps target at the detailed route.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on build A ran the own checks and
``signoff run signoff/moc.toml --record``: SIGNOFF PASS, 30 checks
passing, frozen, antenna, levels and record not applicable
(``release-1.5.1/a/signoff_record.txt``). ``signoff run signoff/moc.toml
--release``, run once after it on the same build, ends SIGNOFF PASS: 31
checks passing, the record check 16 of 16 against ``runs/signoff.csv``
(``release-1.5.1/a/signoff_release.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5.1 (build A of 69cf2fd)
     - Release 1.5 (build A of c87d198)
   * - SS setup, sign-off
     - +6.2 ps (``clip_tri_ready`` to ``u_rewrite/_19665__clone_2/ENA``)
     - +13.7 ps
   * - FF hold, sign-off
     - +9.0 ps
     - +8.0 ps
   * - Power on the workload at SS
     - 77.6 mW
     - 77.7 mW
   * - Drop, sign-off / requirements' powers
     - 1.36%, 1.80% / 1.04%, 1.25%
     - 1.33%, 1.79% / 1.03%, 1.22%
   * - Clock-pin slew at TT, port-register skew at SS
     - 46.2 ps, 33.9 ps
     - 50.1 ps, 35.9 ps
   * - Worst slew, pins within 5% of 320 ps
     - 311.7 ps; 14 pins, all on one select net behind BUFx16f_L
       (``u_xbus/g_head[3].u_select/g_select[2]``)
     - 312.4 ps; 1 pin
   * - Insertion, skew over all sinks, SS
     - 313.5, 66.7 ps (15,227 sinks)
     - 311.2, 64.7 ps
   * - SLVT share
     - 16.3% (16.5% without spares)
     - 16.4%
   * - L utilization
     - 54.7%
     - 54.6%
   * - Cells routed (without spares), hold buffers
     - 69,428 (68,278), 2,387
     - 69,304 (68,154), 2,353
   * - gatesim, DRC, LVS, rules, scan flush
     - 24 of 24; pass; pass; pass; 16 chains, 15,203 flops
     - the same

The SLVT share is nearly unchanged (16.3% against 16.4%). How many SLVT
buffers release 1.5's placement had inserted was not counted, since its
databases are gone; the share now no longer rests on what placement
happened to choose.

**Setup.** The worst path is the input port ``clip_tri_ready`` through
its port buffer (a BUFx2 of RVT, 69 ps into 17 fF), three gates and two
repair buffers to the enables of 13 of rewrite's output clock-gate clones.
It is the port-enable class that release 1.5 left open (there
``exp_valid`` into the receiver's clones): a port's enable fanout onto the
tree's gate clones. The new placement gives this class 7.5 ps less than
release 1.5 gave ``exp_valid``; whether release 1.5's port buffer was an
SLVT one, now barred, was not read before its databases were lost.
Sign-off passes; release 1.3's kept
+16.4 ps margin stays unmet, by more than before. The mend is in the RTL
(a registered copy of the ready for the gate enables, or fewer clones on
the port's enable), outside this release.

Open
----

- SS setup +6.2 ps against release 1.3's kept +16.4 ps (above); the pop
  class reads -14.2 ps at the detailed route before the ECO stage.
- 14 pins of one select net within 5% of the slew limit, behind a select
  buffer that the ECO stage took one size up.
- Build B's detailed route stamp was lost to the mistaken rerun; its
  stage outputs were compared before that and stand.
- Release 1.5's other open items stand (``release-1.5.rst``).
