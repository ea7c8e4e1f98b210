Release 1.5: the next base
==========================

Release 1.5 is the block's next base, rebuilt from RTL (Architecture, 16):
release 1.4's cull taken into the RTL, the record-head select at its cause,
spare cells for a later metal-only change, and the flow clean-ups that
waited for a base change. Builds A and B ran from empty folders at
c87d198; the ECO stage ran again in both at 6b560d5, which changes
``flow/eco.tcl`` (below), and every earlier stage was kept by its inputs'
content. Of the stage inputs, only ``flow/eco.tcl`` differs between
c87d198 and the commit that lands this record (``git diff c87d198 --
rtl flow constraints``); the other commits change documents, the record
and own scripts outside the stages. The figures name the build and report
they come from; excerpts are in ``release-1.5/a/``.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commits
     - Checked by
   * - Catch-up: ``rtl/``, model, case generator, cases, model tests,
       bench and ``design.json`` take ``eco/release-1.4.patch`` as it is;
       ``eco/``, ``signoff/moc_eco.toml`` and ``views/release-1.4`` leave
       the working tree
     - a5c0a1b
     - ``make trace-compare`` (below)
   * - Record-head select copies: ``moc_head_select`` (nine slices, the
       39 control bits alone in slice 0), ``moc_select_buffer`` mapped to
       BUFx12f_ASAP7_75t_L, each copy behind its own clock gate; dont_touch
       on the select buffers and nets; each copy pulled to its slice after
       global placement; ``scripts/check_head_select.py``,
       ``scripts/group_paths.tcl``
     - 3d5cfaf, b7bd555, 64a4cd6, 4240257, ca0e038
     - the copy assertion, ``make rtl-monitors``, ``make check-place``,
       ``tests/faults`` (``select_level``, ``select_merge``,
       ``select_away``)
   * - Spare cells: ``flow/spares.tcl`` in the floorplan stage, spare
       flops on ``clk``, ``scan_en`` and the chains, ties and cells held
       through repairs, the tie split leaving spare ties alone,
       ``scripts/check_spares.py``, spares counted apart
     - 394121d to 2784d18
     - ``make check-place``, ``tests/faults`` (``spare_group``,
       ``spare_cell``, ``spare_unfixed``, ``spare_tie``), the routed
       report, the scan flush
   * - Flow clean-ups: one wire copy (``moc_copy_wire``),
       ``moc_trunk_windows`` without its cut flag, ``tie_reach`` one
       meaning, ``tests/trunk_procs`` removed, the mode SDCs' derates in
       a fixed order
     - dc7bde4, 02cd788, 1597f51, c73bde3, c09a0c7
     - old against new procedures on build R14's databases (equal wires,
       equal windows, ``make trunk-windows`` report byte-equal, views
       equal but for the SDC order); the release builds
   * - Bench: a ``full_ring`` segment on the record queue's depth; a remap
       read clock monitor in ``make rtl-monitors``
     - 1188222, 2b01b70
     - sign-off's mutation check (``runs/mutants-release-1.5.rst``)

Catch-up and traces
-------------------

The CI trial of c87d198 (``make test`` on a clean clone) ran ``make
trace-compare``: the eleven runs of release 1.1 on 5a6ae30's RTL and on
this RTL are identical at every port in every cycle (``full_ring`` now
2,928 cycles with the new segment), and all twelve runs on release 1.4's
patched copy (8942f18 with its patch applied at fuzz 0 to 15 files) and on
this RTL are identical, ``cull`` included (2,153 cycles). Both compares
pass their self-test (``exp_ready`` delayed by one cycle is found at cycle
13). The bench passes all 12 runs (workload 36.41 cycles) and coverage is
99.42% of lines and 98.56% of branches (the same CI trial).

The record-head select
----------------------

