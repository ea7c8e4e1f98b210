Interface of moc
================

``moc`` takes the output of a mesh shader workgroup from the export port,
drops the culled triangles and every vertex that no surviving triangle
references, renumbers the kept vertices densely, and hands the rewritten
triangles and the kept vertex records to the clip unit. This page gives what
is seen at the ports, completely enough to verify the block from. Internal
structure is in the specification.

Ports
-----

Every output comes straight from a flip-flop. Every input lands in a
flip-flop, through at most an enable or a clock-gate enable.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock (1.1 GHz in function and capture, 100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - Cluster reset, synchronous, active low
   * - ``exp_valid``
     - in
     - 1
     - The export beat is valid
   * - ``exp_ready``
     - out
     - 1
     - The block takes the beat; registered
   * - ``exp_cfg``
     - in
     - 1
     - The beat is a configuration packet (fields in ``exp_vtx_data[31:0]``)
   * - ``exp_tri_idx``
     - in
     - 96
     - Four triangles; lane ``i`` is bits ``[24i+23:24i]``, index ``k`` of the
       triangle in its bits ``[8k+7:8k]``
   * - ``exp_tri_vld``
     - in
     - 4
     - Lane holds a triangle
   * - ``exp_tri_cull``
     - in
     - 4
     - The lane's triangle is culled
   * - ``exp_tri_last``
     - in
     - 1
     - Last triangle beat of the workgroup
   * - ``exp_vtx_data``
     - in
     - 1024
     - Four vertex records; lane ``i`` is bits ``[256i+255:256i]``
   * - ``exp_vtx_vld``
     - in
     - 4
     - Lane holds a record
   * - ``exp_vtx_last``
     - in
     - 1
     - Last record beat of the workgroup
   * - ``clip_tri_valid``
     - out
     - 1
     - Triangle beat valid
   * - ``clip_tri_ready``
     - in
     - 1
     - The clip unit takes the triangle beat
   * - ``clip_tri_idx``
     - out
     - 96
     - Four rewritten triangles, laid out as ``exp_tri_idx``
   * - ``clip_tri_vld``
     - out
     - 4
     - Lane holds a triangle
   * - ``clip_tri_last``
     - out
     - 1
     - Last triangle beat of the workgroup
   * - ``clip_rec_valid``
     - out
     - 1
     - Record beat valid
   * - ``clip_rec_ready``
     - in
     - 1
     - The clip unit takes the record beat
   * - ``clip_rec_data``
     - out
     - 512
     - Two records; record 0 in bits ``[255:0]``
   * - ``clip_rec_vld``
     - out
     - 2
     - Record lane valid
   * - ``clip_rec_slot``
     - out
     - 8
     - Ring slot of record 0; record 1 is in the next slot (mod 256)
   * - ``clip_rec_rpv``
     - out
     - 2
     - Records per vertex of the beat's workgroup, minus one
   * - ``clip_rec_last``
     - out
     - 1
     - Last record beat of the workgroup
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs (tied low in the RTL, driven by the chains after
       stitching)

A transfer happens on a rising edge of ``clk`` at which valid and ready are
both high. A valid beat holds its content until it is taken. The clip unit
may hold ``clip_tri_ready`` or ``clip_rec_ready`` low for any number of
cycles, and the exporter may hold ``exp_valid`` low between any two beats.

Export port
-----------

Workgroups
~~~~~~~~~~

A workgroup is a list of triangles followed by a list of vertex records.
A *triangle beat* is a beat with a valid triangle lane or ``exp_tri_last``;
a workgroup starts at its first triangle beat.
Triangles come in beats whose ``exp_tri_vld`` lanes hold them; lanes are
taken in order, lane 0 first, and any pattern of valid lanes is allowed. The
beat with ``exp_tri_last`` ends the triangle list, and it may hold no valid
lane (a workgroup with no triangles). Records come likewise in the
``exp_vtx_vld`` lanes, and the beat with ``exp_vtx_last`` ends them; that beat
may hold no valid lane.

The record lanes of a beat belong to the oldest workgroup whose
``exp_tri_last`` was taken in an *earlier* beat and whose ``exp_vtx_last``
has not been taken. So a beat may carry the records of workgroup *n* together
with the triangles of workgroup *n+1*. The exporter keeps two rules:

* no triangle of workgroup *n+2* comes before the last record beat of
  workgroup *n* (the same beat is allowed);
* no beat carries records while no workgroup is waiting for them.

A beat that breaks the second rule has its record lanes dropped and its
``exp_vtx_last`` ignored.

Triangle ``t`` of a workgroup names three vertices by 8-bit index. A
triangle survives when its lane is valid and ``exp_tri_cull`` is low for that
lane, and, while degenerate-triangle culling is on for its workgroup, its
three indices are all different (see Configuration packets). A vertex is
kept when a surviving triangle of its workgroup names it. The kept
vertices, in increasing order of old index, get the new indices 0, 1, 2 and
so on.

The records of a workgroup are counted from 0 in stream order (beat, then
lane). With ``R`` records per vertex, record ``j`` belongs to vertex
``j / R``. A record is kept when its vertex is kept (and so lies below 256);
every other record is dropped.

Size limits
~~~~~~~~~~~

A workgroup has at most 256 triangles (valid lanes, culled and degenerate
ones included) and at most 256 vertices, that is ``256 * R`` records. The
block does not hang on a larger workgroup and never lets one harm a later
workgroup: triangles after the 256th valid lane are dropped (they neither survive nor
mark a vertex), and records after the ``256 * R``-th are dropped. The last
flags are still honoured.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A beat with ``exp_cfg`` high is a configuration packet. It carries no
triangle and no record: its other fields are ignored, including the last
flags. The packet is taken like any other beat.

.. list-table::
   :header-rows: 1

   * - Bits of ``exp_vtx_data``
     - Field
     - Reset value
   * - ``[1:0]``
     - Records per vertex minus one (``R - 1``)
     - 0 (``R = 1``)
   * - ``[15:8]``
     - Ring base slot
     - 0
   * - ``[24:16]``
     - Watermark, in free ring slots (0 to 511 as sent)
     - 16
   * - ``[25]``
     - Degenerate-triangle culling on
     - 0 (off)
   * - ``[28]``
     - Set ``R``
     -
   * - ``[29]``
     - Set the ring base
     -
   * - ``[30]``
     - Set the watermark
     -
   * - ``[31]``
     - Set degenerate-triangle culling
     -

Only the fields whose set bit is high change. Bits ``[7:2]`` and ``[27:26]``
are ignored. Bits 25 and 31 were ignored too before release 1.4, so the
exporter must drive bit 31 low in every packet that is not meant to set the
culling field.

``R``
   A new ``R`` applies from the first workgroup whose first triangle beat
   comes after the packet, and stays with that workgroup until its last
   record has left. Workgroups that started earlier keep their own ``R``.
   When two packets set ``R`` before that beat, the later one applies.

Ring base
   Every packet with bit 29 set restarts the ring, even when the base is
   unchanged. The base attaches to the first workgroup whose first triangle
   beat comes after the packet (a later packet before that beat replaces
   it). The first record that is written to the ring from that workgroup
   onwards waits until every earlier record has left the ring, and goes to
   the base slot; later records follow it. When the workgroup keeps no
   record, the restart passes on to the next workgroup that writes one. If
   that workgroup brings a restart of its own, the later base applies.

Degenerate-triangle culling
   The value applies from the first workgroup whose first triangle beat
   comes after the packet, and stays with that workgroup until its last
   triangle beat. A packet never changes a workgroup whose first triangle
   beat came before it. When two packets set the field before that beat,
   the later one applies. With culling on, a valid lane whose three indices
   are not all different, such as (5, 5, 7), (7, 5, 5), (5, 7, 5) or
   (5, 5, 5), is treated exactly as a lane with ``exp_tri_cull`` high: it
   does not survive, marks no vertex and leaves no triangle, and it still
   counts towards the 256-triangle limit. With culling off the block behaves
   as release 1.3 in every cycle.

Watermark
   The watermark applies from the cycle after the packet is taken, clamped
   to ``W = max(WM_MIN, min(watermark, WM_MAX))`` with ``WM_MIN = 16`` and
   ``WM_MAX = 240``. ``W`` is the number of ring slots that the record path
   keeps free (the Ring space row of Requests that meet gives the rule). It
   changes timing only, never the streams.

Back-pressure
~~~~~~~~~~~~~

``exp_ready`` is registered: it depends only on the state before the edge,
never on the current beat. The block keeps room for one more beat behind
every cycle in which ``exp_ready`` is high.

Clip-unit port
--------------

Triangle stream
~~~~~~~~~~~~~~~

For every workgroup, in workgroup order, the block sends the surviving
triangles in stream order with each old index replaced by the vertex's new
index. They fill the lanes of ``clip_tri_*`` in order: every beat of a
workgroup but its last has four valid lanes, and the last beat has
``clip_tri_last`` high and lanes 0 to ``k-1`` valid, with ``k`` from 1 to 4,
so a workgroup whose survivors are a multiple of four ends on a full beat.
Only a workgroup with no surviving triangle gives a beat with no valid lane,
its one beat with ``clip_tri_last`` high. Every workgroup gives exactly one
beat with ``clip_tri_last``. Triangles of two workgroups never share a
beat. Index bits of a lane that is not valid are free.

Record stream
~~~~~~~~~~~~~

The kept records of every workgroup leave in stream order, two a beat,
record 0 in the lower half of ``clip_rec_data``. The *k*-th kept vertex has
new index *k*, and its records are the workgroup's kept records ``k*R`` to
``k*R + R - 1`` (when the exporter sends all ``R`` records of every vertex).

* ``clip_rec_vld`` is ``11`` or ``01``; ``01`` only in the workgroup's last
  beat.
* Every workgroup gives exactly one beat with ``clip_rec_last``. It carries
  the workgroup's final one or two records, or no record (``clip_rec_vld``
  is ``00``) when the workgroup keeps none. This also holds when a
  workgroup's records end early.
