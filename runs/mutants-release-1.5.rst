Mutation check, release 1.5: the default draw, ``--seed 2`` and ``--seed 4``
============================================================================

Sign-off's own mutation check on release 1.5's RTL (release 1.4's cull in
the RTL, Architecture, 16), three draws, each with its own output folder:

.. code-block:: text

   signoff run signoff/moc.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/r_default
   signoff run signoff/moc.toml -j 4 --only mutants --seed 2 --out build/signoff/r_2
   signoff run signoff/moc.toml -j 4 --only mutants --seed 4 --out build/signoff/r_4
   signoff run signoff/moc.toml -j 4 --only mutants --seed 4 --out build/signoff/r_4b

Each draw was run first on 8edde7c, then on 3becb06 (``--seed 4`` twice
there, ``r_4`` and ``r_4b``), which adds one
``full_ring`` segment and a remap read clock monitor to ``make
rtl-monitors``. The RTL is the same in both. Each draw numbers its own
mutants, so 23 of ``--seed 2`` is not 23 of ``--seed 4``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - 8edde7c
     - 3becb06
   * - Default
     - 28 of 30, 17 of 20; survivors 5, 8, 92, 100, 108
     - 28 of 30, 17 of 20; the same survivors
   * - ``--seed 2``
     - 26 of 30, 20 of 20; survivors 9, 10, 22, 23
     - 26 of 30, 20 of 20; the same survivors
   * - ``--seed 4``
     - 26 of 30, 20 of 20; survivors 16, 23, 29, 30 (0, 3, 8 and 24
       proved equivalent)
     - ``r_4b``: 27 of 30, 20 of 20; survivors 16, 23, 30 (0, 3, 8 and 24
       proved equivalent); 29 is killed in ``full_ring``. ``r_4``: 26 of
       30, 20 of 20, survivors 16, 23, 24, 30, the proof of 24 undecided

Every survivor of the default and ``--seed 2`` draws is the same mutation,
with the same number, as on release 1.4's patched copy (Mutants in README).
The ``--seed 4`` survivors of release 1.4's patched copy are, on this RTL:
the packer's watermark check (16), rewrite's remap read clock enable twice
(23, 30), moc_rx's record-vertex limit bit 7 (24) and ``record_used``'s
reset value (29).

Mutant 24 is redundant (see below). Sign-off's proof replaces a mutant once
it is shown equivalent, and must finish in about a minute. It proved 24
equivalent on 8edde7c and in ``r_4b``. In ``r_4``, run on a machine shared
with other builds, the proof did not finish, so 24 stayed a survivor there.
The RTL and bench were the same in ``r_4`` and ``r_4b``.

Survivors, and what kills or sees each
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Draw, survivor
     - Mutation
     - Why no port shows it
     - What kills or sees it
   * - default 5, 92, 100
     - a staging write, remap read or staging read clock gate held open
     - power only
     - ``make rtl-monitors``, gate monitor (broken copies 0 to 2)
   * - default 8; ``--seed 2`` 10
     - bit 17 of remap bank 1's write data inverted; of bank 7's stuck at 0
     - the kept flag of entry 1, read only by rewrite's assertion
     - ``make rtl-monitors``, kept-flag assertion (copies 3, 5)
   * - default 108; ``--seed 4`` 30
     - ``q_valid`` stuck at 1 in rewrite's remap read clock enable
     - the enable also rises while the request registers are empty, so a
       bank's read clock runs with its read enable low: power only
     - ``make rtl-monitors``, remap read clock monitor, new (copy 7)
   * - ``--seed 4`` 23
     - ``!q_done[i]`` stuck at 1 in the same enable
     - the enable also rises for lookups already answered while the group
       waits for others: power only
     - ``make rtl-monitors``, remap read clock monitor, new (copy 8)
   * - ``--seed 2`` 9
     - ``clk`` inverted at remap bank 3's write clock gate
     - the same data is written half a cycle early
     - ``make rtl-monitors``, gate monitor (copy 4)
   * - ``--seed 2`` 23
     - bit 1 of bank 3's rank stuck at 0 in the packer's bank-valid compare
     - an extra write of zeros into a free slot, which is written again
       before it is read. It shows at a port only as record beats leaving
       a cycle later at times, which no bench check bounds
     - ``make rtl-monitors``, packer monitor (copy 6)
   * - ``--seed 2`` 22
     - bit 1 of the ring's token count stuck at 0
     - redundant: ``token_full`` reads bit 2 alone
     - nothing can
   * - ``--seed 4`` 16
     - bit 8 of ``occupancy + (beat_valid ? 4 : 0)`` stuck at 0 in the
       packer's watermark check
     - redundant: the sum never exceeds 244, so bit 8 is always 0
     - nothing can
   * - ``--seed 4`` 24
     - bit 7 of ``rec_lane_vertex`` inverted in ``rec_lane_vertex[i] < 256``
     - redundant: a 9-bit value is below 256 exactly when its bit 8 is 0
     - nothing can
   * - ``--seed 4`` 29
     - ``record_used`` resets to 1 instead of 0
     - (the record queue holds one beat less)
     - killed by ``full_ring``'s new segment

