Specification of moc
====================

``moc`` is the mesh shader output compactor of a geometry cluster. A mesh
shader workgroup exports up to 256 triangles and up to 256 vertices, each
vertex with one to four 256-bit records. Many triangles are culled, and many
vertices end up referenced by no surviving triangle. The compactor drops
both, renumbers the surviving vertices densely, rewrites the triangles'
indices to the new numbers, and hands triangles and records to the clip unit
next to it. The chip has twelve of these blocks, one per geometry cluster.

The block runs at 1.1 GHz on ASAP7 with 14 SRAM macros on an L-shaped
outline. It was planned at about 48,000 standard cells, and synthesis of
the frozen RTL gives 58,247 at ``TL = 4`` (see Measured size). Its ports and
everything seen at them are specified in *Interface of moc*. This document
gives the internal structure, the budgets and the physical plan with its
floorplan and clock tree. Measured figures come from the routed run of the
stage scripts of 76ee65a (``runs/route-76ee65a.rst``) unless another run is
named (the release layout's are in ``runs/release-1.1.rst``), and a report
path such as ``reports/floorplan/outline.rpt`` is one of that run's build
reports.

Release 1.2 changes the RTL after freeze in two places (Architecture, 13).
Every macro clock pin gets its own clock gate, which is the power job of
the release (see Macro clock gates and Power). The ring's read select is
held in one register for each bank pair, with that pair's muxes (see
Output ring), because the
worst path after global route in the clean rebuild of release 1.0 was a
ring read into ``clip_rec_data`` and a repeater of the same net class
missed its slew limit. Units, macros, ports, pin order, outline, rules and constraints
stay as they were, and every port of every bench run is cycle-identical to
release 1.1 (see Verification). The figures of the
release 1.2 build are in the release 1.2 record. A figure here that names
a run of release 1.1 or earlier is that run's.

Release 1.3 leaves the RTL and the constraints as they are and changes the
power grid and the staging pair's position, so that sign-off's drop check,
at its own load, holds 2% on both rails (see Power grid; figures in the
release 1.3 record). It also routes the trunk's last round through pin
windows that cannot chain, splits the tie cells beside their loads (see
Clock tree) and writes the feed landings into the abstract's supply pins.

Release 1.4 adds one configuration field, degenerate-triangle culling, as
a functional ECO on release 1.3's routed database (Architecture, 15). The
RTL and scripts here stay those of release 1.3, so that ``make`` rebuilds
the signed-off base, and the RTL and test change is a patch that applies to
a copy (see Degenerate-triangle cull).

Data flow
---------

Two paths leave the receiver.

* Triangle path: the receiver passes each beat's triangles to staging, which
  drops the culled ones and packs the survivors into rows of four, and to
  the bitmap unit, which marks every vertex that a survivor names. Once a
  workgroup's last triangle beat is marked, the prefix sum turns its bitmap
  into a remap table (old index to kept flag and new index) in eight remap
  banks. Rewrite then reads the staging rows, looks up all three indices of
  every triangle in the remap banks and sends the rewritten triangles to the
  clip unit, four a beat.
* Record path: the receiver passes each beat's records into the record
  queue, which carries them across the block towards the output ring. The
  packer waits until its workgroup's bitmap is complete, keeps the records of
  marked vertices, compacts them and rotates them into the ring's bank
  order. The ring is a 256-record FIFO in four single-port banks that the
  clip unit reads two records a cycle.

Each workgroup gets a two-bit sequence number when its first triangle beat
arrives. The number is its remap slot, and its low bit picks its bitmap, so
up to four workgroups can be between the port and the clip unit, and two
can hold a bitmap. ``moc_wgctl`` allocates and frees slots and bitmaps and
holds back a new workgroup while its slot or bitmap is still in use.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Unit
     - Function
     - Planned cells
   * - ``moc_rx``
     - Input register and one beat of skid room, registered ``exp_ready``,
       packet decode, configuration registers, workgroup framing, size
       limits
     - 3,000
   * - ``moc_tstage``
     - Drops culled triangles, packs survivors into rows of four, writes one
       row a cycle into the two staging macros; 128-row circular buffer
       freed as rewrite reads
     - 1,500
   * - ``moc_bitmap``
     - Two 256-bit bitmaps in flops, twelve marks a cycle; a workgroup's
       first beat loads its marks instead of ORing them
     - 4,500
   * - ``moc_psum``
     - 32 bitmap bits a cycle, eight cycles a workgroup; writes one remap
       word into each of the eight banks a cycle
     - 3,000
   * - ``moc_rewrite``
     - ``TL`` lanes: staging prefetch, ``3 * TL`` lookup request registers,
       per-bank arbitration, same-word merging, retry, in-order completion,
       output queue
     - 12,000
   * - ``moc_xbus``
     - Record queue of eight beats of 1,024 bits, with the crossing stage
     - 11,000
   * - ``moc_pack``
     - Keeps records of marked vertices, compacts, rotates by the write slot
     - 6,000
   * - ``moc_ring``
     - Four banks with a write register each, two reads a cycle with a read
       select for each bank pair, wrap-bit pointers, end-of-workgroup
       tracking
     - 3,500
   * - ``moc_wgctl``, ``moc_reset``
     - Slot and bitmap ownership, reset tree
     - 2,000

Measured size
~~~~~~~~~~~~~

The planned units add up to 46,500 cells, and the requirements' estimate is
about 48,000. Synthesis of the frozen RTL (3c439e4) at ``TL = 4`` and a
record queue of eight beats gives 58,247 cells and 8,708.0 um2 of cell area
before the scan flops are swapped in (``reports/synth/cells.txt`` of the
routed run of 76ee65a, written by ``scripts/synth_report.py``). That is 25%
over the plan and 21% over the estimate. The classes below are counted by
cell name from the same run's ``reports/synth/synth_stat.txt``. Mux cells
are the two-level AND-OR cells with two or more wide groups (``AO22``,
``OA22``, ``AO221``, ``OA222``, ``AO33`` and their kin), which is how the
kit, having no mux cell, builds most selections. Inverters are mostly the
second half of each flop, since every flop maps to ``DFFHQNx1``, whose only
output is inverted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
     - Flops
     - Clock gates
     - Mux cells
     - Other logic
     - Inverters
     - Buffers, ties
   * - ``moc_rx``
     - 3,000
     - 4,414
     - 1,660
     - 5
     - 36
     - 1,109
     - 1,426
     - 178
   * - ``moc_tstage``
     - 1,500
     - 1,734
     - 237
     - 2
     - 271
     - 742
     - 207
     - 275
   * - ``moc_bitmap``
     - 4,500
     - 5,345
     - 905
     - 3
     - 1,536
     - 1,781
     - 631
     - 489
   * - ``moc_psum``
     - 3,000
     - 3,024
     - 516
     - 3
     - 67
     - 1,660
     - 515
     - 263
   * - ``moc_rewrite``
     - 12,000
     - 10,534
     - 1,100
     - 17
     - 499
     - 6,772
     - 497
     - 1,649
   * - ``moc_xbus``
     - 11,000
     - 18,143
     - 7,453
     - 7
     - 1,216
     - 6,114
     - 2,288
     - 1,065
   * - ``moc_pack``
     - 6,000
     - 7,423
     - 1,341
     - 3
     - 1,050
     - 4,096
     - 95
     - 838
   * - ``moc_ring``
     - 3,500
     - 7,268
     - 1,769
     - 8
     - 27
     - 3,426
     - 1,676
     - 362
   * - ``moc_wgctl``, ``moc_reset``, top level, remap wrappers
     - 2,000
     - 362
     - 65
     - 0
     - 4
     - 138
     - 70
     - 85
   * - Total
     - 46,500
     - 58,247
     - 15,046
     - 48
     - 4,706
     - 25,838
     - 7,405
     - 5,204

Two units hold most of the excess.

* The record queue (``moc_xbus``) is 7,143 cells over its plan. Its flops
  are exactly the crossing register and six storage entries of 1,063 bits
  (1,024 record bits, four lane valids, four vertex numbers of 8 bits, the
  last flag and the sequence number), 7 x 1,063 = 7,441, and 12 pointer and
  control flops. The plan counted little more than these flops. The queue
  head's six-way select adds about 7,300 cells (6.9 a bit), and the flops'
  inverted outputs 2,288 inverters.
* The ring (``moc_ring``) is 3,768 cells over. The write register of each
  bank (the fix of DR-1, 4 x 263 bits) and the 526-bit output register are
  1,578 flops, each with an inverter in its path, which the plan's 3,500
  cells could not hold beside the pointers and the read control.

The receiver is 1,414 cells over, since its port register (1,136 bits) and
its four-entry triangle queue (4 x 115 bits) alone are 1,596 of its 1,660
flops. The packer is 1,423 over and the bitmap 845. Rewrite is 1,466 under
its plan, and workgroup control with the reset tree far under.

Nothing was added or taken out to reach a count, and the RTL carries no
logic that does not serve the function. The size was set only through
``TL`` and the record queue depth. On an earlier RTL (run of a17c414,
``runs/place-a17c414.rst``) ``TL`` = 3, 4, 5 and 6 gave 62,229, 59,573,
67,391 and 71,245 cells, so ``TL = 4`` is nearest the estimate and stays.
A queue of seven beats took the workload to 37.7 cycles a workgroup and six
beats to 40.7, over the target, so the queue stays at eight beats. After
the clock tree, repair and routing the block has 65,957 cells without fill
on the release layout (``runs/release-1.1/l_util.txt``), of which 1,166 are
clock tree cells and 1,889 hold buffers.

