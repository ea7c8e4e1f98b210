Mutation check, second draw (``--seed 2``)
==========================================

Sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic from each expression's own text, and ``--seed N`` gives
another draw. The second draw was run on release 1.3's RTL and bench
(3a02680) as a review of the bench, with ``signoff run signoff/moc.toml
--only mutants --seed 2``. It passed its bars with six survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 204 s
     note: survivor 9 (all): rtl/moc_clock_gate.sv:17: u_ring.g_bank[0].u_bank.u_clk_gate.clk inverted in 'clk && en_latched', in the logic of g_remap_bank[3].u_bank.u_wclk_gate.gclk
     note: survivor 10 (all): rtl/moc_sram_remap.sv:25: g_remap_bank[7].u_bank.wdata[17] stuck at 0 at pin wdata_in of g_remap_bank[7].u_bank.u_macro
     note: survivor 22 (all): rtl/moc_ring.sv:97: bit 1 of 'token_write - token_read + 3'(push_held)' stuck at 0, in the logic of u_pack.token_full (Yosys's $add, pin Y, bit 1 of 3)
     note: survivor 23 (all): rtl/moc_pack.sv:217: u_pack.bank_rank[3] stuck at 0 in '3'(bank_rank[b]) < kept_count', in the logic of u_pack.group_bank_valid (Yosys's $lt, pin A, bit 1 of 2)
     note: survivor 92 (control): rtl/moc_ring.sv:275: '(done - ring_issued) < 9'(READ_LAG)' inverted, in the logic of u_ring.ring_low
     note: survivor 98 (control): rtl/moc_ring.sv:260: u_ring.ring_low stuck at 0

The numbers are those of this draw. Survivor 92 of the default draw is a
different mutant (a remap read clock gate held open).

Causes and answers
------------------

