Release 1.2: macro clock gating
===============================

Release 1.1 (flow 5a6ae30, views b4503b8) drew 119.3 mW on the workload at
SS, 84.5 mW of it in the macros, nearly all of that internal power on the 24
macro clock pins, which ran free (Architecture, 13). Release 1.2 gates every
macro clock pin by its port's use, rebuilds the ring's read select per bank
pair, and is the layout of the flow at aaac93a, built twice side by side from
empty build folders (builds R1 and R2).

What changed since release 1.1, and why
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Change (commit)
     - Cause, and the run or test that judges it
   * - ``moc_clock_gate`` (a latch and an AND in simulation, the kit's
       ``ICGx1_ASAP7_75t_R`` in the netlist by the synthesis script's
       ``techmap``), one on each of the 24 macro clock pins inside the SRAM
       wrappers, test enable ``scan_en`` (339ed69)
     - The power job of Architecture, 13. Enables: remap write, psum's
       registered ``remap_wen``; remap read, every valid request register
       naming the bank (``q_valid``, ``q_done``, the bank bits of ``q_tri``),
       no grant (DR-16); staging write ``write_valid``, staging read
       ``stg_rd_req``, both registers; ring, the bank's write register valid
       or a read issued to it (``issue`` is logic of registers alone)
   * - Each wrapper asserts that its port enable implies its clock enable
       (339ed69)
     - Architecture, 13 (hazard). ``make gate-assert``: each of the five
       assertions fires on a copy of the RTL with its enable held low
       (``release-1.2/function.txt``)
   * - Ring read select per bank pair: ``moc_ring_select``, the pair's own
       two-bit select register and the muxes of its two banks, the ring ORs
       the pairs' parts (339ed69)
     - DR-17 and the worst global-route path of the clean rebuild of release
       1.0 (a select buffer of fanout 24 and a repeater chain across the leg
       into ``clip_rec_data[55]``). An earlier, uncommitted form with the
       muxes in ``moc_ring`` was merged by synthesis into one cell a bit
       taking both pairs' selects: its placement (development build D1) had
       pair 0's select loads from x = 140 to 278 um
   * - The select modules mapped without SLVT cells (339ed69)
     - Mapped with the rest, their muxes took 2,055 more SLVT cells in the
       ring: 25.1% SLVT at synthesis (development build D2, stopped), against
       the 25% of Requirements, 6; mapped apart, 21.7%
   * - After global placement, every cell of a pair's select module goes
       into the column over its two banks (aaac93a)
     - Left where global placement put them, pair 0's muxes reached 42 um into
       pair 1's column; the placement check ``ring_select`` failed with 46
       misses there (``release-1.2/ring_select_unpulled.txt``, build D3) and
       passes with the pull (D4, R1, R2, the CI trial)
   * - The tree builder takes each macro clock gate as a leaf driver on the
       tile buffers, swapped to the leaf gate cell and placed beside its
       macro's clock pin; the clock report after the tree lists all 24
       macro pins (aaac93a)
     - DR-15 (``release-1.2/cts_clock.txt``)
   * - ``scripts/gate_enables.tcl`` after the tree: no timing path through a
       grant or winner net of ``moc_rewrite`` to a macro gate enable, the
       remap read enables' startpoints only in the request registers, and
       the setup slack of every enable (aaac93a)
     - DR-16 (``release-1.2/gate_enables.txt``); it fails on a tree database
       with one enable joined to a grant net (``make gate-enables-fault``,
       ``release-1.2/gate_enables_fault.txt``)
   * - One more VSS M5 strap half a pitch west of the first pair, which the
       VSS M6 straps now reach (aaac93a)
     - Release 1.1's worst VSS node was a flop at the die's west edge, 0.07
       points under the limit; on a copy of release 1.1's final database with
       the strap added, the own drop check read 1.93% before and 1.78% after
   * - The trunk procedures (pin windows, lower-layer blockages, nets off
       M6/M7) once, in ``flow/trunk.tcl``, for the detailed route stage and
       the ECO's cut repair; round 4 routes its nets in groups whose widened
       windows keep 2 um apart, one pass a group (aaac93a)
     - The 1.1 closing note's two flow debts. ``tests/trunk_procs/run.sh``
       on release 1.1's build B3: the moved procedures give the old copies'
       results on its trunk rounds' databases; the grouping splits near nets
       and keeps far ones together
   * - The ECO's setup swaps may take buffers to SLVT (the synthesis list
       bars SLVT buffers; the swaps hold the share under 24.5%) and go on to
       10 ps; the drivers of slew misses go one flavour faster before the
       round's ``repair_design`` (9c577b2)
     - The ECO of aaac93a's builds stopped at -16.4 ps with 24 endpoints
       under its 5 ps target that no swap could take, and on one slew miss
       of 321.1 ps (run 5 below)
   * - A goal of at most 95 mW on ``power_mw`` in ``signoff/moc.toml``
       (aaac93a)
     - Architecture, 13
   * - ``make test`` adds ``gate-assert`` and ``trace-compare`` (aaac93a)
     - Every port of every bench run cycle-identical to release 1.1's RTL