**Mutant 29.** The receiver counts credits for the record queue's middle
register and its six storage entries. With a reset value of 1 it lends one
credit fewer, so the port stops a beat early whenever the queue backs up.
It slows the port and changes no data. The record-order line (``O case
beat``: the case's first record beat leaves only after that input beat of
its segment is taken) now bounds it from below. The new segment
``record_queue_holds_six_beats_behind_watermark`` runs after a reset:

1. A packet sets the watermark to 240, its highest value.
2. Two workgroups of 64 kept records follow, while ``clip_rec_ready`` is
   held low for 300 cycles.
3. A beat leaves the queue only while the occupied slots, four for a beat
   in the packer, and the watermark fit into 256 slots. The reader takes
   three beats of two records out of the ring (the output register and its
   two pending reads), so the ring ends with 24 records, six beats.
4. The queue's storage holds six more beats. Its port and middle registers
   only carry beats through.
5. So the port takes 19 beats (the packet, six triangle beats and 12 record
   beats) before the first record beat can leave, and the line requires
   beat 18, the 19th.

The numbers come from the run ``full_ring`` on the RTL, sign-off's log of
mutant 29 in ``r_4``, and the RTL on a copy of the case file that requires
beat 19:

.. code-block:: text

   RECORDS AFTER record_queue_holds_six_beats_behind_watermark: first record beat left with 19 input beats of its segment taken, beat 18 required
   BENCH FAIL full_ring: segment 3 case record_queue_holds_six_beats_behind_watermark, cycle 2685: record order: its first record beat leaves with 18 input beats of the segment taken, expected only after input beat 18
   BENCH FAIL full_ring: segment 3 case record_queue_holds_six_beats_behind_watermark, cycle 2775: record order: its first record beat leaves with 19 input beats of the segment taken, expected only after input beat 19

The segment has its own generator (seed of the run plus 2000) and keeps
cull off. The other eleven case files are byte-identical. ``full_ring.txt``
changes by the appended segment, and the G line of its former last segment
goes from end of run to a reset 2 cycles after its output. The model
predicts the segment's 12 triangle and 64 record beats.

**The remap read clock monitor** (``moc_remap_read_monitor``, bound into
``moc_rewrite``) fails a run when a bank's read clock enable is high
without an unanswered lookup of that bank in a valid request group. It
judges from the first reset on, outside reset. In ``make rtl-monitors`` it
judged 20,863 cycles with an enable high over the 12 runs on the RTL. It
stops the workload on both broken copies:

.. code-block:: text

   break 7 (remap read clock enables with q_valid held high): [10000] %Error: ... moc_remap_read_monitor: remap read clock enable 00000001 with unanswered lookups only in banks 00000000
   break 8 (remap read clock enables with each lookup's done flag held low): [77000] %Error: ... moc_remap_read_monitor: remap read clock enable 11000001 with unanswered lookups only in banks 11000000

**Mutant 16.** A record beat leaves the queue only while occupancy, plus
4 for a beat in the packer, plus the watermark is at most 256. The
watermark is clamped to at least 16. So a beat enters the packer at an
occupancy of at most 240, and the occupancy reaches at most 244 once the
beat is written. While a beat waits in the packer, the occupancy is at most
240. The sum is therefore at most 244, and its bit 8 never changes. A
one-off probe of the bench (not kept) read the sum at every cycle of the 12
runs on 3becb06. It peaked at exactly 244 in ``stalls``, ``rpv_config``,
``limits``, ``short_records`` and ``full_ring``, and never went higher.

Other runs on 3becb06
---------------------

* ``signoff run signoff/moc.toml --only lock,design,bench --out
  build/signoff/bench``: PASS, 12 runs, workload 36.41 cycles.
* Coverage, in the default draw's run: 99.42% of lines (1,027 of 1,033)
  and 98.56% of branches (410 of 416), as on 8edde7c.
* ``make model``: 77 passed.
* ``make trace-compare``: the eleven runs of release 1.1 are cycle-identical
  between 5a6ae30's RTL and the working tree (``full_ring`` 2,928 cycles
  with the new segment).
* ``make rtl-monitors``: RTL MONITORS PASS in 119 s (12 runs, 7,427 write
  groups judged, broken copies 0 to 8 each stopped on its message).

Not run
-------

* Gate-level simulation of the new segment (it needs the netlists).
* The whole sign-off.
* The survivors 5, 8, 9, 10, 23 (``--seed 2``), 92, 100 and 108, and 23 and
  30 of ``--seed 4``, stay survivors of sign-off's check. The monitors that
  see them are not sign-off's benches. Nothing can see 16, 22 and 24,
  which change nothing.

On the merged RTL, with the record-head select copies (c87d198)
---------------------------------------------------------------

The record-head select change (``moc_head_select``, ``moc_select_buffer``,
``moc_xbus``) merged after the runs above, so each draw was run again on
the RTL of c87d198 (the release build's). The default draw is the CI
trial's ``make test`` on a clean clone of c87d198
(``signoff run signoff/moc.toml --only lock,design,bench,coverage,mutants
--out build/signoff/function``); the other two ran in the working tree at
the same RTL (``--only mutants --seed 2 --out build/signoff/m_seed2`` and
``--seed 4 --out build/signoff/m_seed4``). The draws renumber with the new
modules, so survivors are matched by mutation.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Survivors (the same mutation above)
   * - Default
     - 28 of 30, 17 of 20 (2 control mutants proved equivalent)
     - 6, 92, 101 (a staging or remap clock gate held open: 5, 92, 100
       above); 8 (8 above); 109 (``q_valid`` in the remap read clock
       enable: 108 above)
   * - ``--seed 2``
     - 27 of 30, 20 of 20 (1 equivalent in each part)
     - 11 (bank 7's write data bit 17: 10 above); 23 (token count bit 1:
       22 above); 24 (bank 3's rank bit 1: 23 above). The gate with
       ``clk`` inverted (9 above) is not drawn
   * - ``--seed 4``
     - 26 of 30, 20 of 20 (3 proved equivalent)
     - 17 (watermark sum bit 8: 16 above); 24 (``!q_done[i]``: 23
       above); 25 (``rec_lane_vertex`` bit 7: 24 above, here not proved
       equivalent in the time allowed); 31 (``q_valid``: 30 above).
       ``record_used``'s reset value is not a survivor

Each survivor is the same mutation as one in the table of survivors above,
and is seen or explained the same way. Mutants drawn in the new modules:
default 10 (a head select data bit inverted) and 96 (a copy flop stuck at
1), ``--seed 2`` 6 (a copy's select bit inverted), ``--seed 4`` 10 (a head
bit stuck at 0): all caught, by ``reset_mid_triangles`` and
``short_records``. The proof of ``--seed 4``'s 25 ran on a machine loaded
by two release builds, so it counts as a survivor here: 26 of 30, still
over the bar of 85%.