The head select of releases 1.3 and 1.4 took its 3-bit pointer through an
AND2 and eight buffer levels to 1,063 bits. Release 1.5's copies give each
select bit one BUFx12f and 39 or 128 pins. Worst setup slack of each class
at SS in ``func`` (``scripts/group_paths.tcl``; the worst path of each
endpoint register group, a clock gate's clones counted with it), on build
R14's base (release 1.3 and 1.4's layout), on a build of the catch-up RTL
alone (a5c0a1b, no copies, no spares, 4 threads), on a build with the
copies but no spares (4240257, 4 threads) and on build A:

.. list-table::
   :header-rows: 1

   * - Class (endpoint group)
     - R14 place / grt / drt / final
     - catch-up place / grt
     - copies place / grt
     - A place / grt / drt / final
   * - select: ``u_pack/beat_data`` (2,048)
     - +3.0 / -6.0 / +16.4 / +16.4
     - +2.0 / -19.8
     - +472.2 / +331.6
     - +459.2 / +350.1 / +355.1 / +347.5
   * - select: ``u_pack/beat_kept`` (8)
     - +6.5 / -6.3 / +17.9 / +17.9
     - +42.6 / +4.1
     - +26.2 / +5.3
     - +4.6 / +18.7 / +65.9 / +65.9
   * - pop: the copies' gate enables (9)
     - -- / -- / -- / --
     - -- / --
     - +8.3 / -5.2
     - +2.2 / -3.6 / -4.2 / +23.0
   * - pop: ``beat_data``'s gate and clones
     - +113.5 / +1.4 / +5.5 / +39.6
     - +77.4 / -25.7
     - +167.4 / +4.0
     - +164.9 / +5.9 / +6.3 / +21.5
   * - pop: ``u_xbus/store_count`` (6)
     - +8.9 / +18.0 / +22.0 / +43.6
     - +4.5 / +25.0
     - +33.1 / +28.0
     - +31.9 / +12.1 / +8.1 / +35.6
   * - placement: ``u_ring/write_data`` (2,048)
     - +47.5 / -8.6 / -23.1 / +26.5
     - +88.7 / -16.5
     - +49.2 / +15.4
     - +60.3 / -3.5 / -54.7 / +13.7
   * - port enable: ``exp_valid`` into the receiver's gate and clones
     - +289.6 / +21.5 / +19.1 / +19.0
     - +292.8 / +3.2
     - +288.7 / +1.2
     - +288.5 / +17.3 / +12.4 / +12.4

The select class gains some 450 ps at placement and 350 ps at global
route, and leaves the worst groups. The pop class is the path from the
ring's issue and the watermark through the packer's pop decision to the
copies' gate enables and to the packer's ``beat_data`` gate (``_12309_``,
``_12393_`` in R14, with its clones).

