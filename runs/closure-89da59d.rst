Closure experiments at placement, tree and global route (1b812d8, 89da59d)
==========================================================================

The routed run of 76ee65a missed setup by 86.1 ps on the pack-to-ring
write data, hold by 10.3 ps, and the static drop by 0.47 points. We judged
each fix at the placement, tree or global-route stage of a development
build (the frozen synthesis and floorplan of 76ee65a, four threads for
placement and eight after it, as the Makefile pins them) before the full
rebuild. The figures are the flow's own (placement-estimate or global-route
parasitics), not sign-off's.

Ring write registers
--------------------

Global placement left each ring write register on the straight line between
the packer's rotation and its bank pins, mostly at the bank, so the 93 um
crossing carried the rotation's 14 levels of logic. All 1,024 drivers of the
registers' D pins sit in the packer's area west of the ring banks.

The first try moved each register to its D driver after global placement.
Timing-driven placement had already buffered those nets, so the driver was
a repair buffer beside the register and nothing moved: the first global
route still read -143.8 ps on ``u_ring/write_data[917]``. The second try
follows the D net back through the buffers to the logic driver and moves
the register and those buffers there (89.2 um on average). The crossing is
now the register's output net to the bank pins, with a whole cycle.

.. list-table::
   :header-rows: 1

   * - SS setup (ps)
     - 76ee65a
     - registers at their logic drivers
   * - first global route, before repair
     - -143.5 (``write_data[939]``)
     - -33.4 (``u_xbus/store_count[1]``)
   * - global-route stage, after repair and reroute
     - -139.2, TNS -447.9
     - -6.4, TNS -51.9
   * - FF hold at global route
     - +2.0
     - -0.5

The worst path left at global route is the packer's select logic itself:
``beat_kept[2]`` through about 12 levels to a select net that fans out to
256 registers, 987.8 ps against 981.5. No global-route overflow.

Port registers and tree buffers
-------------------------------

Port registers of both interfaces (1,795: endpoints of paths from the
``exp_`` and ``clip_`` inputs, startpoints of paths to their outputs) now
form leaves of their own. After the tree is built each such leaf is timed
against the mean arrival at SS. On this placement the 86 port leaves were
-20.3 to +6.5 ps from it; 29 leaves more than 10 ps early got a leaf buffer
ahead of them, which left -10.0 to +6.1 ps. None was late enough to move
ahead of its tile buffer.

Trunk, tile and root buffers are kept 6 um clear of rows that end at a
macro, where the rail is fed from one side. The drop misses of 76ee65a sat
at two tile buffers beside remap bank 5 (VDD, 2.47%) and one beside the
staging macro (VSS, 1.96%). Whether this closes the drop is judged on the
routed run.

Scan chains by leaf
-------------------

Of the 5,175 hold buffers of the 76ee65a tree, 3,316 sat on scan shift
paths, 1,137 on port inputs (the export port's input registers), 659 on
macro inputs and 63 elsewhere (``scripts/hold_buffers.py``). A shift path
between two leaves has their skew to cover. The tree stage now keeps each
chain's placement order but takes the flops of one leaf together.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - 76ee65a
     - 1b812d8
     - 89da59d
   * - shift paths between leaves
     - (not counted)
     - 10,830
     - 1,714
   * - hold buffers
     - 5,175
     - 5,002
     - 1,899
   * - SS setup / FF hold (ps)
     - +11.7 / +5.8
     - +14.5 / +7.6
     - +13.8 / +8.1
   * - global-route stage, SS setup / FF hold (ps)
     - -139.2 / +2.0
     - -6.4 / -0.5
     - +10.8 / +1.1

The scan flush of the tree-stage database passes on all 16 chains with the
new chain report (15,046 flops, 3,812 shifts). The flush checks each chain's
length and shifting, not the order within a chain, so it passes with the
placement's chain report too. No global-route overflow in either run. The ring's macro-input hold
buffers fell from 300 to 5 with the write registers moved, since their
outputs now travel to the banks.

ECO hold buffers
----------------

The ECO stage now adds hold buffers after the flavour swaps, on extracted
parasitics, locks every other cell, takes up the wires of the touched nets
and routes them in a session of its own. On the detailed route of 76ee65a it
added 46 buffers and took FF hold from -20.0 ps (TNS -149.7) to +3.0 ps, with
0 router violations, no trunk net rewired and the three rules passing; SS
setup was unchanged (-86.1 ps). The stage took 21.7 minutes.

DRC V1.S.2
----------

The one V1.S.2 marker of 76ee65a is not at a rail via, as first read, but
between the router's pin-access via on an M1 finger of a leaf clock gate's
CLK pin (``ICGx8DC``) and that pin's own V1 cut, 4 nm apart in x and 18 nm in
y (the rule asks 23 nm corner to corner). The router's rules do not have it.
A one-off KLayout run of this rule alone (its lines from the kit's deck, not
kept in the project) over the whole GDS of 76ee65a found that one
marker and no other.