Runs that decided something
---------------------------

Development builds D1 to D4 ran in their own build folders from the working
tree before 339ed69 and aaac93a; their folders are not kept as release
outputs.

1. **D1** (the RTL before 339ed69: muxes of both pairs in ``moc_ring``, ring
   clock enable from ``next_valid``): synthesis 57,881 cells, 22.2% SLVT;
   tree SS setup -7.1 ps, FF hold +9.0 ps; global route SS setup +1.1 ps,
   FF hold +0.1 ps; the placement check of the first select form failed
   (pair 0's select loads from x = 140 to 278 um). The tree stage's macro
   gate handling and ``scripts/gate_enables.tcl`` were first run here.
2. **D2** (muxes moved into ``moc_ring_select``): 25.1% SLVT at synthesis;
   stopped in the floorplan.
3. **D3** (339ed69's RTL, the select modules mapped without SLVT; flow
   without the select pull): synthesis 58,516 cells, 21.7% SLVT; placement
   check ``ring_select`` FAIL with 46 misses
   (``release-1.2/ring_select_unpulled.txt``); tree SS setup -11.9 ps, FF
   hold +5.3 ps, gate enables pass; ``make gate-enables-fault``'s break on
   its tree database fails the check (``release-1.2/gate_enables_fault.txt``).
   Its global route was stopped for the release builds.
4. **D4** (D3 with aaac93a's select pull): ``ring_select`` PASS, 54 cells of
   pair 0 moved into its column, none of pair 1; placement timing equal to
   D3's.
5. **R1 and R2 at aaac93a**, side by side from empty build folders: equal
   in every output up to the ECO (``release-1.2/compare_aaac93a_to_eco.txt``).
   Global route SS setup -20.9 ps (release 1.1: +9.2), detailed route
   -26.2 ps, TNS -492.8 ps, FF hold -20.6 ps. The worst paths run from the
   packer into its own clock gates' enables and into the ring's write
   registers and their gates; at the global route the worst endpoint,
   ``u_ring/write_data[521]``, had +63.1 ps in release 1.1's build B3, and
   its path here crosses the packer twice, from x = 84 to 186 um. The ECO's
   swaps stopped with 24 endpoints under its 5 ps target that no swap could
   take (most of their delay in LVT buffers, which the synthesis list bars
   from SLVT), and the stage stopped on one slew miss left, 321.1 ps against
   320 at an OR input of the record register 100 um from its BUFx12f_R
   driver: SS setup -16.4 ps, FF hold +8.5 ps
   (``release-1.2/eco_aaac93a.txt``, ``release-1.2/eco_aaac93a_paths.txt``).
   Trunk: round 4 left 2 nets off M6/M7 (a 1.1 um M3 jumper between two
   gate clones' pins 1.08 um apart, and a 1.14 um M4 wire at a tile buffer
   by the west edge, ``release-1.2/trunk_rounds.txt``); the ECO's cut repair
   rerouted 4 trunk nets and left none, as a probe of it on R1's trunk
   database had shown (``release-1.2/cut_repair_probe_trunk.txt``).
6. **R1 and R2 at 9c577b2**: the ECO again in each build folder, on its own
   detailed route (make kept every earlier stage, whose inputs 9c577b2 does
   not change). Setup pass 1 took 372 cells one flavour faster and left no
   endpoint under 10 ps before the route; the slew pass took the driver of
   the 321.1 ps pin one flavour faster; hold swaps took 175 cells one flavour
   slower and 8 hold buffers the 7 endpoints left. After the route: SS setup
   +5.7 ps, FF hold +8.5 ps, no slew or capacitance miss
   (``release-1.2/eco_timing.txt``). In R2 the ECO's second route session
   was killed by the kernel for memory (15.3 GB resident) while R1's ECO ran
   beside it; R2's ECO was run again in its own folder once R1's had ended,
   and went through.

The release builds
------------------

``make views`` in two clean checkouts, R1 and R2, each with its own empty
build folder in /var/cache, started side by side at aaac93a; the checkouts
were moved to 9c577b2 for the ECO (run 6), and make kept every earlier stage.
Then ``make signoff SIGNOFF_FLAGS=--record`` at 2bf2eb7 on R1 (which ran
``routed-report``, ``scan-flush``, ``check-views`` and ``pictures`` on it),
and ``make routed-report scan-flush check-views pictures`` in R2. Minutes are
R1's (``release-1.2/stage_times.csv``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - SS setup (ps)
     - FF hold (ps)
     - Notes
   * - synthesis, floorplan, placement
     - 1.7, 3.0, 9.5
     -
     -
     - 58,516 cells synthesized, 21.7% SLVT; ``ring_select`` passes
   * - clock tree
     - 2.7
     - -11.9
     - +5.3
     - 24 macro clock gates on the tile buffers; macro pins at 260 to 298 ps
       at SS once routed, inside the sinks' 241.5 to 311.2 ps
       (``release-1.2/cts_clock.txt``, ``release-1.2/final_clock_sinks.txt``);
       gate enables pass, the worst enable slack +180.7 ps at SS (remap bank 7 read)
       (``release-1.2/gate_enables.txt``); 85 port leaves, 30 delayed,
       -11.1 to +6.4 ps from the mean arrival
   * - global route
     - 15.8
     - -20.9
     - +0.7
     - no overflow (``release-1.2/congestion.txt``); worst path into
       ``clip_rec_data`` +112.8 ps, its select net inside pair 1's module
       (``release-1.2/grt_clip_rec_data.txt``)
   * - detailed route
     - 62.4 (beside R2)
     - -26.2 (TNS -492.8)
     - -20.6
     - 13 trunk nets off M6/M7 after round 1, 1 after round 2, 2 after
       rounds 3 and 4 (one group); 0 router violations
   * - ECO (9c577b2)
     - 45.0
     - +5.7
     - +8.5
     - 373 cells one flavour faster, 175 slower, 8 hold buffers; one route
       stopped on DRT-1231 (``scan_enable_0_396`` taken up, routed on the
       second attempt); cut repair of 3 vias and 4 trunk nets, none left;
       the final route 0 violations
   * - finish, views
     - 1.1, 8.3
     -
     -
     -

Own measures of the final database (``make routed-report``, R1): insertion
311.2 ps SS and 206.1 ps FF, skew 69.7 ps and 52.6 ps over 15,074 sinks, the
24 macro pins included (``release-1.2/clock.txt``); the latest sinks are
record-queue flops of ``u_xbus`` behind gated leaves (309.9 to 311.2 ps),
the earliest the reset stage (241.5 ps); the cause of the 9.4 ps more
insertion than release 1.1 was not traced further. 2,078 hold buffers, 1,159
on ports, 454 on macro inputs (release 1.1: 347); the macro pins now sit at
the flops' depth, where release 1.1 had them one buffer ahead (DR-15;
``release-1.2/hold_buffers.txt``); SLVT 21.5%; L utilization 54.8%; 66,398
cells; the three rules pass (``release-1.2/rules.txt``). Check-views passes
(``release-1.2/abstract.txt``, ``release-1.2/model.txt``); the scan flush
passes on 16 chains of 15,050 flops.

``scripts/compare_builds.py`` on the two build folders
(``release-1.2/compare.txt``): all 42 outputs equal, from the synthesized
netlist to the views, the tree's clock and gate-enable reports, round 4's
groups, the route guides, the trunk rounds' databases, the SPEF (its date
line left out), the ECO's databases and reports, the final database, DEF,
netlists and the own reports; the two GDS files are equal by ``strmcmp``.
Exit 0. Every stage of both ran in its own build folder; none was copied.

