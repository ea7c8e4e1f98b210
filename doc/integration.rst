Integration notes for moc
=========================

``moc`` is a hard block on an L-shaped outline, placed once in each of the
chip's twelve geometry clusters. The clip unit of the cluster sits in the
notch of the L, facing the block's clip pins. The block has one clock port,
one reset, the export port on its west edge, the clip port on the inner
north-facing edge and sixteen scan chains. ``make views`` writes everything
the cluster needs into ``build/moc/views``.

The figures below come from release 1.3's layout (run record *Release
1.3: a grid that holds sign-off's drop*, build A of 6f395fa) and from
``make views`` and ``make check-views`` on its final database, unless a
figure names another release. Release 1.5's views (``views/``, from build
A of c87d198, run record *Release 1.5: the next base*) keep the outline,
ports, pins and pin order; their models were checked against flat timing
on that build (``runs/release-1.5/a/model.txt``: early clock-to-output up
to 21.3 ps later than flat timing at SS and 11.9 ps at FF), and the
tables below were not redone for them.

Outline
-------

Coordinates are in um from the block's south-west corner. The outline is
fixed (*Specification of moc*, Floorplan) and derived from
``flow/geometry.json``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box (the LEF's ``SIZE``)
     - 308.88 x 154.44 (47,703.4 um2)
   * - Notch, the clip unit's
     - x from 154.44 to 308.88, y from 77.22 to 154.44
   * - The L itself
     - 35,777.6 um2
   * - Core margin inside the L
     - 1.08

Nothing of ours lies in the notch: no cell, wire, strap, pin or fill. In
``moc.lef`` the notch is obstructed only on the base layers (wells, active
and gate; the abstract has no implant layers), which records the L, and left open on every
routing and cut layer for the clip unit. A placement check that compares
bounding boxes will report an overlap of ``moc`` with the clip unit, which is
intended.

Pins
----

Every signal pin is 0.192 um long, sits on a routing track clear of the
straps, and is as wide as its layer's minimum width. Within a port, bits are
in rising order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Extent
     - Order
   * - West (x = 0)
     - M4 and M6, alternating
     - 1,137
     - y from 0.24 to 154.20
     - North to south: ``exp_tri_idx``, ``exp_tri_vld``, ``exp_tri_cull``,
       ``exp_tri_last``, ``exp_valid``, ``exp_ready``, ``exp_cfg``,
       ``exp_vtx_last``, ``exp_vtx_vld``, ``exp_vtx_data``
   * - Inner north-facing edge (y = 77.22)
     - M5
     - 630
     - x from 156.43 to 307.66
     - West to east, the clip unit's pin order (``pin_order.txt``). The
       triangle pins are packed from x = 156.43 to 166.92, the record
       control pins follow from 173.28, and ``clip_rec_data`` is spread over
       the ring banks from 176.93
   * - South (y = 0)
     - M5
     - 35
     - x from 83.23 to 100.63
     - East to west: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0:15]``,
       ``scan_out[0:15]``

``scripts/check_abstract.py`` holds ``moc.lef`` to the database: every port
with its shapes and direction, the three orders above, the notch, the
reserved tracks, M7 coverage and the supply pins.

Reserved M7 tracks
------------------

M7 runs vertically with a pitch of 0.064 um, its first track at x = 0.016.
One track in four, from the first, is reserved for the cluster's own nets:
x = 0.016 + 0.256 k for k = 0 to 1,206, 1,207 tracks over the whole L
(``views/reserved_m7.txt`` lists them). They carry no shape of ours
(``views/rules.txt``, rule ``reserved_m7``). ``write_abstract_lef`` bloats the
M7 obstruction over them, so ``scripts/abstract_lef.py`` cuts it back to 0.048
um from each track's centre (half the wire width plus one spacing). A
minimum-width wire on a reserved track is then legal against the abstract.
Our own M7 shapes, the grid's V6-M7-V7 stacks and the clock trunk, stand on
the neighbouring tracks at exactly that spacing.

Power
-----