* Records of two workgroups never share a beat.
* ``clip_rec_rpv`` gives ``R - 1`` of the beat's workgroup, in every beat.
* ``clip_rec_slot`` gives the ring slot of record 0. Records take
  consecutive slots (mod 256) from the base, in stream order across
  workgroups, until a ring restart (see Ring base). The slot of a beat with
  no valid record is free.

The ring holds 256 records. A workgroup may keep more (up to 1,024 at
``R = 4``): its records stream through the ring as the clip unit takes them.

Order between the streams is free: the triangle and record beats of a
workgroup may leave in any order relative to each other. A valid beat waits
only for its own ready (see Two output streams in Requests that meet).

Requests that meet
------------------

Wherever two requests can meet on one resource in a cycle, the outcome is
fixed as below. None of these outcomes changes the content or the order of
either output stream, only when beats are taken and when they leave, so a
bench can check the streams against the reference model whatever the
timing.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - Export beat
     - Triangles of workgroup *n+1* and records of *n* in one beat
     - One handshake takes both parts. ``exp_ready`` is high only when the
       receiver's triangle queue (four beats) and the record queue both have
       room for one more beat after the current one, so a full record queue
       also holds back triangles, and the reverse.
   * - Configuration and workgroups
     - A packet and the workgroups around it
     - Fields apply as in Configuration packets. Each field of a later
       packet replaces the earlier value before it applies, one field at a
       time, as selected by its set bit. A packet never changes a workgroup
       whose first triangle beat came before it, except for the watermark.
   * - Remap slot and bitmap
     - A new workgroup's first triangle beat while its slot or bitmap is in
       use
     - The beat waits in the triangle queue until slot ``s`` (of four) and
       bitmap ``s mod 2`` (of two) are free. A slot is free once rewrite has
       read the slot's last lookup, and a bitmap once the prefix sum and the
       packer have both read it. When the queue is full, ``exp_ready`` falls.
       The block does not check the first exporter rule: a workgroup *n+2*
       whose triangles come before *n*'s records can stall the port for good
       (*Design review*, DR-2).
   * - Remap bank, one cycle of lookups
     - Up to twelve lookups (four triangles, three indices each) on eight
       banks. The row describes ``TL = 4``, the delivered value; at other
       ``TL`` the timing of the lookups is free
     - Lookups are ordered lane by lane, and index 0, 1, 2 within a
       triangle. In each bank the oldest pending lookup drives the address,
       every pending lookup of the same word (same slot and address) gets
       the same read, and lookups of other words in that bank retry in the
       next cycle. The four triangles move on together once all twelve are
       granted, so triangles leave in stream order.
   * - Remap bank, write and read
     - The prefix sum writing a slot while rewrite reads another
     - Both go ahead in the same cycle, on the write and read ports. They
       never meet on one address, because a slot is read only after its
       last word is written and rewritten only after rewrite has released
       it.
   * - Ring bank
     - A record read and a record write on one single-port bank
     - The read takes the bank. The write waits in that bank's write
       register and goes in at the first cycle in which the bank is not
       read. One exception keeps a record burst moving: while fewer than
       16 written records wait to be read, a read waits for as long as any
       write register is full. A read is issued only for slots that are
       already written, so it never returns a record that is still in a
       write register.
   * - Ring space
     - The record queue and the ring's free slots
     - A slot is free from the cycle in which its read is issued until the
       packer gives it to a kept record, so the ring has ``256 - A`` free
       slots, where ``A`` is the slots given to kept records less the reads
       issued. The packer takes a beat from the record queue only while
       ``A + 4*H + W <= 256``, where ``H`` is 1 while it already holds a
       beat and 0 otherwise, and ``W`` is the clamped watermark (see
       Configuration packets). While it waits, the queue fills and
       ``exp_ready`` falls, as in the first row.
   * - Two output streams
     - ``clip_tri_ready`` and ``clip_rec_ready``
     - A valid beat on either stream waits only for its own ready, and the
       order between the streams is free. Triangles still inside the block
       can wait for earlier workgroups' records, through the bitmap wait of
       the Remap slot and bitmap row: a bitmap is freed only once the packer
       has read it, in record order. So with ``clip_rec_ready`` held low, a
       workgroup's triangles can stay in the block until records of earlier
       workgroups have left.
   * - Reset
     - ``rst_n`` and a transfer on any port
     - See Reset. No port takes a transfer while the logic behind it is in
       reset.