The table is that of the frozen RTL. Release 1.2 adds 24 macro clock gates
in the macro wrappers and 4 select flops in the ring, which sit with the
ring's read muxes in two ``moc_ring_select`` modules (see Output ring): at
``TL = 4`` it synthesizes to 58,516 cells (21.7% SLVT) and routes to 66,398
without fill (release 1.2 record, build R1 of 9c577b2).

Staging
~~~~~~~

A staging row is four 32-bit triangle words, one 64-bit word in each of the
two ``fakeregfile_128x64`` macros. The architecture leaves the top eight bits
of each triangle word unused; we use four of them to tag the row, so that
rewrite needs no side table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:0]``
     - The three old indices, as received
   * - ``[24]``
     - Lane holds a surviving triangle
   * - ``[25]``
     - Last row of the workgroup (set in all four words)
   * - ``[27:26]``
     - Sequence number of the workgroup
   * - ``[31:28]``
     - Zero

Rows are full except a workgroup's last, which holds zero to four survivors
from lane 0. A workgroup with no survivor writes one row with no valid lane.
The 128 rows hold two workgroups of 256 triangles. A workgroup is capped at
256 triangles by the receiver, so staging can never fill with one workgroup
whose last beat cannot enter.

Remap banks
~~~~~~~~~~~

A remap word holds four 9-bit entries, entry ``e`` in bits ``[9e+8:9e]``
with the kept flag in bit 8 and the new index in bits 7 to 0; bits 45 to 36
are written zero. Vertex ``v`` of the workgroup in slot ``s`` lies in bank
``(v >> 2) & 7`` at address ``8 * s + (v >> 5)``, entry ``v & 3``. In prefix
sum cycle ``c`` the 32 vertices ``32c`` to ``32c + 31`` are one word in each
bank, all at address ``8 * s + c``.

Rewrite makes twelve lookups a cycle at ``TL = 4``. Each bank gives one word
a cycle, so requests that meet on a bank are arbitrated oldest first, those
for the same word share the read, and the losers retry in the next cycle.
Triangles leave in order. Meshlet index streams name neighbouring vertices,
so most lookups of a row fall into two or three words.

Output ring
~~~~~~~~~~~

Ring slot ``t`` is word ``t / 4`` of bank ``t mod 4``. Each cycle in which a
read is due, the read takes the two banks of slots ``r`` and ``r + 1``, and
the writes use the other two; each bank has a write register so that a
record waits there while its bank is being read. Pointers carry a wrap bit
and the occupancy is 9 bits, so a full ring never reads as empty. The reader
holds back a workgroup's final records until the packer reports that the
workgroup's records have ended, so the last beat always carries
``clip_rec_last``.

Banks 0 and 1 form pair 0, banks 2 and 3 pair 1, each pair with its own
channel (see Channels). The output register loads the oldest pending beat,
whose low record comes from bank ``r mod 4`` and whose high record from
the next bank. In release 1.1 one two-bit select, taken from the pending
slot, steered all 512 bits of both halves, so its nets crossed between the
pairs through repeater chains. From release 1.2 each pair has a read
select of its own (``u_ring.g_pair[p].u_select``, a ``moc_ring_select``
with ``PAIR = p``), which holds its own copy of the two-bit select
register, not reset, and the muxes of the pair's two banks, ``2p`` (west)
and ``2p + 1`` (east):

* Both registers load ``select_next``, the bank bits of the slot that the
  oldest pending beat will hold in the next cycle. With ``read_next =
  pending_read[0] ^ output_load``, that is ``next_slot[1:0]`` when the
  beat being issued goes into the pending entry ``read_next``, and
  ``pending_slot[read_next][1:0]`` otherwise.
* ``low_part`` is ``select[0] ? east_rdata : west_rdata`` when
  ``select[1] == PAIR`` and zero otherwise; ``high_part`` is the same
  with ``second = select + 1`` in place of ``select``.
* The ring ORs the two pairs' parts: the low half of ``clip_rec_data``
  is pair 0's ``low_part`` OR pair 1's, the high half likewise from
  ``high_part``.

For example, with the oldest beat at slot 7 the select is 3: pair 1 gives
the low record from bank 3 and pair 0 the high record from bank 0.

The two registers always hold the same value, so synthesis would merge
them. They stay apart because each is a module of its own and synthesis
keeps every module (``SYNTH_MINIMUM_KEEP_SIZE = 0``). The muxes are in the
same module for the same reason. In the first synthesis of the per-pair
registers the muxes were still in ``moc_ring``, and synthesis merged both
pairs' muxes into single cells for each bit, so both select copies reached
loads across both pairs' columns: in its placement pair 0's select loads
lay from x = 140 to 278 um. In a module of their own each pair's muxes
stay apart. Synthesis maps the two modules without SLVT cells (see Flow).

After global placement ``flow/place.tcl`` pulls every cell of a pair's
select module, its register and its muxes, into the column over the pair's
two banks: x from the west bank's west edge to the east bank's east edge,
2 um inside each side so that legalization keeps the cells there, and y
unchanged. Left where global placement put them, pair 0's muxes reached
42 um into pair 1's column (to x = 248 um), towards the record registers
of their bits (placement of 339ed69's RTL). With the pull, placement moved
54 cells of pair 0 and none of pair 1 (the stage's ``place: ring read
select of pair`` lines).

The placement check (``scripts/check_floorplan.py``, item ``ring_select``,
in ``make check-place``) holds the two select flops of each pair, and every
load reached from them through buffers and inverters, in the pair's zone:
the column over its two banks and their channel, from the south edge up to
half the die height, the clip edge, where the record pins are. On the
placement without the pull (the same netlist) it failed with 46 misses,
and with the pull it passes.

Memories and their models
-------------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 8.36 x 33.6
     - Staging rows
   * - ``fakeregfile_32x46`` (1R1W)
     - 8
     - 6.08 x 16.8
     - Remap banks, four workgroups of eight words
   * - ``fakeram7_64x256`` (1RW)
     - 4
     - 33.25 x 46.8
     - Output ring, 64 records a bank

The kit ships no usable behavioural model for these macros, so the project
has its own in ``rtl/macros/``, with exactly the LEF's pins. Read data
appears after the clock edge and holds until the next read. A register
file's read and write of one address at the same edge return the old word;
the design never does this. The single-port RAM's write leaves ``rd_out``
unchanged (no write-through). ``tests/unit/moc_macros_tb.sv`` checks each
model's masked write, read latency, hold and read-during-write. The Liberty
of the three macros is a single typical view, so the constraints give them a
10% derate.

Wrappers
~~~~~~~~

Each macro sits in a wrapper of its own, which from release 1.2 also holds
the clock gate of every clock pin of the macro (see Macro clock gates). The
register file wrappers write whole words (``wmask_in`` all ones).

.. list-table:: ``moc_sram_remap`` and ``moc_sram_stage``
   :header-rows: 1

   * - Port
     - Dir
     - Width, remap / stage
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, into both gates
   * - ``scan_en``
     - in
     - 1
     - Test enable of both gates
   * - ``rclk_en``
     - in
     - 1
     - Read clock enable (gate ``u_rclk_gate`` to ``rclk``)
   * - ``ren``
     - in
     - 1
     - Read enable
   * - ``raddr``
     - in
     - 5 / 7
     - Read address
   * - ``rdata``
     - out
     - 46 / 64
     - Read data, after the clock edge, held until the next read
   * - ``wclk_en``
     - in
     - 1
     - Write clock enable (gate ``u_wclk_gate`` to ``wclk``)
   * - ``wen``
     - in
     - 1
     - Write enable
   * - ``waddr``
     - in
     - 5 / 7
     - Write address
   * - ``wdata``
     - in
     - 46 / 64
     - Write data

.. list-table:: ``moc_sram_ring``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, into the gate
   * - ``scan_en``
     - in
     - 1
     - Test enable of the gate
   * - ``clk_en``
     - in
     - 1
     - Clock enable (gate ``u_clk_gate`` to ``clk`` of the macro)
   * - ``ce``
     - in
     - 1
     - Chip enable
   * - ``we``
     - in
     - 1
     - Write, with ``ce``
   * - ``addr``
     - in
     - 6
     - Word address
   * - ``wdata``
     - in
     - 256
     - Write data
   * - ``rdata``
     - out
     - 256
     - Read data, unchanged by a write

``moc_ring_select`` has one parameter, ``PAIR``, the number of its bank
pair (0 or 1).

.. list-table:: ``moc_clock_gate`` and ``moc_ring_select``
   :header-rows: 1

   * - Module
     - Port
     - Dir
     - Width
     - Function
   * - ``moc_clock_gate``
     - ``clk``
     - in
     - 1
     - Clock
   * - ``moc_clock_gate``
     - ``en``
     - in
     - 1
     - Enable, latched while ``clk`` is low
   * - ``moc_clock_gate``
     - ``test_en``
     - in
     - 1
     - Test enable, ORed with ``en`` ahead of the latch
   * - ``moc_clock_gate``
     - ``gclk``
     - out
     - 1
     - Gated clock, ``clk`` AND the latched enable
   * - ``moc_ring_select``
     - ``clk``
     - in
     - 1
     - Core clock
   * - ``moc_ring_select``
     - ``select_next``
     - in
     - 2
     - Bank bits of the oldest pending beat's slot in the next cycle
   * - ``moc_ring_select``
     - ``west_rdata``
     - in
     - 256 (``REC_W``)
     - Read data of bank ``2 * PAIR``
   * - ``moc_ring_select``
     - ``east_rdata``
     - in
     - 256 (``REC_W``)
     - Read data of bank ``2 * PAIR + 1``
   * - ``moc_ring_select``
     - ``low_part``
     - out
     - 256 (``REC_W``)
     - The pair's part of the beat's low record, zero when the first slot
       is in the other pair
   * - ``moc_ring_select``
     - ``high_part``
     - out
     - 256 (``REC_W``)
     - The pair's part of the beat's high record, zero when the slot after
       it is in the other pair

Throughput and latency
----------------------

The workload is one workgroup of 64 vertices and 124 triangles, 20% culled,
``R = 1``, with the clip unit always ready. Per workgroup in steady state:

* Port: 124 triangles at four a beat take 31 beats. The 16 record beats of
  workgroup *n* ride on the first triangle beats of *n+1*, so the port needs
  31 cycles.
* Ring: 64 writes and 64 reads. Reads run at two a cycle, so writes get the
  other two banks, two records a cycle, and a 16-beat burst of four records
  a beat needs the record queue. With ``B`` beats of queue the port stalls
  for about ``16 - B`` cycles, so the period is about ``47 - 2B``; at
  ``B = 8`` it is 31 cycles with no stall.
* Staging and rewrite: about 100 survivors make 25 rows. With staging
  circular, the period is ``max(31, Rw + 3)``, where ``Rw`` is the rewrite
  time, so conflicts may cost up to 1.4 cycles a row before the 40-cycle
  target is at risk.
* Prefix sum: about 10 cycles after the last triangle beat, overlapped with
  the previous workgroup's rewrite, since the remap is four slots deep.

An uncontended triangle leaves within 6 cycles of its staging read: read
(cycle 0), request registers (1), arbitration to the remap address pins (2),
remap data merged into the result registers (3), output register (4), at the
port in cycle 5. An assertion in ``moc_rewrite`` checks this bound in every
RTL simulation: a triangle whose staging read saw no contention since (no
lost arbitration, no wait for a remap slot, no stalled output beat) must
leave within 6 cycles. Synthesis drops assertions, so the netlist
simulations do not check it.

Clocks, modes and test
----------------------

The block has one clock port, ``clk``. The constraints name its clock
``core_clk`` (909 ps) in the modes ``func`` and ``capture`` and ``scan_clk``
(10 ns) in ``shift``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
     - Port budgets outside the block
   * - ``func``
     - ``core_clk``, 909 ps
     - 0 by case analysis
     - ``exp_*`` 455 ps, ``clip_*`` 364 ps, others 455 ps
   * - ``capture``
     - ``core_clk``, 909 ps
     - 0 by case analysis
     - as ``func``
   * - ``shift``
     - ``scan_clk``, 10 ns
     - timed input
     - 5 ns on every port

Clock gates are inferred in synthesis for every register group with an
enable of 16 bits or more, using the kit's integrated clock gate with its
test enable tied to ``scan_en``. The flow clones each gate so that none
drives more than one leaf cluster, and gated and free leaves have the same
depth (see Clock tree). The macro clock pins have gates of their own, written
in the RTL (see Macro clock gates).

Every flop becomes a scan flop (``SDFH``, whose only output is inverted).
Sixteen chains are stitched by location after global placement. Once the
leaf clusters are known, the tree stage keeps each chain's order but takes
the flops of one leaf together, so that few shift paths cross from one leaf
to another and need hold buffers for the skew between them (see Clock
tree). The reset is
synchronous, so no scan flop needs an asynchronous reset. Only control state
is reset; datapath flops and macro contents are not, and valid bits guard
them.

``rst_n`` goes through an entry register, a second register level and one
leaf register in each unit, so every leaf has depth three and the minimum
reset is four cycles (*Interface of moc*, Reset).

Macro clock gates
-----------------

From release 1.2 each of the 24 macro clock pins (``rclk`` and ``wclk`` of
the ten register files, ``clk`` of the four RAMs) has its own clock gate,
a ``moc_clock_gate`` in the macro's wrapper, and runs only in cycles in
which its port is used. In simulation the gate is a latch that is open
while ``clk`` is low, followed by an AND. The synthesis script
(``flow/orfs/synth.tcl``) maps every instance to the kit's
``ICGx1_ASAP7_75t_R`` (``flow/orfs/clock_gate_map.v``), under the
instance's own name, and drops the model. The tree stage swaps each gate to
the leaf gate cell and places it beside its macro's clock pin (see Clock
tree). Being clock gates, the 24 cells carry one site of padding
(Requirements, 5). The flops' inferred gates are unchanged.