The supply pins are the grid's M9 straps, vertical, 1.6 um wide and 5.4 um
apart for each net, with VSS at x = 2.28 + 5.4 k and VDD at x = 4.98 + 5.4 k.
West of x = 154.44 they run from y = 1.07 to 153.37 (VDD) and from 0.79 to
153.59 (VSS). East of it they stop at y = 76.22, below the notch. M8 carries
the grid's straps below M9 and is obstruction in the abstract, not pin.
From release 1.3 each feed point (the bump plan below) has a landing: an M9
bar 1.98 um high through the point across the next straps of its net (one
a side for VDD, two for VSS), and the other net's straps stop 1 um above and
below the bar, so near each feed point a strap of the other net is in two
pieces, each a pin of its own. The bars are pins of their net too (15 a
rail, from 6f395fa): the abstract's VDD pin has 115 M9 shapes and its VSS
pin 96 (``make check-views``: every M9 shape of each supply net is a pin
shape). Under each feed strap an M8 bar 1.8 um wide joins the next M8
straps of its net; M8 stays obstruction in the abstract. A cluster's bumps
must land on the feed points below, where the bars are.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - First strap (x)
   * - ``VDD``
     - 56
     - 4.98 to 6.58
   * - ``VSS``
     - 57
     - 2.28 to 3.88

On the workload at SS the block draws 78.5 mW (sign-off's power check on
release 1.3; 79.4 mW on release 1.2, of which 44.1 mW in the macros, their
Liberty power plus the requirements' 10.8 mW, 11.6 mW in the clock network,
10.0 mW sequential and 13.7 mW combinational, 3.9 mW of it leakage). At
0.63 V that is about 125 mA a rail, fed at 15 points, so about 8 mA a feed
point on average. Every macro clock pin is
gated by its port's use; with ``scan_en`` high every gate is open. The
Liberty timing models carry no power groups, so a cluster power analysis
takes the block's figure from here or runs on ``moc.v`` with the SPEF.

The block's drop is judged with these assumptions (*Specification of moc*,
Power grid):

.. list-table::
   :header-rows: 1

   * - Assumption
     - Value
   * - Corner, supply
     - SS, 0.63 V
   * - Limit, each rail
     - 2% (12.6 mV)
   * - Bumps, each rail
     - 50 um apart, VDD from (25, 25), VSS from (50, 25), each fed at a point
       of the nearest M9 strap of its net: 15 feeds a rail
       (``signoff/moc.power.toml``)
   * - Macros
     - 4 x 1.5 + 2 x 0.8 + 8 x 0.4 = 10.8 mW
   * - Cells
     - 35.3 mW, from sign-off's power run

Each drop check takes its own macro powers. Sign-off's drop check counts
the macros' Liberty power plus the requirements' figures above (78.5 mW in
all) and reads 1.28% on VDD and 1.81% on VSS on release 1.3 (2.56% and
3.18% on release 1.2). The own check (``make ir-spec``) takes the
requirements' macro powers and sign-off's cell powers and reads 1.07% and
1.26%; with the macros' Liberty power alone it reads 1.19% and 1.70%. The
cluster's own grid and bumps add their drop to ours, so the cluster must
share the 2% between the two levels. Bumps at other places than those
above, or a coarser pitch, raise the block's share.

Clock
-----

``clk`` is the only clock port, on M5 at x = 100.62 on the south edge. It
carries ``core_clk`` (909 ps) in the modes ``func`` and ``capture`` and
``scan_clk`` (10 ns) in ``shift``. The tree inside is built and balanced
over all 15,074 sinks, the 24 macro clock pins included; each macro clock
pin has its own clock gate inside the block, open whenever ``scan_en`` is
high.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - Model, min to max tree path (ps)
   * - SS
     - 244.8
     - 304.4
     - 59.7
     - 184.8 to 249.3
   * - FF
     - 156.9
     - 201.7
     - 44.8
     - 129.0 to 177.4

The first three columns are the late rise arrival at every sink with the
block's constraints (a ``BUFx4`` driving ``clk``) and 5% OCV
(``runs/release-1.3/a/clock.txt``; release 1.2: 311.2 ps latest and 69.7 ps
skew at SS). The last is what the timing models give
as ``min_clock_tree_path`` and ``max_clock_tree_path`` for a rising edge,
with an ideal edge at ``clk`` and no derate. A tree builder that balances the
cluster's registers against ``moc`` reads these. The first three columns are
what the block's own registers see with a real driver and OCV.

Reset
-----