Power
-----

Sign-off's power check on the workload at SS (``runs/signoff.csv``; release
1.1 from its sign-off run on B3):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.1
     - Release 1.2
   * - Total
     - 119.3
     - 79.4
   * - Macros (Liberty power plus the requirements' 10.8)
     - 84.5
     - 44.1
   * - Clock network
     - 11.2
     - 11.6
   * - Sequential
     - 10.0
     - 10.0
   * - Combinational
     - 13.5
     - 13.7
   * - Leakage (in the parts above)
     - 3.9
     - 3.9

Measured enable rates on the workload (``make enable-rates`` on the RTL of
aaac93a, ``release-1.2/enable_rates.txt``; the rate window is the whole run
after reset, the drain included) beside Architecture, 13's estimates per
workgroup of 36.4 cycles:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Pins
     - Architecture's estimate
     - Measured rate
   * - Remap write clock
     - 8
     - 8 writes a workgroup (0.22)
     - 0.207
   * - Remap read clock
     - 8
     - read in most rewrite cycles
     - 0.344 mean (0.225 to 0.564)
   * - Staging write clock
     - 2
     - about 31 a workgroup (0.85)
     - 0.653
   * - Staging read clock
     - 2
     - about 31 a workgroup (0.85)
     - 0.694
   * - Ring clock
     - 4
     - about 16 writes and 16 reads a workgroup (0.88)
     - 0.827

At 2.96 mW a clock pin that toggles every cycle, the measured rates give
about 10.4 pins' worth of 24, about 31 mW of the 71 mW of free-running
macro clock pins; sign-off's macro power fell by 40.5 mW.

Release 1.1 against 1.2
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (5a6ae30, sign-off of b4503b8)
     - Release 1.2 (9c577b2, sign-off of 2bf2eb7)
   * - Power on the workload at SS
     - 119.3 mW
     - 79.4 mW
   * - Sign-off setup at SS / hold at FF
     - +7.6 / +9.0 ps
     - +5.7 / +8.2 ps
   * - Global route / detailed route SS setup
     - +9.2 / -11.7 ps
     - -20.9 / -26.2 ps
   * - ECO: faster / slower cells, hold buffers
     - 47 / 75, 4
     - 373 / 175, 8
   * - Hold buffers in all (on macro inputs)
     - 1,889 (347)
     - 2,078 (454)
   * - Clock insertion SS / FF (own, all sinks)
     - 301.8 / 195.7 ps
     - 311.2 / 206.1 ps
   * - Clock skew SS / FF (own, all sinks)
     - 61.6 / 42.9 ps
     - 69.7 / 52.6 ps
   * - Clock-pin slew at TT / port-register skew at SS
     - 40.2 / 33.9 ps
     - 48.3 / 38.2 ps
   * - Worst slew / capacitance
     - 283.7 ps / 18.7 fF
     - 315.5 ps / 16.8 fF
   * - Own drop at the requirements' powers, VDD / VSS
     - 1.44% / 1.93%
     - 1.49% / 1.79%
   * - Sign-off drop, VDD / VSS
     - 5.1% / 5.9%
     - 2.56% / 3.18%
   * - Cells synthesized / routed, SLVT share, L utilization
     - 58,247 / 65,957, 22.4%, 54.6%
     - 58,516 / 66,398, 21.5%, 54.8%
   * - Coverage lines / branches; mutants
     - 99.40% / 98.48%; 28 of 30, 18 of 20
     - 99.41% / 98.54%; 27 of 30, 16 of 20
   * - Trunk nets
     - 297
     - 319
   * - Run time (detailed route, ECO)
     - 96.8, 41.5 minutes
     - 62.4, 45.0 minutes
   * - Two builds from empty folders
     - no (first five stages copied)
     - 42 of 42 stage outputs equal, the GDS included
   * - Sign-off verdict
     - SIGNOFF OPEN (ir, 'tool:' row)
     - SIGNOFF OPEN (ir, 'tool:' row)

Sign-off
--------

In the checkout at 2bf2eb7 (views of R1 committed; make kept every stage of
R1), ``signoff run signoff/moc.toml --record`` ran the whole sign-off on R1
alone on the machine's sign-off memory (R2's ECO ran beside it), then
``make ir-spec``. SIGNOFF OPEN: 29 checks pass, ir is open under its
'tool:' row (``release-1.2/signoff.txt``; figures in ``runs/signoff.csv``).
Setup +5.7 ps at SS in func and capture (``release-1.2/worst_setup_ss.txt``),
hold +8.2 ps at FF in every mode (``release-1.2/worst_hold_ff.txt``, an
export-port input); equivalence, gatesim, routing, DRC and LVS pass;
electrical passes (slew 315.5 ps worst at SS, capacitance 16.8 fF); clocks
pass (clock-pin slew 48.3 ps at TT, port-register skew 38.2 ps at SS);
goals pass (power 79.4 mW against 95); rebuilt passes on the committed
views. The own drop check at the requirements' powers reads 1.49% VDD and
1.79% VSS (``release-1.2/ir_requirements.txt``), and at sign-off's workload
macro powers it fails (2.14% and 2.61%, ``release-1.2/ir_workload.txt``), as
it must. ``signoff run --release`` was not run on this layout.