Every enable comes from a register, or from logic on registers that is
settled early in the cycle, and never from the remap arbitration.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Enable
     - Port enable it covers
   * - Remap write clock, ``g_remap_bank[b].u_bank.u_wclk_gate``
     - 8
     - ``remap_wen[b]``, the registered write command of ``moc_psum``
     - ``wen``, the same signal
   * - Remap read clock, ``g_remap_bank[b].u_bank.u_rclk_gate``
     - 8
     - ``remap_rclk_en[b]`` of ``moc_rewrite``: some lookup request register
       ``i`` with ``q_valid && !q_done[i] && q_bank[i] == b``
     - ``ren``, set by the arbitration in the same cycle
   * - Staging write clock, ``u_tstage.u_stage_low`` and ``u_stage_high``,
       ``u_wclk_gate``
     - 2
     - ``write_valid`` register of ``moc_tstage``
     - ``wen``, the same signal
   * - Staging read clock, ``u_tstage.u_stage_low`` and ``u_stage_high``,
       ``u_rclk_gate``
     - 2
     - ``stg_rd_req`` register of ``moc_rewrite``, the read decision made a
       cycle ahead
     - ``ren`` (``stg_rd_req && stg_rd_ok``)
   * - Ring clock, ``u_ring.g_bank[b].u_bank.u_clk_gate``
     - 4
     - ``write_valid[b] || (issue && next_banks[b])``: a waiting write, or a
       read issued to the bank, from the ring's registers and its issue
       logic on them
     - ``ce``, equal to the enable

The remap read clock is the one gate whose enable is wider than its port
enable. ``ren[b]`` comes from the per-bank arbitration of the same cycle,
the one-cycle path from the request registers to the remap address pins
(see Timing budget). That is too late for the gate's latch, so the gate's
enable is set by every valid request register that names the bank and is
not yet done, whether it wins, loses or waits for its lane. No grant, winner or
``lane_ready`` reaches the gate (DR-16). An enable register loaded from the
request registers' next state is not allowed either, because that next
state depends on the grants: a request that loses stays in its register.

The test enable of every macro gate is ``scan_en``. In shift every gate is
open, so the shift clock reaches every macro as in release 1.1. In
``func`` and ``capture`` ``scan_en`` is 0 by case analysis, and each macro
clock runs only in the cycles in which its enable is high.

A port that is used while its clock is gated off loses a write or returns
stale data, and the bench may not see it at once. Each wrapper therefore
asserts at every rising edge of ``clk`` that its port enable implies its
clock enable: ``ren`` implies ``rclk_en`` and ``wen`` implies ``wclk_en``
in ``moc_sram_remap`` and ``moc_sram_stage``, ``ce`` implies ``clk_en`` in
``moc_sram_ring``. A failing assertion prints an ``$error`` naming the
wrapper and the port. Synthesis drops the assertions, so only RTL
simulations check them, and only when built with assertions on, as the
trace compare is (see Verification). ``tests/gate_assert/run.py`` shows
each of the five firing: in a copy of the RTL it ties one of the five
enables to 0, runs the workload, and passes only when every copy stops on
its wrapper's message before ``BENCH PASS``. On the release 1.2 RTL it
gives ``GATE ASSERT PASS``.