``rst_n`` is the cluster reset, synchronous and active low, shared with the
exporter and the clip unit. A reset of ``moc`` alone is not supported
(*Interface of moc*, Reset). It must be sampled low at four successive rising
edges of ``clk`` at least. From the third edge after it is first sampled
low, ``exp_ready``, ``clip_tri_valid`` and ``clip_rec_valid`` are low, and
they stay low at least until the third edge after it is sampled high again.
The exporter must send nothing while ``rst_n`` is low. ``rst_n`` has a budget
of 455 ps outside the block, like the export port.

Configuration packets
---------------------

From release 1.4 bit 31 of a configuration packet sets degenerate-triangle
culling from bit 25 (*Interface of moc*, Configuration packets). Release
1.3 ignored both bits. The exporter must drive bit 31 low in every packet
that is not meant to set the field, because a stray high bit there can turn
culling on and drop every triangle that names a vertex twice.

Scan
----

Every flop is a scan flop on one of sixteen chains, stitched by location
and then ordered so that each leaf cluster's flops are consecutive.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` high
shifts, at ``scan_clk`` (100 MHz) on ``clk``. In ``func`` and ``capture``,
``scan_en`` must be low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Output
   * - 0 to 12
     - 950
     - as shifted in
   * - 13 to 15
     - 951
     - inverted

Each scan flop passes its inverted output to the next, so a chain of odd
length delivers the complement of what was shifted in. A bit reaches
``scan_out[n]`` after as many shift edges as its chain has flops. The
chains hold 15,203 flops, 100 spare flops among them
(``reports/cts/scan_chains.csv`` of the release build), and the flush
through all sixteen passes on the final netlist of the release layout.
After scan, ``rst_n`` must be held low for the minimum reset before
functional traffic, since shift and capture leave every flop in an
arbitrary state.

Hold inside the block
---------------------

The cluster times ``moc`` flat, and the asap7 notes of signoff's closing
help read hold inside a block 4 to 6 ps worse there than in the block
alone. The ECO therefore holds every endpoint to 9 ps of hold at FF on
the block's extracted parasitics (6 ps for that, 3 ps for the reroute of
the nets that hold buffers split), and sign-off of release 1.3 reads
+8.8 ps at FF in every mode (release 1.2: +8.2 ps).

Port budgets
------------

Budgets are the time left outside the block, counted from the mean clock
arrival at the block's registers (``constraints/core_ports.tcl``,
``constraints/shift.sdc``). Inside, a path keeps 909 - 455 - 27 = 427 ps at
the export port and 518 ps at the clip port before derating.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - ``func``, ``capture`` (ps)
     - ``shift`` (ps)
     - Driver or load assumed
   * - ``exp_*`` but ``exp_ready``
     - in
     - 455, min 0
     - 5,000, min 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``exp_ready``
     - out
     - 455, min 0
     - 5,000, min 0
     - 4 fF
   * - ``clip_tri_ready``, ``clip_rec_ready``
     - in
     - 364, min 0
     - 5,000, min 0
     - ``BUFx4_ASAP7_75t_R``
   * - other ``clip_*``
     - out
     - 364, min 0
     - 5,000, min 0
     - 2 fF (4 fF in ``shift``)
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 455, min 0 (``scan_en`` held at 0)
     - 5,000, min 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out``
     - out
     - 455, min 0
     - 5,000, min 0
     - 4 fF

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``moc.gds``
     - The layout, for the chip's stream-out, DRC and LVS
   * - ``moc.lef``
     - Abstract for placing and routing the cluster
   * - ``moc_ss.lib``, ``moc_ff.lib``
     - Timing models: setup at SS, hold at FF
   * - ``moc_model.sdc``
     - The constraints the models are written from: ``core_clk`` alone,
       propagated, no driving cell or port delay
   * - ``moc.v``
     - Netlist without fill and taps, for simulation and flat timing
   * - ``moc_ss.spef``, ``moc_ff.spef``
     - Parasitics for flat timing with ``moc.v`` (ASAP7 has one extraction
       rule set, so the two differ only in name)
   * - ``moc_func.sdc``, ``moc_capture.sdc``, ``moc_shift.sdc``
     - The block's constraints in each mode as sign-off reads them, with
       propagated clocks and the port budgets above, for flat timing with
       ``moc.v`` and a SPEF
   * - ``pin_order.txt``
     - The clip unit's pin order
   * - ``reserved_m7.txt``
     - The reserved M7 tracks
   * - ``rules.txt``
     - The manufacturability rules on the routed database

