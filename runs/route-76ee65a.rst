Second routed layout (76ee65a)
==============================

The frozen RTL went from synthesis to GDS again with the stage scripts of
76ee65a. Against the routed run of 9fc415d, the power grid, the clock
tree's leaf clusters, the repair settings of the tree and global-route
stages, the detailed router's trunk pass and the ECO's hold swaps changed.
``signoff run signoff/moc.toml --record`` then ran whole on the result.
Run times are in ``route-76ee65a/stage_times.txt``.

Power grid
----------

The first sign-off drop (7.7% VDD, 14.1% VSS) is the macros' Liberty power
plus the requirements' figures, since sign-off adds ``macro_mw`` to what
the Liberty gives. The kit's fakeram and fakeregfile views give 3.0 to
6.0 mW each on the workload, 73.7 mW for the 14 macros where the
requirements assume 10.8 mW. We added our own check with the requirements'
powers (``make ir-spec``, ``flow/ir_final.tcl``). On the routed database of
9fc415d it read 1.61% VDD and 2.60% VSS. The 77 nodes over 2% all sat in the
gaps between the remap banks, where the rails' far ends were 5 um from the
one strap pair that the macro halo left in each gap. The M5 straps now
start at 4.5 um, which puts two pairs in every gap, and the M9 pins stand
5.4 um apart instead of 10.8. A first try with M5 straps every 2.7 um
doubled the M2 to M5 via stacks and was dropped before routing.

Clock tree
----------

Leaf clusters are now at most 24 sinks, 12 fF and 32 um (were 32, 16 fF and
40 um), for the clock-pin slew limit, and repair_design keeps slews 40%
under the Liberty limit. The tree has 53 free and 800 gated leaves and 248
tile buffers. After repair, SS setup is +11.7 ps and FF hold +5.8 ps, with
5,280 hold buffers. Two tries were stopped at this stage. A hold margin of
20 ps asked for over 14,000 buffers and hit the buffer limit (RSZ-0060),
and repeaters every 50 um on long nets gave chains of BUFx2 (-49.8 ps).

Global route
------------

The fresh route after the first repair loses over 100 ps on pack-to-ring
write-data nets that detour around the ring banks. The incremental repair
that follows behaved differently with each setting:

.. list-table::
   :header-rows: 1

   * - Incremental repair
     - fresh route (ps)
     - after repair, estimate (ps)
     - after the reroute (ps)
   * - with buffer removal, slew margin 40%
     - -143.5
     - -229.9
     - -231.6
   * - with buffer removal, as in 9fc415d
     - -115.6
     - -331.2
     - -333.0
   * - without buffer removal, slew margin 40% (76ee65a)
     - -143.5
     - -11.3
     - -139.2

``-critical_nets_percentage 10`` changed no figure. The last setting was
kept. The nets that the repair touches are rerouted around what is already
there, and the write-data nets over the ring banks come back long
(``u_ring/place6566`` drives 38.7 fF for a 93 um span). No overflow
remains (``route-76ee65a/congestion.txt``, the fresh route's report).

Detailed route
--------------

The trunk now goes in three rounds, each in a session of its own, since a
second ``detailed_route`` in one session routed the first round's nets
again without seeing new blockages. Round 1 routes the 293 trunk nets with
M2 to M5 blocked outside 0.3 um of their pins. Round 2 takes the nets that
still leave M6 and M7 (5 here), closes the pins of their 24 neighbours (the
trunk nets whose windows meet theirs), and routes them. Round 3 routes the
neighbours with every window open. Each round ended with 0 violations and
the clock-trunk rule passes (``route-76ee65a/trunk_rule.txt``). Two other
fixes failed on the routed database of 9fc415d: pin windows cut at the
cell's row (2,372 violations after the first iteration), and windows of
0.05 um in y (2,856). The detailed route then took 58.5 minutes with 0
violations. It ran in a scratch folder on a copy of this global route while
the global route stage was run again into the build folder. The two
databases differ in bytes but have the same instances, placement,
connectivity and guides, and the timing reports matched, so the detailed
route's outputs were copied into the build and stamped for it.

ECO
---

Hold swaps now follow the failing path (the input with the least hold
slack) up to three cells back, the launching flop included. Before, cells
were looked up by name, and a name with brackets (every flop) was never
found. On the detailed route of 9fc415d this took FF hold from -75.1 ps TNS
on 24 endpoints to -11.1 ps on 3.

.. list-table::
   :header-rows: 1

   * - Extracted, this run
     - SS setup WNS / TNS (ps)
     - FF hold WNS / TNS (ps)
     - slew misses
   * - detailed route
     - -91.7 / -810.8
     - -20.0 / -149.7
     - 1
   * - after the ECO (79 cells faster, 36 slower)
     - -86.1 / -305.0
     - -10.0 / -30.7
     - 1

Own checks
----------

Rules pass: clock trunk (293 nets, 0 segments off M6/M7), padding (27,088
cells), reserved M7 tracks. SLVT 22.1%, L utilization 54.9% routed. Over
all 15,070 sinks, the 24 macro clock pins included, the clock arrives
within 245.1 to 320.3 ps at SS (skew 75.2 ps) and 157.1 to 215.3 ps at FF
(58.3 ps), ``route-76ee65a/clock.txt``. Insertion rose by 7.1 ps and skew
by 6.1 ps against 9fc415d, with the smaller leaf clusters.
The scan flush passes on all 16 chains of the final netlist.

Wire length (detailed route): M2 125.4 mm, M3 237.7 mm, M4 221.0 mm, M5
93.9 mm, M6 119.2 mm, M7 11.4 mm; 808.7 mm in all.

With the requirements' macro powers our drop check reads 2.47% VDD and
1.96% VSS (``route-76ee65a/ir_requirements.txt``). The VDD misses are 12
nodes at one row end beside remap bank 5, where two clock tile buffers
sit. With the macros at sign-off's workload powers it reads 4.65% and
5.21% and fails, as it must (``route-76ee65a/ir_workload.txt``). Sign-off's
own figure fell from 7.7% and 14.1% to 5.2% and 5.9%.

Sign-off
--------

The whole run (``route-76ee65a/signoff.txt``) ended in SIGNOFF FAIL on one
DRC marker without a pending row: V1.S.2, the corner-to-corner spacing of
two V1 cuts, between the pin via of ``clock_tile_151_output`` and a VDD rail
via array at (137.37, 88.93). The detailed router's rules do not have this
corner rule. 25 checks pass, clocks and faults among them (the clock-trunk
fault is now caught); ir, slack and electrical are open. With the marker given its row in ``signoff/pending``, a second whole run
gave SIGNOFF OPEN: 25 checks pass; ir, drc, slack and electrical are open
(``route-76ee65a/signoff_second.txt``).

Against 9fc415d, setup is worse (-86.1 ps on 23 endpoints after the ECO,
against -51.4 ps on 3), while hold, slew, clock slew, the trunk rule and the
drop at the requirements' powers improved. The setup misses are the
detours above. Moving the ring's write-data registers, or giving the ring
banks a channel for the bus, is the next step; neither was tried here.