Reset
-----

``rst_n`` is the cluster reset, shared with the exporter and the clip unit.
A reset of this block alone is not supported. It clears all control state;
configuration returns to its reset values, and every workgroup in flight is
lost.

``rst_n`` passes through a register at the input and a reset tree of two
more register levels. Let edge *E* be the first rising edge of ``clk`` at
which ``rst_n`` is sampled low, and *E'* the first at which it is sampled
high again. Then ``exp_ready``, ``clip_tri_valid`` and ``clip_rec_valid`` are
low after edge *E+3* and stay low at least until edge *E'+3*.

The minimum reset is four cycles (``rst_n`` sampled low at four successive
edges), so that all three are low before ``rst_n`` rises and no port takes a
transfer while the logic behind it is in reset. The exporter sends nothing
while ``rst_n`` is low, and the clip unit takes nothing while its own reset
is active. A beat offered in the first cycle after ``rst_n`` rises simply
waits for ``exp_ready``.

Performance
-----------

* Sustained: one workgroup of 64 vertices and 124 triangles, 20% culled,
  ``R = 1``, every 40 cycles or fewer, with the clip unit always ready.
  The figure assumes meshlets whose triangles come in strip order over the
  surface and whose vertices are numbered by first use, as the bench's
  workload does (a closed 8 by 8 cylinder, its sides walked as strips and
  its caps as fans). Other index orders can take longer, since a lookup row
  that names two words of one remap bank retries (Remap bank row).
* Triangle stream: with ``clip_tri_ready`` high, one beat a cycle while
  staged rows are ready and no lookup of the row retries. Each retry holds
  the row one more cycle.
* Record stream: with ``clip_rec_ready`` high, one beat (two records) a
  cycle while written records wait in the ring. At the start of a burst,
  while fewer than 16 written records wait, a read also waits for every
  full bank write register (Ring bank row), so the first beats can come
  less often.
* An uncontended triangle (its workgroup's remap written, no lost bank
  arbitration, output not stalled) leaves within 6 cycles of its staging read.