Each model is written in a session that holds its corner alone, since with
both corners loaded the fast model gets the slow clock-to-output, and from
an SDC without a driving cell, which the model would count into every arc.
``scripts/check_timing_model.py`` times ten inputs and ten outputs of the
two interfaces, at a rising and a falling edge, flat (``moc.v`` with the
corner's SPEF) and through the corner's model, both with ``moc_model.sdc``,
and compares them. It allows 2 ps, four times the largest difference seen on
sound views (0.5 ps on the views of 76ee65a, 0.3 ps on release 1.1's, 0.5 ps on release 1.2's, 0.4 ps on release 1.3's). A driving cell counted into the arcs would add about 25 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup and hold at inputs, largest difference (ps)
     - Late clock-to-output, largest difference (ps)
     - Early clock-to-output, model later by up to (ps)
   * - SS
     - 0.0
     - 0.4
     - 23.4
   * - FF
     - 0.0
     - 0.4
     - 12.9

(``runs/release-1.3/a/model.txt``.) A model has one delay table for each
output arc, the late one, so its early clock-to-output is later than the
block's own. Hold checks at the cluster on paths that start at ``moc``'s
outputs are therefore optimistic by up to 12.9 ps at FF. Keep that margin there, or time those paths flat with
``moc.v``, the SPEF and ``moc_func.sdc``.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make views``
     - Writes ``build/moc/views`` from ``build/moc/6_final.odb`` and
       ``6_final.gds`` (8.3 minutes on eight threads for the release
       layout)
   * - ``make check-views``
     - Checks the abstract against the database and the models against
       flat timing
   * - ``make views-commit``
     - Copies ``moc.lef``, ``moc_ss.lib`` and ``moc_ff.lib`` into ``views/``
       for commit

Sign-off's ``rebuilt`` check holds the committed copies in ``views/`` to
the ones just built.

Release 1.4's views stay at its release commit, 8942f18
(``views/release-1.4``), with its configuration-packet rule above; release
1.5's replace release 1.3's in ``views/`` and carry the same function as
release 1.4's.

Spare cells (release 1.5)
-------------------------

From release 1.5 the layout carries spare cells for a metal-only change
(*Specification of moc*, Release 1.5): 50 groups of 22 LVT cells and a
TIELOx1, placed and fixed in the floorplan stage and never used by the
function. ``build/moc/reports/floorplan/spares.rpt`` lists each group with
its kind (grid, hole, open strip) and place; ``runs/release-1.5/a/spares.png``
shows them on the release layout.

.. list-table::
   :header-rows: 1

   * - Item
     - State in the layout
     - What a metal-only change does with it
   * - Gates (NAND2xp5, NOR2xp33, INVx1, XNOR2xp5, AOI22xp5, AO22x1, BUFx2)
     - every input on the group's tie net ``spare_<group>_low``, output
       unconnected
     - cuts the inputs it needs from the tie net and routes them, and
       routes the output to its load
   * - Flops (SDFHx1, two a group)
     - clock on a free-running leaf of the core clock's tree, scan enable
       on ``scan_en``, data input on the tie net, in a scan chain (QN on a
       net of its own, ``<flop>_qn``, to the next flop's scan input)
     - cuts D from the tie and routes it; the clock, the scan enable and
       the chain stay, so the flop is timed and full scan holds
   * - Tie (TIELOx1, one a group)
     - drives every spare input of its group; the tie split of the
       placement stage leaves it in place (DR-33)
     - stays; a cut input leaves its tie net shorter
   * - Names
     - ``spare_<group>_<cell>_<n>``, ``spare_<group>_tielo``
     - keeps them, so the next change can still find the group's unused
       cells by name

A change that takes a spare flop onto a new function keeps its chain
position: the scan flush and the chain lengths do not change. Sign-off's
equivalence and RTL checks compare the final netlist with the synthesized
one and the RTL, in which the spares do not stand; with their outputs open
and the flops holding 0 under ``scan_en`` = 0, both pass with the spares in
(tried on a placed netlist before routing, and on the release layout).