Survivors 92 and 98 change only when the ring reads. While fewer than 16
written records wait, a read must wait for as long as any bank write
register is full (*Interface of moc*, Requests that meet). Both mutants let
the read go at once. No run checked when a record beat leaves, and on the
workload the figure moves only from 36.41 to 38.75 cycles, inside the
40-cycle target (the workload run on sign-off's mutated bench, with each
mutant on). The bench now has a record-order check, and the run
``full_ring`` two more segments after its own. In each, a workgroup that
names every fourth of its 256 vertices keeps one record a beat, so a write
register is full in every cycle of the burst, and its first record beat
may leave only after the beat that carries its 16th kept record has been
taken. The bench stays at 11 runs, since sign-off allows twelve and
release 1.4's ``cull`` needs the twelfth. The RTL passes with a margin of
9 and 8 beats in the two segments. Both mutants fail the first added
segment 4 beats early, and the second alone (a copy of the case file
without the first case's ``O`` line) 5 beats early. A copy that requires
beat 31 in the first, one more than the RTL gives, fails on the RTL, and
one that requires beat 30 passes. The lines below are from the run
``full_ring`` on the RTL, from sign-off's logs of mutants 92 and 98, and
from the RTL on the copy that requires beat 31:

.. code-block:: text

   RECORDS AFTER reads_wait_records_behind_triangles: first record beat left with 31 input beats of its segment taken, beat 21 required
   RECORDS AFTER reads_wait_records_held_base_wraps: first record beat left with 43 input beats of its segment taken, beat 34 required
   BENCH FAIL full_ring: segment 1 case reads_wait_records_behind_triangles, cycle 2345: record order: its first record beat leaves with 18 input beats of the segment taken, expected only after input beat 21
   BENCH FAIL full_ring: segment 1 case reads_wait_records_behind_triangles, cycle 2269: record order: its first record beat leaves with 18 input beats of the segment taken, expected only after input beat 21
   BENCH FAIL full_ring: segment 1 case reads_wait_records_behind_triangles, cycle 2282: record order: its first record beat leaves with 31 input beats of the segment taken, expected only after input beat 31

The other four survivors cannot be seen at a port. Each has its reason and
the own check that sees it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
     - What sees it
   * - 9: ``clk`` inverted at the AND of remap bank 3's write clock gate
     - The bank is written at the falling edge instead of the rising one.
       Its write command comes from psum's registers, which already hold
       the values of the next rising edge, and the read port never reads
       the word written in that cycle (*Interface of moc*, Requests that
       meet). So the same data lands half a cycle early. In the layout it
       would be a half-cycle timing path.
     - ``make rtl-monitors``: the gate monitor now fails a run when
       ``gclk`` rises while ``clk`` is low, seen firing on a copy with
       ``clk`` inverted at the remap write gates
   * - 10: bit 17 of remap bank 7's write data stuck at 0
     - The kept flag of entry 1, as survivor 8 of the default draw. Rewrite
       reads only bits 0 to 7 of an entry, and a looked-up vertex is always
       marked, so only rewrite's assertion reads the flag, and the mutated
       design leaves assertions out.
     - ``make rtl-monitors``: rewrite's kept-flag assertion fires on a copy
       with the bit held at 0
   * - 22: bit 1 of the ring's token count stuck at 0
     - Redundant. ``token_full`` compares the 3-bit count with 4, and a
       3-bit value is at least 4 exactly when its bit 2 is set, so bits 0
       and 1 never reach it. Sign-off's proof did not finish within its
       time on the whole design. A Yosys equivalence of ``moc_ring`` alone
       (``equiv_make``, ``equiv_simple``), run once and not kept, proves
       ``token_full`` unchanged with bit 1 held at 0 and fails with bit 2
       held at 0.
     - nothing can
   * - 23: bit 1 of bank 3's rank held at 0 in the packer's bank-valid
       compare
     - A write group with fewer kept records than bank 3's rank also loads
       bank 3's write register. That register receives zeros for the slot at
       or after the group's end, which is free, since the watermark keeps at
       least 16 slots free. The slot is written again by a later group
       before the reader reaches it, and the packer takes its next group
       only once every write register drains, so the two writes keep their
       order. Only the ring's timing changes.
     - ``make rtl-monitors``: a packer monitor fails a run when a write
       group loads more or fewer bank write registers than it keeps
       records, seen firing on a copy with the fault

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.3 (3a02680)
     - With the record-order check
   * - Default
     - 28 of 30, 17 of 20; survivors 5, 8, 92, 100, 108
     - 28 of 30, 17 of 20; the same survivors
   * - ``--seed 2``
     - 26 of 30, 18 of 20; survivors 9, 10, 22, 23, 92, 98
     - 26 of 30, 20 of 20; survivors 9, 10, 22, 23

The default draw comes from ``signoff run signoff/moc.toml --only
lock,design,bench,coverage,mutants`` on the bench, cases and RTL of the
commit that adds the check (later commits change documents and own checks
only), which also passes lock, design, bench (11 runs, 14 s with the build
and 0.74 s of simulation) and coverage (99.41% of lines and 98.54% of
branches, as before). The mutation check took 197 s on the default draw
and 272 s on the second (``--only mutants --seed 2`` on the same files),
on a machine shared with other jobs. Both kills of the second draw are in
``full_ring``. ``make trace-compare`` finds all 11 runs cycle-identical
between release 1.1's RTL and the working tree (``full_ring`` 2,532
cycles with its added segments), and ``make model``, ``make latency``,
``make gate-assert``, ``make xcheck`` and ``make rtl-monitors`` pass. The
RTL is unchanged.

Not run
-------

* Gate-level simulation of ``full_ring`` with its added segments
  (sign-off's gatesim needs the synthesized and final netlists, which this
  work did not build). Its check rests on cycle timing, which the netlists
  share with the RTL.
* The whole sign-off.
* Survivors 9, 10, 22 and 23 stay survivors of sign-off's check. The
  monitors that see 9, 10 and 23 are not sign-off's benches, and nothing
  sees 22, which changes nothing.