At placement the copies already lift the select class by some 450 ps, and
it stays above +345 ps to the final database: the target of at least
+100 ps at the detailed route is met (+355.1 ps). ``beat_kept`` (the
packer's record count, read from slice 0) goes from +17.9 to +65.9 ps at
the final database.

**The pop path (DR-28).** With the copies, the pop drives nine more gate
enables. Placed slack of the pop path: without the copies +4.5 ps (the
catch-up build) and with them +8.3 ps (the copies build), both without
spares, so the copies did not make it worse there. With the spares the
comparison reads the other way: +24.7 ps on a placement of the catch-up
RTL with the spares (a helper run of a5c0a1b) and +2.2 ps on build A; at
global route A reads -3.6 ps to a copy's gate enable, at the detailed
route -4.2 ps, and after the ECO stage +23.0 ps. The class is therefore
mended against release 1.4 at the global route (-25.7 ps to the packer's
gate on the catch-up build) but not shown no worse than without the
copies at placement on the release's own floorplan; it is listed open.

**Other enable classes (DR-32).** The worst class of the final database
is the input port ``exp_valid`` into the receiver's clock-gate enable and
its clones (+12.4 ps), and the second the ring's record write data from
the packer's rotator (+13.7 ps), a placement class. The port-enable class
is an enable fanout onto the tree's gate clones; it was read in the
per-group tables at placement and global route before the netlist was
frozen but not mended in the RTL of this release, and its slack sets the
block's setup figure below release 1.3's +16.4 ps (open).

Spares
------

``flow/spares.tcl`` placed 50 groups in the floorplan stage
(``release-1.5/a/spares_floorplan.txt``: a 12 by 6 grid at 25.56 by 25.38
um, 26 grid centres without a free place, 39 groups on the grid, 7 in
holes, 4 in the open strips), 1,150 cells, 113.0 um2 of cell area (1.0% of
the routed cell area), 1.7% of the routed cells. On the final database
(``release-1.5/a/spares.txt``) every group is whole and fixed where the
floorplan put it, each keeps its one tie (DR-33), every spare flop is on
the free-running core clock, ``scan_en`` and a chain, and the largest
distance from a placed cell to a group is 20.5 um (at ``u_rewrite``, east
of remap bank 7; bound 21 um). The 16 chains hold 950 or 951 flops, 15,203
in all with the 100 spare flops, and the scan flush passes on all of them
(DR-29). Before routing, sign-off's ``equiv``, ``rtl``, ``structure`` and
``crossings`` checks passed on a placed netlist of the catch-up RTL with
the spares (a helper build of a5c0a1b with the spare commits, ``signoff
run signoff/moc.toml -D build=... --only equiv,rtl,structure,crossings``).

.. image:: release-1.5/a/spares.png

The builds
----------

Builds A and B ran side by side from empty folders at c87d198, each
``make views`` (MOC_THREADS 4, BE_THREADS 8). The ECO stage of both
stopped on its own electrical check (28 pins over 320 ps: two head select
nets at 320 to 330 ps behind BUFx12f_L, with 52 to 60 fF of wire to their
128 pins, and a repair wire buffer HB1xp67_R at 389 ps over 77 um that the
stage's repair round had added). 6b560d5 adds a pass that takes a buffer
still driving a slew miss one size up in its flavour; the ECO stage ran
again in both builds (every earlier stage kept by its inputs' content),
took the two select buffers to BUFx24_L and BUFx16f_L (``eco: resized``
lines of ``logs/6_eco.log``; one buffer level kept, ``head_select_eco.txt``),
needed no repair cell and left no slew miss. ``scripts/compare_builds.py``
finds all 50 stage outputs equal, the GDS and the three mode SDCs included
(``release-1.5/compare_a_b.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes A
     - SS setup (ps)
     - FF hold (ps)
     - Notes
   * - synthesis, floorplan, placement
     - 1.4, 3.2, 9.1
     - +2.2 (func, placement parasitics)
     -
     - 59,740 cells synthesized; 70 tie cells (8 added), longest tie net
       7.3 um, spare ties left alone
   * - clock tree
     - 2.4
     - +3.9
     - +8.1
     - 15,227 sinks with 24 macro pins and 100 spare flops, skew 52.3 ps
       at SS on placement parasitics
   * - global route
     - 14.0
     - +1.9
     - +2.8
     - no overflow, usage 36.91% (``congestion.txt``)
   * - detailed route
     - 46.2
     - -54.7
     - -3.8
     - 0 router violations; trunk rounds 1 to 3 left 11, 2 and 3 nets off
       M6/M7, round 4 one, its second pass none; the trunk rule passes;
       ``make trunk-windows`` passes on A and B
   * - ECO
     - 43.6 (first run), 46.5
     - +12.4 (the stage's own timing)
     - +9.0
     - 53 cells one flavour faster, 168 slower, 2 select buffers one size
       up, 10 hold buffers; cut repair 6 vias and 1 trunk net, 0 left;
       0 router violations (``eco_timing.txt``, ``cut_repair.txt``)
   * - finish, views
     - 1.0, 6.2
     -
     -
     -

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on build A (base stages at
c87d198, the ECO stage at 6b560d5) ran the own checks and ``signoff run
signoff/moc.toml --record``: SIGNOFF PASS, 30 checks passing, frozen,
antenna, levels and record not applicable; the record check wrote its 14
figures to ``runs/signoff.csv`` (``release-1.5/a/signoff_record.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +13.7 ps at SS, hold +8.0 ps at FF, every mode
   * - power, goals
     - 77.7 mW on the workload at SS; workload 36.41 cycles; die 47,703 um2
   * - ir
     - 1.33% VDD, 1.79% VSS (own check at the requirements' powers: 1.03%,
       1.22%, ``make ir-spec``, whose twice-the-load input fails)
   * - clocks
     - clock-pin slew 50.1 ps at TT, port-register skew 35.9 ps at SS
   * - electrical
     - no pin over; worst slew 312.4 ps at SS (``u_ring/_4912_/A``)
   * - equiv, rtl, structure, crossings
     - pass with the 1,150 spares in the final netlist
   * - gatesim
     - 24 of 24 (12 runs on each netlist)
   * - drc, lvs
     - pass (258 rules on sampled windows; 0 opens, 0 shorts)
   * - mutants
     - default draw 28 of 30, 17 of 20

``signoff run signoff/moc.toml --release``, run once after it on the same
build, ends SIGNOFF PASS: 31 checks passing, the record check 16 of 16
against ``runs/signoff.csv`` (``release-1.5/a/signoff_release.txt``).

Release 1.5 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (build A)
     - Release 1.4 (build R14, its ECO; the base where named)
   * - SS setup at the detailed route, final
     - -54.7 ps, +13.7 ps
     - -23.1 ps (base), +16.4 ps
   * - Record-head select class at the detailed route, final
     - +355.1, +347.5 ps
     - +16.4, +16.4 ps
   * - FF hold (sign-off)
     - +8.0 ps
     - +9.0 ps
   * - Slew: pins within 5% of 320 ps
     - 1 (``u_ring/_4912_/A``, 312.4 ps)
     - 0
   * - Insertion, skew over all sinks, SS
     - 311.2, 64.7 ps (15,227 sinks)
     - 304.4, 59.7 ps (15,076)
   * - Power on the workload at SS
     - 77.7 mW
     - 78.5 mW
   * - Drop, sign-off / requirements' powers
     - 1.33%, 1.79% / 1.03%, 1.22%
     - 1.28%, 1.81% / 1.07%, 1.26%
   * - Cells synthesized, routed (without spares)
     - 59,740; 69,304 (68,154)
     - 58,723; 66,343
   * - SLVT share
     - 16.4% (16.6% without spares)
     - 21.2%
   * - Hold buffers
     - 2,353
     - 1,985
   * - Chains
     - 16 of 950 or 951 flops, 15,203 (100 spares)
     - 16, 15,052 (chain 13 943)
   * - Build time, synthesis to views (minutes)
     - 127.6 (with the ECO stage's second run; 1.4 to 6.2 a stage)
     - base 172 (release 1.3's build A), ECO chain about 50

Open
----

- SS setup is +13.7 ps, under release 1.3's kept +16.4 ps: the worst
  class is the input port ``exp_valid`` into the receiver's clock-gate
  enable and its clones, an enable fanout that the per-group tables named
  before the netlist was frozen and that this release did not mend in the
  RTL (DR-32), and the second the ring's write data from the packer's
  rotator (+13.7 ps), a placement class.
- DR-28 holds at placement only on the builds without spares: with the
  spares the pop path read +2.2 ps on A against +24.7 ps without the
  copies.
- The spare plan's 43 groups and 18 um became 50 and 21 um (the grid's
  holes beside the staging macros and the remap row). What the spares
  cost in timing was not measured apart from the RTL change.
- One cell pin reads 312.4 ps of slew, within 5% of the limit
  (``u_ring/_4912_/A``, its BUFx2 98.9 um away): the repair-buffer slew
  cause of release 1.2 is not mended in the repair stage.
- Release 1.3's flow weaknesses stand: trunk rounds 1 to 3 leave nets for
  round 4, the GDS is streamed from the DEF, DRC is judged on sampled
  windows.