An enable must meet the setup of its gate's latch, whose clock arrives at
the leaf-driver level, earlier than the flops' clock pins.
``scripts/gate_enables.tcl`` (openroad, with ``MOC_GATE_DB`` naming the
clock tree stage's database) lists the setup slack at every macro gate
enable at each corner, and fails on any timing path through a grant or
winner net of ``moc_rewrite`` to any of them. With ``MOC_GATE_BREAK=1`` it
first joins one remap read gate's enable to a grant net, and then fails.
On both release 1.2 builds it passes, the worst enable slack +180.7 ps at
SS (remap bank 7's read gate; release 1.2 record).

Power
-----

Release 1.1 draws 119.3 mW on the workload at SS (sign-off's power check,
``runs/release-1.1.rst``). Architecture, 13 splits it from the same check:
the macros take 84.5 mW, of which 10.8 mW are the requirements' assumed
macro powers, which the check adds for each instance, and about 74 mW come
from the macros' Liberty views. Nearly all of the latter is internal power
at the clock pins, 1.345 pJ for each edge. With two edges a cycle, a clock
pin that runs every cycle costs ``2 x 1.345 pJ x 1.1 GHz`` = 2.96 mW, and
the 24 pins running free about 71 mW.

The workload uses the macros far less than every cycle. In a workgroup of
36.4 cycles a remap bank is written in 8 cycles (psum writes one word into
every bank a cycle, eight cycles a slot), a staging macro is written and
read about 31 times, a remap bank is read in most rewrite cycles, and a
ring bank takes about 16 writes and 16 reads. Gating every macro clock pin
by its port's use is planned to save about 26 mW, most of it at the remap
write clocks (about 18 mW) and the remap read clocks (about 7 mW)
(Architecture, 13). Sign-off's goal ``power_mw`` (``signoff/moc.toml``)
therefore holds the workload at SS to 95 mW or less, with the throughput
and cycle behaviour of release 1.1.

``make enable-rates`` (``tests/trace/enable_rates.py``) runs the workload
with a probe in every macro gate and gives, for each pin class, the share
of clock edges at which the gate is open. It fails on a gate whose gated
edges differ from the edges at which its enable or test enable was high.
On the workload (RTL of aaac93a) the gates are open at 0.207 of the edges
(remap write), 0.344 (remap read, mean of eight), 0.653 and 0.694 (staging
write and read) and 0.827 (ring). Sign-off's power on the release 1.2 layout
is 79.4 mW at SS, 44.1 mW of it in the macros (release 1.1: 119.3 and 84.5;
release 1.2 record).

Clock tree
----------

We build the tree ourselves in ``flow/cts.tcl`` from the placed sinks, so
that its levels are fixed by the floorplan and not by a tool's choices. All
clock cells are SLVT, for the shortest insertion delay. From the port the
clock passes through seven cells to every flop: the root, one repeater, three
levels of an H-tree, a tile buffer and a leaf driver. From release 1.2 the
same holds for every macro clock pin, whose leaf driver is its own clock
gate. In release 1.1 the macro clock pins hung on the tile buffers, one
level higher.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Rule
   * - Root
     - ``BUFx16f``
     - 1
     - At the L's centroid, ``(5W/12, 5H/12)`` = (128.7, 64.35) um. A root at
       the inner corner, at equal distance from the three quadrants, gave
       4.7 ps more skew and 21.6 ps more insertion at SS on placement
       parasitics, from its longer port net (``runs/cts-ad89f58.rst``).
   * - Repeaters
     - ``BUFx12f``
     - 3
     - One on each branch from the root to a quadrant. The farthest quadrant
       centre (231.66, 38.61) is 128.7 um from the root in x plus y, and a
       trunk wire may run at most 70 um, so each branch gets
       ``ceil(128.7 / 70) - 1`` = 1.
   * - H-tree levels 1 to 3
     - ``BUFx16f``
     - 3, 10, 37
     - Each of the L's three quadrants (154.44 x 77.22 um) is split in four,
       three times, down to regions of at most 20 um, since
       ``ceil(log2(154.44 / 20))`` = 3. A node drives the nodes of its four
       subregions, and a region with no sink gets no node. Inside a quadrant the longest branch is
       ``W/8 + H/8`` = 57.9 um, so no repeater is needed. Trunk, tile and
       root buffers keep 6 um clear of rows that end at a macro, where the
       rail is fed from one side: two tile buffers beside remap bank 5
       took the VDD drop to 2.47% on the routed run of 76ee65a.
       Legalization can still move one back (see Power grid).
   * - Tile buffers
     - ``BUFx16f``
     - 236
     - In each level-3 region, one for each group of at most eight leaf
       drivers (macro clock gates included from release 1.2), 40 fF and
       20 um.
   * - Leaf drivers
     - ``BUFx12f`` (free), ``ICGx8DC`` (gated)
     - 49 free, 801 gated
     - Clusters of at most 24 sinks, 12 fF of clock pin load and 32 um of
       half perimeter, split along the longer side, with port registers
       clustered apart from the others. The 539 free flops make 49
       clusters. The 48 inferred gates, each cloned once for each of its
       clusters, make 801 (753 clones) for the 14,507 gated flops, about
       18 a cluster. 86 of the leaves hold the 1,795 port registers.
   * - Macro clock gates (release 1.2)
     - ``ICGx8DC``
     - 24
     - One for each macro clock pin, not cloned, beside the pin.
   * - Port-leaf delay buffers
     - ``BUFx12f``
     - 29
     - Ahead of each port leaf that arrives more than 10 ps before the mean
       at SS on placement parasitics (see Timing budget). The limits were 32 sinks and 16 fF until clock pins
       reached 67.8 ps of slew at TT against 60 ps on the first routed
       layout (``runs/route-9fc415d.rst``).

The counts are those of the release 1.1 layout; release 1.2 adds the 24
macro clock gates as leaf drivers (release 1.2 record). In all the tree of
release 1.1 has 1,166 cells. Its trunk, which
routes on M6 and M7 only, is every clock net that drives a buffer or a
clock gate (``flow/trunk.tcl``): the port net, the root and repeater nets,
the H-tree nets, the tile nets that feed leaf drivers and the nets of the
port-leaf delay buffers, 297 nets in all on the release 1.1 layout
(``runs/release-1.1/rules.txt``). In release 1.1 the tile nets that drove
macro clock pins alone routed like the leaf nets. From release 1.2 those
tile nets feed macro clock gates and so belong to the trunk, while each
gate's output net, which drives only its macro pin, routes like a leaf net.

The detailed route stage routes the trunk first and alone, with M2 to M5
blocked outside a window of 0.3 um round each trunk pin; its fourth round
reroutes the nets still off M6 and M7 with their own windows at 0.8 um.
Windows of pins a row or two apart overlap, and where the clock gates
cloned for one cluster stack in adjacent rows they chain into one open
area, through which the router joined two pins of one net below M6
(two nets in build S1 of release 1.3, DR-22). From release 1.3 (d6d1d73)
the fourth round and the ECO's cut repair hold every other trunk net as
fixed shapes and open only the windows of the nets they route, each cut
apart from any window it would touch by a band midway between the two
pins, so that every wire between two such pins runs on M6 or M7.

Tie cells: synthesis gives each module one tie cell a value. The placement
stage splits every tie net after global placement, one tie cell a macro and
a group of cell pins within 5 um, placed level with its pins, just outside
a macro's halo on the pins' side; the longest tie net went from 72.2 um to
7.3 um (DR-23; ``reports/place/ties.txt`` of the release 1.3 builds).

A macro clock gate leaves synthesis as ``ICGx1_ASAP7_75t_R``. The tree
stage swaps it to the leaf gate cell, ``ICGx8DC_ASAP7_75t_SL``, and places
it just outside the macro's halo (halo plus 0.5 um), level with the clock
pin, on the pin's side. Its clock input joins the leaves that the tile
buffers are built for, so the gate takes the place of a leaf driver, and
its output net is listed to the tree builder as a gated net with the macro
pin as its only sink (DR-15). Listing the gates' input nets as gated
instead would hide the macro pins from the tree builder. The stage stops
on a macro clock pin that is still on the port's clock net without a gate,
and on a macro clock gate that drives anything besides its macro pin.

The tree may insert at most 350 ps and skew at most 80 ps over all sinks,
macro clock pins included, at each corner (``scripts/clock_report.py``).
After the tree stage ``make cts`` runs it with ``--macro-pins 24``, which
also lists the arrival of every macro clock pin at each corner and fails
unless there are exactly 24 (``reports/cts/clock.txt``). With
seven cells and eight nets from the port to a flop, the insertion limit
leaves about 44 ps for each stage at SS. The skew limit is spent mostly in
the trunk, whose three quadrant branches differ in length (77, 103 and
129 um from the root), and in the leaf clusters, whose span and load differ.
The earliest and latest rising arrivals at the input of each level show
both (``scripts/clock_levels.tcl`` on the release layout, with the SPEF
extracted after the ECO, 5% OCV and the flow's constraints).

.. list-table::
   :header-rows: 1

   * - Input of
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - Root
     - 47.8
     - 47.8
     - 26.0
     - 26.0
   * - Repeaters
     - 92.8
     - 94.0
     - 54.5
     - 55.8
   * - H-tree level 1
     - 119.6
     - 126.8
     - 72.1
     - 78.6
   * - H-tree level 2
     - 155.4
     - 163.2
     - 96.9
     - 104.1
   * - H-tree level 3
     - 182.2
     - 196.1
     - 114.3
     - 126.3
   * - Tile buffers
     - 206.5
     - 233.0
     - 130.7
     - 152.8
   * - Port-leaf delay buffers
     - 239.8
     - 260.9
     - 154.3
     - 169.8
   * - Leaf drivers and gate clones
     - 226.7
     - 278.9
     - 143.9
     - 181.3
   * - Macro clock pins
     - 241.3
     - 269.7
     - 154.0
     - 177.0
   * - Flops
     - 240.2
     - 301.8
     - 152.8
     - 195.7

So the routed tree inserts 301.8 ps at SS (48.2 ps inside the limit) and
skews 61.6 ps (18.4 ps inside). At FF it is 195.7 and 42.9 ps. The spread
is 26.5 ps at the tile inputs and 52.2 ps at the leaf drivers, and the leaf
nets add the rest. In release 1.1 the macros' clock pins skipped the leaf
level, so they saw the clock one buffer earlier than the flops of their
tile, which helped the SRAM inputs' 50 ps of hold. On the routed run of
76ee65a the same tree stage without the port leaves, the clearance rule and
the scan order inserted 320.3 ps and skewed 75.2 ps at SS.

The arrival table is release 1.1's. From release 1.2 the macro clock pins
sit at the flops' depth, behind their gates. A gate placed below the old tile
connection instead would have delayed only the 24 macro pins by one gate
delay: with 61.6 ps of skew, a macro pin that was already late would break
80 ps once the gate took more than about 18 ps, and the same delay would
come off setup on the remap read data and add hold need on the macro
inputs (DR-15). As a leaf driver the gate keeps the macros in step with the
flops, but the macro inputs lose the one buffer of hold margin they had.
Insertion and skew over all sinks, setup on the remap read data and the
hold buffers at the macro inputs are judged after the tree stage, since
placement with ideal clocks cannot show the gate's delay. On the release
1.2 layout the macro pins arrive at 260.2 to 297.9 ps at SS, inside all
sinks' 241.5 to 311.2 ps (insertion 311.2 ps, skew 69.7 ps; release 1.1:
301.8 and 61.6), and the macro inputs take 454 hold buffers (release 1.1:
347; release 1.2 record).

Timing budget
-------------

Timing is judged at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold, with 5% OCV on cells and nets, 10% on the macros,
27 ps setup and 8 ps hold uncertainty. That leaves 909 - 27 = 882 ps for a
register-to-register path before derating.

Port budgets count from the mean clock arrival of the built tree: the
constraints refer the outside budgets to the clock pin of the register
whose arrival is nearest the mean over all registers, not to the clock
edge at the port. A port path then keeps 909 - 455 - 27 = 427 ps inside
the block at the export port and 909 - 364 - 27 = 518 ps at the clip port,
plus or minus how far its own register's clock is from the mean. The
port registers of both interfaces (1,795, the endpoints of paths from the
``exp_`` and ``clip_`` inputs and the startpoints of paths to their outputs)
therefore have leaves of their own. Once the tree is built, each such leaf
is timed against the mean arrival at SS on placement parasitics: a leaf more
than 10 ps early gets a leaf buffer ahead of it, and one more than 10 ps
late moves ahead of its tile buffer. On the release layout 28 of the 86 port
leaves were delayed, which left them -11.1 to +5.9 ps from the mean, and
sign-off reads at most 33.3 ps of port-register skew at SS (limit 45.5). In shift every port has 5 ns outside.

Placed timing must come within 5% of the period (worst setup slack no worse
than -45 ps) before routing starts, with scan flops, clock gates, OCV and
uncertainty in. The known hard paths, each owned by its unit:

.. list-table::
   :header-rows: 1

   * - Path
     - Unit
   * - Request registers across the remap bank row to ``raddr``/``ren``, one
       cycle
     - ``moc_rewrite``
   * - Remap read data (218 ps after the clock) through the lane crossbar
       and merge
     - ``moc_rewrite``
   * - Twelve marks into 256 bitmap flops
     - ``moc_bitmap``
   * - 32-wide prefix with its running base
     - ``moc_psum``
   * - Compaction and rotation into the 256-bit ``wd_in`` (50 ps setup)
     - ``moc_pack``
   * - The 1,024-bit crossing, about 180 um register to register
     - ``moc_xbus``
   * - From release 1.5, the record queue's pop: the ring's issue and the
       watermark through the packer's pop decision to the gate enables of
       the nine head select copies and of ``beat_data``'s gate and its
       clones, one cycle (DR-28)
     - ``moc_pack``, ``moc_xbus``

Floorplan
---------

Outline
~~~~~~~

The outline is an L: a bounding box of ``W x H`` with ``W = 2H``, whose
north-east quarter (``x > W/2``, ``y > H/2``) belongs to the clip unit and
holds no cell, wire or strap of ours. The L's area is ``3/4 * W * H``, that
is ``1.5 H^2``. The core keeps a margin of ``m`` = 1.08 um (four rows) inside
every edge of the L, so its area is

``(W - 2m)(H - 2m) - (W/2)(H/2) = 1.5 H^2 - 6 m H + 4 m^2``.

The requirements fix the outline at RTL freeze from 50% starting
utilization, so the core must be twice the area of the cells and macros.
The plan guessed 9,000 um2 of cells and 7,600 um2 of macros, which gave
``H`` of about 150 um. The frozen RTL gives the real figures, and
``flow/floorplan.tcl`` works the outline out again each time it runs
(``reports/floorplan/outline.rpt`` of the routed run of 76ee65a):

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Cells after synthesis
     - 8,708.0 um2
   * - Scan flops swapped in: 15,046 flops from ``DFFHQNx1`` (0.2916 um2) to
       ``SDFHx1`` (0.3645 um2)
     - about +1,097 um2
   * - Cells at the floorplan
     - 9,804.6 um2
   * - Macros: 4 x 33.25 x 46.8 + 2 x 8.36 x 33.6 + 8 x 6.08 x 16.8
     - 6,224.4 + 561.8 + 817.2 = 7,603.3 um2
   * - Core at 50%: 2 x (9,804.6 + 7,603.3)
     - 34,815.9 um2
   * - ``H`` from ``1.5 H^2 - 6.48 H + 4.67 = 34,815.9``
     - 154.52 um
   * - ``H`` on the 0.54 um height step (two rows, 286 steps), ``W = 2H``
     - 154.44 um, 308.88 um
   * - Bounding box, L die area, L core area
     - 47,703.4 um2, 35,777.6 um2, 34,781.5 um2
   * - Utilization of the L's core at the floorplan
     - 50.0%

The height goes to the nearest whole step, here down by 0.08 um, so the
utilization is a little over 50% (17,407.9 / 34,781.5 = 0.5005). ``flow/geometry.json`` holds the
height of 154.52 um, the aspect and the margin, and every coordinate below
is derived from it. After routing the L's core holds 54.9% (11,363.8 um2 of
cells, 142.4 um2 of taps and the macros, fill not counted,
``runs/route-76ee65a/l_util.txt``).

Macros
~~~~~~

Macros stand on a grid of 0.054 x 2.16 um, and taps keep 2 um from
them. Their pins are on the west edge on M4, so an ``MY`` macro
faces east and an ``R0`` macro west.

.. list-table::
   :header-rows: 1

   * - Group
     - Where (um, lower left)
     - Derived from
   * - Staging, 2 x ``fakeregfile_128x64``, ``MY``
     - x = 35.856, y = 118.80 and 84.24
     - 34.74 um east of the core's west edge (1.08), snapped up, so that
       the pair's centre line (x = 40.0) lies midway between the VDD feed
       column at x = 27.38 and the VSS column at x = 51.68 (release 1.3,
       DR-19). Stacked down from the core top (153.36) by 33.6 um each,
       snapped down to the 2.16 um grid. Pins face east towards the
       bitmaps and rewrite.
   * - Remap banks, 8 x ``fakeregfile_32x46``, pairs ``MY`` then ``R0``
     - x = 61.776 to 148.392, y = 79.92
     - The row runs from ``0.2 W`` = 61.776 to 6 um short of the inner
       corner (148.44). Its 86.66 um make four pair pitches of 21.654 um.
       Each pair faces a shared pin channel of 9.45 um, and neighbouring
       pairs stand back to back. ``y`` is ``H/2 + 2.16`` = 79.38, snapped
       up to the grid, so the row's south side is 2.7 um above the middle
       line of the L.
   * - Ring banks, 4 x ``fakeram7_64x256``, pairs ``MY`` then ``R0``
     - x = 104.652 to 307.8, y = 2.16
     - Flush with the core's south and east edges. A pair is two banks of
       33.264 um (the bank width snapped up) and a channel of 35.046 um,
       101.574 um in all. Two pairs take 203.148 um of the 306.72 um core
       width.

The staging column, bitmaps and prefix sum fill the north-west quarter,
with rewrite in the middle of the remap row on its north side. The
arbitration logic is then at most half a row (43 um) from any bank. In the
placement of the routed run the arbitration path (request registers to the
remap address pins) has +160.6 ps of slack at SS
(``reports/place/arbitration.rpt``).

Channels
~~~~~~~~

Each ring pair's 35 um channel carries only its two banks' write and read
bits, 2 x 512 wires, because the packer's rotation and the ring's read
logic sit in a band above the banks (DR-11). A soft blockage keeps
placement out of each channel except for the 8 um strips beside each
bank's pins. In the placement of the routed run the channels are 6.3% and
5.7% dense, the pin strips 10.4 to 12.3%, and the band above the banks (y =
50.96 to 70.96 um) 21.0%, 22.3% with padding (``reports/place/density.txt``).
Global routing leaves no overflow on any layer
(``runs/route-76ee65a/congestion.txt``). The remap pairs' 9.45 um pin
channels take each bank's 152 pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and pitch
   * - West, ``x = 0``
     - The 1,137 ``exp_`` pins, north to south in the order of
       ``flow/geometry.json``
     - 569 on M4 and 568 on M6, alternating, spread over the 154.06 um edge,
       one pin every 0.27 um on each layer (5.6 M4 tracks, 4.2 M6 tracks),
       off the tracks under supply straps
   * - Inner north-facing edge, ``y = H/2``
     - 103 ``clip_tri_*`` pins, then 527 ``clip_rec_*`` pins, in the order
       of ``flow/pin_order.txt``
     - M5. Triangle pins every two tracks (0.096 um) from x = 156.44 (2 um
       past the inner corner). Record pins spread over the ring banks under
       the edge, x = 172.962 to 307.786, one every 0.256 um
   * - South, ``y = 0``
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (35 pins)
     - M5, every ten tracks (0.48 um), from 4 um west of the ring row
       westwards

The clip-unit pin order is the clip unit's and is frozen with the outline.

Power grid
----------

Every layer of the grid runs over the whole L, never into the notch. The
widths and pitches are those of ``flow/geometry.json``
(``reports/floorplan/grid.rpt`` of the routed run):

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch a net (um)
     - Offset (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - 0
     - Rails along the rows
   * - M5
     - 0.12 (VDD and VSS 0.072 apart)
     - 5.4
     - 4.5
     - Straps down to the rails
   * - M6
     - 0.288 (VDD and VSS 2.7 um apart)
     - 5.4
     - 0.513
     - Straps
   * - M8
     - 1.6
     - 5.4
     - 0.513
     - Laid over the M6 straps
   * - M9
     - 1.6 (1.1 um apart)
     - 5.4
     - 2.0
     - The block's supply pins
   * - M5 over macros
     - 0.216
     - 2.16
     - 0.45
     - Across the macros' M4 pins, 1 um halo, joined to the M6 straps

M7 cannot carry straps. Its tracks are 0.064 um apart and one in four
(1,207 tracks, 0.256 um apart) is reserved for the cluster's own nets, so
between two reserved tracks only a 0.032 um strap fits, too narrow for the
drop limit (DR-13). M6 is therefore joined to M8 by V6-M7-V7 stacks: where
an M9 strap crosses an M8 strap of its net, the two M7 tracks nearest the
M9 strap's centre among the odd tracks (two apart, so never a reserved
one) get a short M7 piece with V6 and V7 cuts every 0.078 um. Crossings
over a remap or staging macro, or within 5.4 um of one, take four such
tracks, 278 crossings in all (5,320 stacks, floorplan log of a9f9f59): these
macros draw 14 to 17 times the cells' current per area, and the ring
channels, the 1,024-bit crossing and the tree's trunks keep two (DR-21).
M8 and M9 are joined with cuts every 0.114 um. The M5 offset of 4.5 um puts
two strap pairs in each gap between the remap banks, where the rails' far
ends were 5 um from the nearest strap with one pair (run of 9fc415d).

Each feed point has a landing. An M9 bar, 1.98 um high (the kit allows M8
and M9 shapes up to 2 um wide), runs through the feed point across the
next M9 straps of its net, one on each side for VDD and two for VSS, and
an M8 bar 1.8 um wide runs under the feed strap across the next M8 straps
of its net above and below (one for VDD, two for VSS), joined to the feed
strap by cut arrays on the crossings' own 0.114 um grid. The other net's
M9 and M8 straps stop 1 um clear of the bars, and their cuts inside that
gap are removed; the feed points themselves are unchanged. Without them,
half the drop at the worst nodes was taken on M8 and M9 within 10 um of a
feed, where a rail's current converged on the single strap under its bump
(``runs/release-1.3.rst``). M8 and M9 carry no signals, so the landings
cost no routing track. VSS reaches farther because the remap row's VSS
node was the block's worst; longer bars for both rails cut the other
rail's straps under the remap row and raised its drop instead.

Static drop is judged at SS (0.63 V), so 2% is 12.6 mV on each rail, by
sign-off's drop check at its own load: every cell's power from its power
run on the workload, and each macro's Liberty power plus the requirements'
assumed figure (4 x 1.5 + 2 x 0.8 + 8 x 0.4 = 10.8 mW), 79.4 mW on release
1.2, about 126 mA a rail. Supply comes from bumps 50 um apart on each rail
(the VDD array from (25, 25) um, the VSS array from (50, 25) um), each fed
at a point of the nearest M9 strap of its net, which gives 15 feeds a rail
over the L. The check feeds a 1.6 um box at each point, with every layer
at the kit's sheet resistance (M8 and M9 at M7's 0.401 ohm a square). The
points are written into the sign-off configuration from the floorplan
(``signoff/moc.power.toml``) and are release 1.2's (DR-18).