Mutants
-------

27 of 30 and 16 of 20 caught (bars 85% and 70%). Survivors:

.. list-table::
   :header-rows: 1

   * - Survivor (sign-off's number)
     - Why the bench cannot see it
   * - 5, 92: a macro clock gate's latched enable stuck at 1
     - the gate stays open; the macro sees every edge, and a macro without
       a port enable does nothing at an edge: power only
   * - 100: a gate's ``en || test_en`` stuck at 1
     - the same
   * - 108: ``q_valid`` stuck at 1 in the remap read enable
     - the enable only widens: power only
   * - 8: bit 17 of a remap bank's write data inverted at the macro
     - as in release 1.1: that bit is never read back by any bench run
   * - 15: rewrite's bank-split compare stuck at 1
     - as in release 1.1
   * - 94: the packer's ``head_valid`` stuck at 1
     - as in release 1.1

The enable-rate probe (``tests/trace``) would see survivors 5, 92 and 100,
since it counts the gated clock's edges against the enable's; it is not one
of sign-off's benches. Release 1.1's survivor "an extra remap read enable"
is not in this run's sample.

Open
----

* ir: the pending row 'tool:' stands, its figures brought to this layout;
  the own check is the figure the requirement is judged by.
* Setup at SS is +5.7 ps, under release 1.1's +7.6 ps. Attempts: the ECO of
  aaac93a (swaps to 5 ps, no SLVT buffers): -16.4 ps; the ECO of 9c577b2
  (SLVT buffers, swaps to 10 ps): +5.7 ps, no endpoint left under 10 ps
  before the route; a third, setup swaps after the ECO's route on its own
  parasitics (``tests/probes/post_route_swaps.tcl`` on R1's ECO database),
  read -704.2 ps at SS after 8 swaps of buffers and one AND3, a reading that
  the ECO's own swaps never gave and that is not explained, so it is not
  counted (``release-1.2/probe_post_route_swaps.txt``). The cause is the placement of
  the packer's paths into its clock gates' enables and into the ring's
  write registers (global route -20.9 ps against +9.2 ps in release 1.1,
  the same endpoint +63.1 ps there), with the ring's read select cells
  now in the columns above the ring banks.
* Hold at FF (+8.2 ps) comes from the ECO's swaps and 8 hold buffers, as in
  release 1.1, not from the tree, the chain order or the port leaves: the
  global route reads +0.7 ps and the detailed route -20.6 ps at FF (the
  paths of the detailed route were not listed); no change of the tree or
  global-route stages was tried in this release.
* Insertion and skew over all sinks are 9.4 and 8.1 ps above release 1.1's;
  the latest sinks are gated record-queue flops, not macro pins; not traced
  further.
* Hold buffers on macro inputs rose from 347 to 454 with the macro pins at
  the flops' depth (DR-15).
* Release 1.1's coverage bar: lines and branches are at or above it;
  mutants caught fell from 28 and 18 to 27 and 16, the new survivors being
  gate-open mutants that change power only.