The floorplan stage runs the same analysis on its grid alone
(``flow/ir_floorplan.tcl``) and stops above 2%. Its cells are decap loads
5.4 um apart that take release 1.2's placed cell power square by square
(``flow/ir_loads.csv``, written by ``scripts/ir_loads.py`` from release
1.2's final database and sign-off power run), and its macros sign-off's
figures. It reads no library: with one, the analysis takes the timing
corner's layer figures, the extraction rules' 0.336 and 0.356 ohm a square
on M8 and M9, and read 0.4 points low (DR-20). On release 1.2's floorplan
it gives every macro node within 0.006 points of the command's drop on the
routed layout. Its worst node reads lower (2.36% VDD, 3.13% VSS against
2.56% and 3.18%), because the command's worst nodes were single cells (a
port flop in the north-west corner, a clock tile buffer in the west strip)
that the loads spread over their square. The own final check
(``flow/ir_final.tcl``, ``make ir-spec``) gives the macros the requirements'
powers alone; it too reads no library now. With release 1.3's grid it holds
even the macros' Liberty power, so its bad input is twice every load, which
must fail.

.. list-table::
   :header-rows: 1

   * - Analysis
     - VDD
     - VSS
     - Report
   * - Release 1.2 (build R1 of 9c577b2), sign-off's drop check
     - 2.56%
     - 3.18%
     - ``runs/release-1.2/signoff.txt``
   * - Release 1.2's floorplan, the stand-in of a9f9f59
     - 2.36%
     - 3.13%
     - ``runs/release-1.3/candidates/r1_floorplan.txt``
   * - Release 1.2, own check at the requirements' macro powers, M8 and M9
       at the extraction figures (as recorded for release 1.2)
     - 1.49%
     - 1.79%
     - ``runs/release-1.2/ir_requirements.txt``
   * - Release 1.2, the same check at the kit's M8 and M9 (a9f9f59)
     - 1.59%
     - 1.98%
     - ``runs/release-1.3/ir_1.2_corrected.txt``
   * - Release 1.3's floorplan, the stand-in
     - 1.27%
     - 1.74%
     - ``runs/release-1.3/candidates/c11.txt``
   * - Release 1.3 (build A of 6f395fa, its final database), sign-off's
       drop check (78.5 mW)
     - 1.28%
     - 1.81%
     - ``runs/release-1.3/a/signoff.txt``
   * - The same database, own check at the requirements' macro powers
     - 1.07%
     - 1.26%
     - ``runs/release-1.3/a/ir_requirements.txt``
   * - The same database, own check at the macros' Liberty power alone
     - 1.19%
     - 1.70%
     - ``runs/release-1.3/a/ir_workload.txt``
   * - Build S1 of a9f9f59, its ECO database, sign-off's drop check alone
       (``--only power,ir``)
     - 1.33%
     - 1.85%
     - ``runs/release-1.3/signoff_power_ir.txt``

On release 1.2 the command's drop was taken mostly on M8 and M9: 1.86 of
2.56 points at the worst VDD node and 2.41 of 3.18 at the worst VSS node,
more than half of it within 10 um of a feed (``scripts/ir_split.py``,
whose solution of the grid equals the command's voltages to 0.001 points).
At the remap row's VSS node, once the staging pair had moved, it was 1.63
of 2.63 points in the stand-in. The staging pair, 15.6 mA in 8.4 x 67 um, stood 27 to 36 um from the
nearest VSS feed column in release 1.2 and set the VSS worst node; moved
to x = 40 it is 12 um from a feed column of each rail. The landings, the
extra stacks and the wider macro M5 straps then took the remap row's VSS
node from 2.63% to 1.74% in the stand-in (``runs/release-1.3.rst``).

Manufacturability rules
-----------------------

``scripts/check_rules.py`` applies the three rules from the kit's own files
and checks them in the database:

* Clock trunk: every clock net from the root down to the last buffer level
  above the leaf clusters has its wires on M6 and M7 only, vias and pin
  access excepted.
* Padding: one site on each side of every flop, clock gate, mux and cell with
  four or more inputs. The kit has no mux cell, so mux functions map to
  four-input AND-OR cells, which this class pads. The classes come from the
  Liberty, and padding is set before every legalization.
* Reserved tracks: one M7 track in four across the whole outline carries no
  shape of ours. Routing blockages keep them empty while routing and are not
  left in the hand-off abstract.

Flow
----

ORFS runs synthesis only (``flow/orfs/config.mk``): hierarchical, with clock
gates inferred and only flops that have scan twins. Every module is kept
(``SYNTH_MINIMUM_KEEP_SIZE = 0``), which keeps the two ring select copies
apart, and every ``moc_clock_gate`` is mapped to the kit's integrated clock
gate before synthesis proper (see Macro clock gates). ABC maps the
``moc_ring_select`` modules first, without SLVT cells (``abc -dont_use
*_ASAP7_75t_SL`` on ``moc_ring_select*`` in ``flow/orfs/synth.tcl``), and
then the rest. Mapped in one ``abc`` run with the rest, their muxes came
out 2,055 more SLVT cells in the ring, 25.1% SLVT of all cells at
synthesis against the 25% of Requirements, 6. Mapped apart they give
21.7% (synthesis of 339ed69, ``reports/synth/cells.txt``). The project's
own Tcl stages then run floorplan, place, cts, grt, drt, eco and finish,
each reading the previous stage's database from ``build/moc`` and writing its own.
Placement, the tree, global route and the ECO apply synthesis's dont-use
list, read by one procedure (``moc_dont_use_cells`` in ``flow/setup.tcl``),
so their repairs insert no SLVT buffer. Two exceptions are deliberate: hold
repair in the tree and ECO stages may use the kit's HB delay cells, and the
ECO's flavour swaps may take a buffer to SLVT (see below).
``flow/stage.py`` reruns a stage only when the content of its inputs changes.

A build repeats: two builds of one commit give the same database at every
stage (``scripts/compare_builds.py`` compares two build folders). Thread
counts are pinned (four up to placement, eight from the tree on and in the
router), every openroad session runs with address randomization off, and
the flow uses no ``optimize_mirroring``, where two builds of one flow first
differed (run record *Release 1.0 does not rebuild*).

Each stage stops the build on what it leaves that a later stage does not
repair. The detailed route stops on any router violation. Trunk nets that
it takes off M6 and M7 go to the ECO, which stops on any router violation,
any router via next to a pin's own V1 cut, any trunk net off M6 and M7 and
any slew or capacitance violation left after its last route. Its last route
is a route of the whole database, the router's own check of what the cut
repair merged in. The ECO takes cells on setup paths under 10 ps one
flavour faster (buffers may go SLVT there, the share held under 24.5%;
from release 1.2, 9c577b2), then the drivers of slew misses, and holds FF
hold to a target of 9 ps (6 ps for the cluster's flat timing, 3 ps for the
reroute of split nets), with flavour swaps first and hold buffers for what
they leave.

Degenerate-triangle cull
------------------------

From release 1.4 a configuration packet can turn on the culling of
degenerate triangles, those whose three indices are not all different
(*Interface of moc*, Configuration packets). In release 1.4 the change
lived in ``eco/release-1.4.patch`` (at 8942f18), which held every file of it
outside the documents (RTL, model, case generator and cases, model tests,
bench, ``design.json``) and applied with ``patch -p1`` to a copy of the
repository. From release 1.5 the same change is in ``rtl/`` and the test
files themselves (*Release 1.5*); the paragraphs below on the ECO describe
how release 1.4 was built.

The whole change is in ``moc_rx``, at the lane survivor mask that goes into
the triangle queue. In release 1.3 that mask is the in-limit mask without
the culled lanes, ``tri_keep & ~port_tri_cull``. Release 1.4 also takes out
the degenerate lanes while culling is on:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Function
   * - ``tri_degen``
     - One bit a lane: twelve 8-bit equality compares on the port
       register's ``port_tri_idx``, three a lane (index 0 with 1, 1 with 2,
       0 with 2), ORed
   * - ``cfg_degen``
     - Flop, the pending value: loaded from bit 25 by a packet with bit 31
       set; reset to 0
   * - ``wg_degen``
     - Flop, the value of the workgroup in flight: loaded from
       ``cfg_degen`` on a workgroup's first triangle beat; reset to 0
   * - ``degen_on``
     - ``tri_first ? cfg_degen : wg_degen``, on every triangle beat
   * - ``tri_survivors``
     - ``tri_keep & ~port_tri_cull & ~(tri_degen & {4{degen_on}})``

The triangle count still adds every valid lane (``tri_lanes``), so a
degenerate lane counts towards the 256-triangle limit as a culled one does.
Staging, the bitmaps, rewrite and the packer see only the survivor mask and
do not change. The packet bits come from the existing ``port_vtx_data``
flops, so no port gets a new path, and the compares sit between the port
register and the queue. The plan (Architecture, 15) estimates about 100 to
200 cells and about five gate levels added to the in-limit mask in the
909 ps cycle; neither figure has been measured yet.

The enable does not follow ``R``. ``R`` is taken once, at a workgroup's
first triangle beat, into ``seq_rpv`` and travels with the queue entry,
but the survivor mask is decided in ``moc_rx`` on every beat (DR-26). An
enable from ``wg_degen`` alone misses a packet in the beat just before a
first triangle beat, because ``wg_degen`` loads at the end of that beat, so
the lane (5, 5, 7) would survive and mark vertices 5 and 7. An enable from
``cfg_degen`` alone would change a workgroup in flight when a packet comes
between its triangle beats. So the first beat takes the pending value and
every later beat the workgroup's copy. With culling off ``degen_on`` is low
and the mask is release 1.3's, so every port behaves as in release 1.3 in
every cycle.

The ECO starts from the base's ECO-stage database (``6_eco.odb``: routed,
repaired, the reserved-track and notch blockages still in place, no fill),
because the final database has no free site left (DR-24). The patched copy
is synthesized by the same script and settings, and its netlist is the
reference for equivalence. The ECO stage brings in the fan-in cones of the
changed registers from that netlist, removes the gates that fall dead and
places the new cells in free sites beside ``moc_rx``'s cells with every
start cell locked. The two new flops go on a free-running leaf of
``moc_rx`` that is not a port-register leaf (DR-25). Most of ``moc_rx``'s
leaves are clock-gate clones enabled by ``accept``, and a flop there gets
no edge when ``exp_valid`` is low in the cycle after a packet, so culling
would stay off. The flops join ``moc_rx``'s scan chain where they stand,
the changed nets are routed incrementally with the trunk nets held, timing
is repaired as in the release ECO, and the ECO's own finish adds fill, GDS
and views. Its sign-off configuration includes the same limits and a
``[frozen]`` table whose start is the ECO-stage database.

On release 1.3's database the ECO brings in 182 gates and removes 31
(*Release 1.4*, The edit). The flops go on ``clock_leaf_25_output`` (12
sinks before, 14 after), buffers only up to the clock port: ``cfg_rpv``'s
leaf has 23 sinks and would be over the tree builder's 24 with two more,
and the leaves that clock registers at ports are left out. They join scan
chain 13 behind ``record_data[30]``, which grows from 941 to 943 flops.

Release 1.5
-----------

Release 1.5 is the next base of the block, rebuilt from RTL: release 1.4's
function in the RTL, the record-head select at its cause, and a reserve of
spare cells for a later metal-only change (Architecture, 16). The outline,
ports, memories, clocks and modes are release 1.4's.

**Catch-up.** ``rtl/``, the model, the case generator, the cases, the model
tests, the bench and ``design.json`` take release 1.4's patch as it is (the
cull field, ``cfg_degen``, ``wg_degen``, the enable of DR-26, the ``cull``
run, the ``W`` case line). The reason for this RTL change after freeze is
release 1.4's signed-off function. ``make trace-compare`` runs all twelve
bench runs on this RTL and on release 1.4's patched copy of 8942f18, and
the eleven runs of release 1.1 on this RTL and on 5a6ae30's, and compares
every port at every rising edge; both must be identical.

**Record-head select.** The head of the record queue is
``store_mem[store_read]``, a 6:1 select over 1,063 bits (1,024 data, 4
valid, 32 vertex, 1 last, 2 sequence). In releases 1.3 and 1.4 the 3-bit
pointer reached every bit through an AND2 and eight buffer levels, about
600 ps of the 909 ps cycle, on the block's worst SS setup path. The reason
for this RTL change after freeze is that path. From release 1.5 the pointer
is also kept as copies, one per slice of the head, each in an instance of
``moc_head_select`` (``u_xbus/g_head[s].u_select``) that stays in the
hierarchy, as ``moc_ring_select`` does: an active-low one-hot copy of the
pointer (six flops ``pointer_n``, reset to entry 0, so that the flop's
inverted output drives the buffer with no inverter), loaded through its own
clock gate ``u_gate`` enabled by ``head_pop`` or the leaf reset (test
enable ``scan_en``, a port of ``moc_xbus`` from release 1.5), and each of
its six select bits through one buffer of its own (``moc_select_buffer``,
``g_select[e].u_buffer``, mapped by the synthesis script to one
BUFx12f_ASAP7_75t_L) to the slice's AND-OR select. There are nine slices
(``HEAD_SLICES`` in ``moc_pkg``):

.. list-table::
   :header-rows: 1

   * - Slice
     - Entry bits
     - Select pins a bit
   * - 0
     - the 39 control bits (2 sequence, last, 32 vertex, 4 valid), read
       late by the packer's pop and vertex lookup
     - 39
   * - 1 to 8
     - 128 record data bits each
     - 128

With nine even slices of 118 or 119 bits, slice 0's control bits shared a
select net of 118 pins and 125 fF (114 ps of slew), and at placement the
pop path read -2.4 ps and ``beat_kept`` +1.1 ps; with the control fields
alone in slice 0 they read +8.3 and +26.2 ps (the placement runs of the
select change before it merged with the spares). BUFx12f of LVT was chosen
from the SS Liberty: 37.4 ps at 46 fF and 58.0 ps at 92 fF, against 56.0
and 95.6 ps for BUFx6f; SLVT buffers are barred by the Vt plan. The ECO
stage takes a select buffer one size up (BUFx16f, then BUFx24, of the same
flavour) where its routed net still misses the 320 ps slew limit after the
flavour swaps, as it does any buffer; the net keeps its one buffer level.
On build A of c87d198 two of the 54 select nets, with 52 to 60 fF of wire
to their 128 pins, read 320 to 330 ps at their far pins behind BUFx12f. The pop therefore gains one gate enable a
copy, not six flop enables (DR-28), and each select net has exactly one
buffer level (DR-30). The copies hold equal values; an RTL assertion in
``moc_xbus`` checks every cycle outside reset that each equals the one-hot
of ``store_read``. A scan shift clocks the copies through their gates' test
enable while ``store_read`` holds, so from ``scan_en`` high until the leaf
reset has acted again the check is held off, capture cycles included
(flag ``select_shifted``; ``reset_sweep`` opens with scan shift).
After global placement each copy's cells go to the centre of its slice's
select cells, and the placement check holds them there.
Cycle behaviour at the ports does not change.

**Spare cells.** The base carries groups of spare cells on a regular grid
over the standard-cell area of the L, and one group at mid-height in each
of the four open strips beside the ring banks' pins (DR-31). The floorplan
stage (``flow/spares.tcl``) finds the standard-cell area, the macros, their
halos and the ring channels from the database and the geometry file, and
lays a grid of 12 by 6 centres at 25.56 by 25.38 um over the core. A group
stands at a grid centre or within a third of the pitch of it, never within
2 um of a halo or the core edge (the pin access rows), in a ring channel's
blocked middle or in the remap pairs' 9.5 um pin channels. A centre with no
free place is tried again up to half the pitch away, and gets a group there
where none stands within half the pitch. That gives 50 groups: 39 on the
grid, 7 in such holes (beside the staging macros and above the remap row)
and the 4 in the open strips. The plan's 43 groups (39 and 4) left a cell
28.0 um from the nearest group on a placement of the catch-up RTL, where
macros and pin channels break the grid; with the 7 more the largest
distance is 20.7 um, at the inner corner east of remap bank 7, and the
placement check holds it within 21 um (the grid's half-diagonal is 18.0
um). A group is 2.70 by 1.08 um over four rows and holds 22 LVT cells and
a tie:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a metal-only change
   * - NAND2xp5, NOR2xp33
     - 4 each
     - two-input logic, any function with inverters
   * - INVx1
     - 4
     - inversion, polarity of an enable
   * - XNOR2xp5
     - 2
     - compares, parity
   * - AOI22xp5, AO22x1
     - 2 each
     - AND-OR; AO22 with an inverter is a two-way select
   * - BUFx2
     - 2
     - a repeater or a delay on a hold fix
   * - SDFHx1
     - 2
     - a register, a pipeline stage or a retimed flag
   * - TIELOx1
     - 1
     - holds the group's unused inputs low

Every spare is named ``spare_<group>_<cell>_<n>`` (``spare_07_nand2_0`` to
``spare_07_sdfh_1``), its tie ``spare_<group>_tielo`` and the tie net
``spare_<group>_low``: 1,150 cells in all, 113.0 um2 of cell area. The groups
are placed and fixed in the floorplan stage, before global placement, off
the macro halos and the pin access rows, with the padding that the rules
give their class. Gate inputs are tied to the group's tie cell and gate
outputs are left open. The spare flops are scan flops in full use: clock
pin on the core clock net before the tree is built (so each is a timed sink
of a free-running leaf), scan enable on ``scan_en`` like every other scan
flop, data input tied low, and each stitched into the nearest chain by
location, so full scan and the flush cover them (DR-29). The tie split
leaves the spare ties where they stand (DR-33). No spare is used by the
function, and every cell figure counts spares apart. A metal-only change
takes a group's cells by name: it cuts a gate input from the tie and
routes it, and it can clock a spare flop on its own leaf, with ``scan_en``
and the chain kept.

Verification
------------

The reference model (``model/``) computes both output streams of a run from
its input beats, at transaction level. ``model/gen_cases.py`` generates each
bench run's stimulus and expected output into ``tests/cases/``. The
testbench ``tb/moc_tb.sv`` plays a run against the block, with the exporter
and clip-unit models keeping the interface rules and asserting them, and
compares every output beat. The runs are listed in the README with their
results, and the review cases they cover are in *Design review*.

The bench was locked for release 1.2. For release 1.3 it gains a pace
check: a case line ``Q case cycles`` makes the bench fail when, with
``clip_tri_ready`` high, a workgroup's next triangle beat comes more than
that many cycles after its previous one. The run ``adversarial`` adds
workgroups whose rows need one word in every bank, so no lookup ever loses
(*Interface of moc*, Requests that meet) and the rows leave one beat a
cycle, paced at one; ``last_beat_marks`` adds workgroups whose records the
exporter holds back 12 beats, so the next workgroup is marked while the
record queue is empty. The reference model is unchanged, and the other
nine case files are generated byte for byte as before. ``make
rtl-monitors`` binds a monitor into every macro clock gate that fails the
run when the gated clock rises after a low phase with the enable and the
test enable low, and shows it firing on copies with a gate held open; it
also shows rewrite's kept-flag assertion firing on a copy with bit 17 of a
remap write inverted.

After release 1.3 the bench gains a record-order check: a case line ``O
case beat`` makes the bench fail when the case's first record beat leaves
before input beat ``beat`` of its segment has been taken. The run
``full_ring`` gets two segments after its own, each with one workgroup
sent into an empty ring that names every fourth of its 256 vertices, so
each record beat keeps exactly one record and a bank write register is
full in every cycle of the burst. By the ring bank rule (*Interface of
moc*, Requests that meet) no read goes ahead of those writes until 16
written records wait, so the first record beat can leave only after the
beat that carries the 16th kept record has been taken (input beat 21 of
the first added segment, 34 of the second). The second holds the records
back 12 beats and starts from ring base 248, so the pointers wrap. On the
RTL the first record beats leave with 31 and 43 input beats taken (the
``RECORDS AFTER`` lines of ``full_ring``). The added segments have their
own random generator, so the rest of ``full_ring`` and the other ten case
files are generated as before. The first segment of ``full_ring`` now
ends with a reset 2 cycles after its output instead of ending the run.
The bench keeps its eleven runs, and release 1.4's ``cull`` is the
twelfth, the most that sign-off allows.
``make rtl-monitors`` also fails a run when a gated clock rises while
``clk`` is low, and binds a packer monitor that fails it when a write
group loads more or fewer bank write registers than it keeps records. It
shows each firing on a copy with the fault (``clk`` inverted at the AND of
the remap write clock gates, bit 1 of bank 3's rank held at 0 in the
packer's bank-valid compare), and rewrite's kept-flag assertion on a copy
with bit 17 of remap bank 7's write data held at 0.

``make trace-compare`` (``tests/trace/run_traces.py``) builds the bench
twice with assertions on, once on the RTL of release 1.1 (5a6ae30) and once
on the working tree, runs every bench run on both and compares a trace of
every port of ``moc`` at every rising edge of ``clk``. Before its verdict it
shows the compare failing on a copy of a trace with ``exp_ready`` delayed
by one cycle. On the release 1.2 RTL every run passes on both trees and
every trace is cycle-identical (``TRACE PASS``), the adversarial run with
every lookup in one remap bank included, with the wrapper assertions in
force.

Release 1.4's patch brings its tests with it. Until release 1.4 the
packets' noise covered bits 25 and 31, and 19 packets in release 1.3's case
files set both, ahead of 109 valid, unculled degenerate triangles (counted
by the patched model on those files). The patched RTL culls them, so five
of the eleven runs fail on those cases (``stalls``, ``rpv_config``,
``limits``, ``short_records``, ``full_ring``) while the reference model of
release 1.3 expects them kept (DR-27). In the patch the noise word is drawn
as before and then masked, so the random stream does not move, and the
regenerated case files differ from release 1.3's only in bit 25 or 31 of
41 packets in those five files. The model test that sent every ignored bit
set now sends every bit but the four set bits ahead of a degenerate
triangle, and each bit that is still ignored alone, with culling off and
on. The bench gains one case line, ``W beat cycles``, which holds
``exp_valid`` low for that many cycles after the beat is taken, and one
run, ``cull``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Shows
   * - ``cull_off_from_reset``
     - Degenerate triangles survive without a packet
   * - ``cull_on_every_pattern``
     - Each pattern (first and second, second and third, first and third
       index equal, all three) in each lane, with and without
       ``exp_tri_cull``
   * - ``cull_set_bit_low``
     - Bit 25 without bit 31, and packets that set other fields, change
       nothing
   * - ``cull_packet_before_first_beat``
     - A packet in the beat just before a first triangle beat applies to
       that workgroup (DR-26)
   * - ``cull_packet_between_triangle_beats``
     - A packet between triangle beats leaves the workgroup in flight as
       it was (DR-26)
   * - ``cull_packets_back_to_back``
     - Of two packets before a first beat the later applies, also when it
       sets another field only
   * - ``cull_packet_in_overlap``
     - A packet among beats with records of *n* and triangles of *n+1*
       applies from *n+2*
   * - ``cull_empty_and_all_degenerate``
     - A workgroup without triangles takes the value; one whose triangles
       are all degenerate keeps nothing
   * - ``cull_packet_then_idle_cycle``
     - ``exp_valid`` low in the cycle after a packet and after a first
       triangle beat (DR-25)
   * - ``cull_reset_mid_triangles``, ``cull_off_first_cycle_after_reset``
     - Reset inside a workgroup's triangles with culling on, then
       degenerate triangles offered in the first cycle after reset survive
   * - ``cull_limit_256``
     - Degenerate lanes up to the 256th valid lane and triangles past it,
       culling on and off
   * - ``cull_off_after_reset_behind_packet``,
       ``cull_packet_first_cycle_after_reset``
     - Reset right after a packet turned culling on; a packet as the first
       beat after reset, directly before a first triangle beat
   * - ``cull_sparse_random_packets``
     - Sparse lanes, stalls on every port and packets at random places

``make trace-compare`` runs the eleven runs of release 1.1's
``design.json`` only, since ``cull`` tests a function that release 1.1
lacks (release 1.1's RTL fails it at the first workgroup with culling on).

The patch applies to release 1.3's sources with the record-order check
(the two segments at the end of ``full_ring``), which the patched copy
keeps. On that copy the results were these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``signoff run --only lock,design,bench``
     - all twelve runs pass, the most that sign-off allows; ``cull``
       ends its last segment at cycle 2,090, ``workload`` gives 36.41
       cycles a workgroup, ``full_ring``'s record orders hold as on the
       base
   * - ``make trace-compare``
     - the eleven runs cycle-identical to 5a6ae30 at every port
       (``TRACE PASS``)
   * - ``signoff run --only coverage,mutants``
     - lines 99.42%, branches 98.56%; mutants 28 of 30 and 17 of 20
       (survivors 5, 8, 92, 100, 108), with ``--seed 2`` 26 of 30 and 20
       of 20 (survivors 9, 10, 22, 23), the same survivors as on the
       base; no mutant drawn in the new lines
   * - ``make model``
     - 77 tests pass
   * - ``make latency``, ``xcheck``, ``rtl-monitors``, ``gate-assert``
     - pass; ``make latency`` judges 7,997 of 23,947 triangles over the
       twelve runs, worst 6 cycles
   * - Copies of ``moc_rx``, made by hand, with a wrong cull (enable from
       ``wg_degen`` or ``cfg_degen`` alone, either flop loading only with
       ``accept``, no set bit, no reset of ``cfg_degen``, a compare
       missing, culling always on, degenerate lanes not counted to the
       limit)
     - each fails ``cull``; culling always on also fails seven of the
       other runs (run on the patched copy of 3a02680, whose RTL and
       ``cull`` cases the patch has unchanged)

Release 1.5's bench can open a run with scan shift. A case line ``S idle
shift capture rounds reset`` makes the bench, after the initial reset, hold
every input low for ``idle`` cycles and then give ``rounds`` rounds of
``shift`` edges at ``scan_clk`` (10 ns) with ``scan_en`` high and random
``scan_in``, each followed by ``capture`` cycles at ``core_clk`` with
``scan_en`` low. It then holds ``rst_n`` low for ``reset`` cycles and plays
the first segment. No output is judged before the reset window of that
reset, because on a netlist shift loads every flop from its chain. The
``scan_in`` bits come from a generator of their own, so the rest of the
run keeps its stall pattern. ``reset_sweep`` opens with three rounds of 20
shift edges and 2 capture cycles after 10 idle cycles, and a reset of four
cycles (the minimum), so that its first segment starts from a scan reset;
sign-off allows no thirteenth run. The head-select copies rotate at every
shift edge while ``store_read`` holds, and the copy check as it stood in
df266ad stops ``reset_sweep`` at the second shift edge on all nine copies.
The RTL of releases 1.1 and 1.4 has no copies, so ``make trace-compare``
runs ``reset_sweep`` with its scan rounds on both trees.
