Design review
=============

The plan was reviewed before any RTL was written, by reading the
requirements and the plan and working concrete cases through them. A second
review of the plan added cases R2-1 to R2-5, and a review of the release 1.2
change added DR-15 to DR-17, and one of the release 1.3 change DR-18 to
DR-21; two faults found in release 1.3's first build and in release 1.2's
slew added DR-22 and DR-23, a review of the release 1.4 change DR-24
to DR-27, and one of the release 1.5 change DR-28 to DR-33. Each row gives the failing case,
its severity, the change made, and the test or run that covers it. A run
named in the last column is a run of the top-level testbench (tb/moc_tb.sv)
unless it names a flow stage. The state column says what the newest run
showed and names its commit. The newest is release 1.1, built twice side by
side by 5a6ae30 with equal results (``runs/release-1.1.rst``), whose whole
sign-off at b4503b8 (its views committed) ran every bench run on the frozen
RTL and on both netlists. The release 1.2 rows say what has run on that
release's RTL so far, and name the release 1.2 record for the figures of
its build. The release 1.3 rows name the release 1.3 record. The release
1.4 rows name the runs on a copy of the sources with
``eco/release-1.4.patch`` applied (the patched copy, on 3a02680 and again
after the record-order check); the runs on the ECO's database are open
until that database is built.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 15 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Sixteen record beats of four arrive back to back. A row write takes
       all four single-port ring banks and a read needs two, so a workgroup
       takes 47 to 48 cycles.
     - high
     - A write register per ring bank, so writes use the two banks the read
       leaves free, and a record queue of eight beats.
     - ``workload`` (wg_cycles at most 40 over 40 workgroups)
     - passes, 36.41 cycles (b4503b8)
   * - DR-2
     - Workgroup A (124 triangles), then B (8), then C's triangles riding on
       A's records: C needs the bitmap that A still holds, and the beat that
       frees A is behind C.
     - high
     - Interface rule: no triangle of *n+2* before the last record beat of
       *n*. The triangle and record parts of a beat are taken independently.
     - ``short_after_long``, watchdog
     - passes (b4503b8)
   * - DR-3
     - Two-deep staging holds a slot from its first write to its last
       rewrite read, so the period is at least 41.8 cycles.
     - medium
     - Staging is a 128-row circular buffer freed row by row.
     - ``workload``
     - passes, 36.41 cycles (b4503b8)
   * - DR-4
     - Records follow the last triangle beat at once, so the packer may read
       a vertex that only the last beat marks as unmarked.
     - medium
     - The packer waits for its workgroup's marks-done before reading the
       bitmap.
     - ``last_beat_marks``
     - passes (b4503b8)
   * - DR-5
     - A configuration packet between a workgroup's triangles and its
       records is held until the workgroup leaves, which needs the records
       behind the packet.
     - high
     - Packets are taken at once into a pending register; ``R`` and the
       ring base travel with the next workgroup.
     - ``rpv_config``, watchdog
     - passes (b4503b8)
   * - DR-6
     - A reset of this block alone misframes later workgroups, because
       framing counts last flags.
     - high
     - ``rst_n`` is the cluster reset, shared with the exporter and the clip
       unit; a block-only reset is not supported. Every reset leaf has depth
       three.
     - ``reset_sweep``
     - passes (b4503b8)
   * - DR-7
     - With ring positions fixed by the prefix sum, a workgroup whose records
       end early moves the write pointer over unread slots.
     - high
     - The ring is a FIFO in stream order and triangles carry the new index,
       not a ring slot.
     - ``short_records``
     - passes (b4503b8)
   * - DR-8
     - Bitmap flops are not reset and marks are ORed, so the first workgroup
       after reset keeps every vertex.
     - high
     - A workgroup's first triangle beat loads its marks.
     - ``reset_mid_triangles``, gate simulation from all ones
     - passes on RTL, the synthesized and the final netlist (sign-off
       ``gatesim``, 22 of 22, b4503b8)
   * - DR-9
     - 256 records in the ring make 8-bit pointers equal, so a full ring
       reads as empty.
     - medium
     - Pointers with a wrap bit and a 9-bit occupancy.
     - ``full_ring``
     - passes (b4503b8)
   * - DR-10
     - DR-1 and DR-3 together give about 45 cycles a workgroup.
     - high
     - As DR-1 and DR-3.
     - ``workload``
     - passes, 36.41 cycles (b4503b8)
   * - DR-11
     - A 20 um ring channel had to hold half of the packer and ring logic
       and 1,536 wires in its mouth.
     - high
     - Rotation in the stage above the banks, so each channel carries only
       its banks' own bits; channels of at least 35 um. As built (from
       1b812d8) the rotation stays with the packer west of the ring banks,
       and the ring's write registers are placed beside it, so each bank's
       256 write bits cross to its channel as register-to-macro wires. The
       change was judged by runs (``runs/closure-89da59d.rst``), not by a
       second review of the plan.
     - placement: density per channel, global-route overflow at the mouths;
       routed: setup on the pack-to-ring paths
     - met on release 1.1 (5a6ae30, sign-off of b4503b8): no overflow at
       global route, setup at SS +7.6 ps in sign-off with the ring write
       registers beside the rotation (+5.9 ps on release 1.0, -86.1 ps on
       76ee65a, ``runs/release-1.1.rst``)
   * - DR-12
     - One gate per enable puts the large input and output registers under
       gates three to four levels deep, about 60 ps off the free leaves.
     - medium
     - Gates cloned to one leaf cluster each, at the depth of the free
       leaves; every gated net listed to the tree builder.
     - clock tree stage, all-sink skew script, signoff ``clocks``
     - met on release 1.1 (5a6ae30): 48 gates cloned to 801 gated
       leaves at the free leaves' depth, 61.6 ps skew over all 15,070 sinks
       at SS on extracted parasitics (61.3 ps on release 1.0, 75.2 ps on
       76ee65a), signoff ``clocks`` passes
   * - DR-13
     - Between reserved M7 tracks only a 0.032 um strap fits, so the grid
       drops 2.2 to 3% with 50 um point feeds.
     - high
     - M8 straps over the M6 straps, joined by dense V6-M7-V7 stacks on
       free tracks; no long M7 straps.
     - floorplan: grid-only static analysis with point sources; routed:
       own static drop check (``make ir-spec``) with the requirements'
       macro powers
     - met on release 1.1 (5a6ae30): 1.44% VDD and 1.93% VSS routed (1.47%
       and 1.94% on release 1.0),
       with tree buffers kept off the rows that end at a macro (2.47% and
       1.96% on 76ee65a, VDD over at a tile buffer beside remap bank 5; the
       grid alone drops 0.73% and 0.99% at the floorplan). VSS has 0.07
       points of margin, worst at a flop on the die's west edge (on release
       1.0, in the strip west of the staging macros);
       holding the tree's buffers clear after legalization (a764309) gave
       1.97% there and was reverted (``runs/clearance-a764309.rst``)
   * - DR-14
     - An 80 um remap row centred on the inner corner lands half in the
       notch or on the ring.
     - medium
     - The row runs east-west along the north-west quarter's south side,
       rewrite at its middle.
     - placement: the arbitration path in the placed timing report
     - met: +159.0 ps at placement (2068bf8; not measured again on the placement of 5a6ae30)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 15 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R2-1
     - An all-culled workgroup has no triangle row and no record. If one
       stream sends an empty last beat and the other sends nothing, the clip
       unit pairs every later workgroup wrongly. The same happens when
       records end early after the final kept record has left.
     - high
     - Every workgroup gives exactly one last beat on each stream, with no
       valid lane if nothing remains. The ring holds back a workgroup's
       final records until the packer reports its end.
     - ``limits``, ``short_records``, ``reset_mid_triangles``
     - passes (b4503b8)
   * - R2-2
     - ``R`` changes between workgroups inside the block, but no clip-unit
       signal carries it, so the clip unit groups records wrongly.
     - high
     - Registered output ``clip_rec_rpv`` (``R - 1``) with every record
       beat, in the pin order before the outline freeze.
     - ``rpv_config``
     - passes (b4503b8)
   * - R2-3
     - A workgroup of 600 surviving triangles fills staging before its last
       beat, so psum never starts and the block hangs.
     - high
     - Triangles after the 256th valid lane, and records after the
       ``256 * R``-th, are dropped; last flags are honoured.
     - ``limits``
     - passes (b4503b8)
   * - R2-4
     - A packet that only changes ``R`` also carries the base field; and a
       base whose workgroup keeps no record has no first record write.
     - medium
     - Each field has a set bit; every packet with the base bit set
       restarts the ring, and an unapplied restart passes on to the next
       workgroup that writes a record.
     - ``rpv_config``
     - passes, including restarts that meet (b4503b8)
   * - R2-5
     - A one-cycle reset lets the exporter's next beat be taken while the
       delayed internal reset is still coming, and then erased.
     - high
     - Minimum reset of four cycles, from the reset tree's depth of three,
       so that ``exp_ready`` and both clip valids are low before ``rst_n``
       rises.
     - ``reset_sweep``
     - passes (b4503b8)

Release 1.2 review
------------------

Release 1.2 changes the RTL after freeze (Architecture, 13). Its power job
gates every macro clock pin by its port's use. The ring's read select is
rebuilt in the same change, one register for each bank pair, because the
worst path after global route in the clean rebuild of release 1.0 was a
ring read into ``clip_rec_data`` (``runs/release-1.0.rst``) and a repeater
of the same net class missed its slew limit. The change was reviewed once
before design work on it, in the same way, by reading the requirements and
the plan. The review traced the workload, back-pressure, retries,
overlapping workgroups, a ring base restart, a full ring, reset in
mid-traffic, the first cycle after reset, scan shift and scan capture, and
checked the power arithmetic. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 15 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-15
     - A macro clock gate below the macro's tile connection delays only the
       24 macro pins by one gate delay. With 61.6 ps of skew a late macro
       pin breaks 80 ps once the gate takes more than about 18 ps, and the
       same delay comes off setup on the remap read data and adds hold need
       on the macro inputs. Listing the gates' input nets as gated hides
       the macro pins from the tree builder.
     - medium
     - Each gate is a leaf driver on the tile buffers, placed beside its
       macro's clock pin and driving only that pin. The gates' output nets
       are the gated nets, each with its macro pin as the only sink.
     - clock tree stage: ``scripts/clock_report.py --macro-pins 24``
       (``reports/cts/clock.txt``) lists all 24 macro pins' arrivals;
       insertion at most 350 ps and skew at most 80 ps over all sinks;
       setup on the remap read data and hold buffers at the macro inputs
       against release 1.1
     - met with cost (release 1.2 record, build R1 of 9c577b2): the 24
       macro pins at 260.2 to 297.9 ps at SS once routed, inside all sinks'
       241.5 to 311.2 ps; insertion 311.2 ps and skew 69.7 ps (release 1.1:
       301.8 and 61.6); setup at sign-off +5.7 ps, the worst path not on the
       remap read data; hold buffers on macro inputs 454 (release 1.1: 347)
   * - DR-16
     - ``TL = 4``, requests of lanes 3 and 7 in bank 5 for different words:
       lane 7 loses and stays, so an enable register loaded from the
       request registers' next state depends on bank 5's grant, the
       block's hardest one-cycle path plus three gate levels and up to
       40 um of wire.
     - medium
     - The remap read gate's enable is every valid request register that
       names the bank, won, lost or waiting for its lane. Nothing from a
       grant or winner reaches it. Each wrapper asserts that its port
       enable implies its clock enable.
     - clock tree stage: ``scripts/gate_enables.tcl`` finds no path
       through a grant or winner net of ``moc_rewrite`` to a macro gate
       enable (seen failing with ``MOC_GATE_BREAK=1``, one enable joined
       to a grant net); ``adversarial`` with the wrapper assertions in
       force (``make trace-compare``); ``tests/gate_assert/run.py``
     - ``adversarial`` and the other 10 runs pass with the assertions
       built in, every port cycle-identical to 5a6ae30; each of the five
       assertions fires on its broken copy; gate enables pass at the
       tree stage of both release builds, worst enable slack +180.7 ps at SS
       (release 1.2 record)
   * - DR-17
     - Both pairs' select registers load the same next state, so synthesis
       merges the identical flops and one select net crosses the ring
       again.
     - medium
     - Each copy is a ``moc_ring_select`` module of its own, holding the
       pair's select register and the muxes of its two banks, and
       synthesis keeps every module; with the muxes in ``moc_ring``
       synthesis merged both pairs' muxes into single cells. After global
       placement every cell of a pair's module is pulled into the column
       over the pair's two banks. The placement check holds each copy and
       its loads in that column and its channel, from the south edge up
       to half the die height, where the record pins are.
     - synthesized netlist: one ``moc_ring_select`` for each pair;
       placement: ``scripts/check_floorplan.py`` item ``ring_select``
       (``make check-place``), seen failing with 46 misses on the
       placement without the pull (the same netlist)
     - met (release 1.2 record): two ``moc_ring_select`` in the netlist,
       2 select flops each; ``ring_select`` passes on the placement and on
       the global route of both release builds; the worst global-route path
       into ``clip_rec_data`` has +112.8 ps at SS, its select net inside pair
       1's module

Release 1.3 change
------------------

One review of the plan for release 1.3 (a grid that holds sign-off's drop
check), held before design work on it, added DR-18 to DR-21.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 15 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-18
     - Feeding each rail along whole M9 pins instead of at its 15 bump
       points takes the modelled drop from 2.51% to 0.27% on VSS, so
       release 1.2 would pass by a weaker check.
     - high
     - The 15 feed points a rail stay the chip's bump plan; the grid is
       changed, not the feed. The feed landings leave the points where
       they were: no bar cuts a strap that carries a feed point of the
       other rail, since the feed columns of the two rails stand 24.3 um
       apart and the longest bar reaches 12.6 um.
     - floorplan stage: ``scripts/power_sources.py`` writes the sign-off
       configuration's points from the floorplan; release 1.2's file
       is kept
     - met (a9f9f59): the floorplans of every candidate and of build S1
       give the 15 points a rail of release 1.2 (``ir_sources_*.loc``
       equal to R1's, ``signoff/moc.power.toml`` unchanged); the command
       fed the same 15 points on S1's ECO database
   * - DR-19
     - The staging pair (about 15 mA) stands 27 to 36 um from the
       nearest VSS feed column, and stacks, straps and the macros' grid
       alone leave about 2.7% on VSS.
     - high
     - The staging pair moves east to x = 35.856 (centre 40), midway
       between a VDD and a VSS feed column. The remap row's VSS node
       then set the worst drop (2.63% in the stand-in), half of it on
       M8 and M9 within 10 um of a feed: feed landings on M8 and M9,
       four stack tracks over and beside the remap and staging macros,
       macro M5 straps 0.216 um.
     - the stand-in on ten candidates at the floorplan
       (``runs/release-1.3/candidates``), then sign-off's drop check on
       the release layout
     - stand-in met on c11 (1.27% / 1.74%); the command's drop check on
       build S1's ECO database 1.33% / 1.85% (``--only power,ir``); the
       whole sign-off of release 1.3 (build A of 6f395fa): 1.28% /
       1.81%, SIGNOFF PASS
   * - DR-20
     - The floorplan's stand-in loads the extraction resistances (M8 and
       M9 at 0.336 and 0.356 ohm a square) and feeds along whole pins,
       so it reads low.
     - high
     - The stand-in reads no library, so the kit's sheet resistances set
       on the layers hold (with a library read the analysis takes the
       timing corner's figures, whatever the layers say), feeds 1.6 um
       boxes at the 15 points, and takes release 1.2's placed cell power
       and sign-off's macro powers. The own final check had the same
       fault and reads no library either.
     - the stand-in on release 1.2's floorplan beside the command on its
       routed layout (``runs/release-1.3/candidates/r1_floorplan.txt``)
     - met (a9f9f59): every macro node within 0.006 points of the
       command; worst nodes 2.36% / 3.13% against 2.56% / 3.18%, the
       difference being single cells that the stand-in's loads spread;
       the own check on release 1.2 reads 1.59% / 1.98% (recorded 1.49%
       / 1.79% with the extraction figures)
   * - DR-21
     - Each stack track blocks its M7 column at every M6 strap of its net;
       twelve a crossing would take a 35 um ring channel from about 384
       usable M7 tracks to 254.
     - medium
     - Extra stack tracks only at crossings over or within 5.4 um of a
       remap or staging macro (four there, two elsewhere); no denser M6.
       The landings are on M8 and M9, which carry no signals.
     - ``scripts/region_usage.py`` on the global route: tracks, supply
       and stack blockages and guide demand per layer in the two ring
       channels and the crossing, release 1.2 against release 1.3
     - met (build S1's global route): ring channels unchanged (385 free
       M7 tracks, 26 stack-blocked columns each), the crossing 94
       stack-blocked M7 columns against 76 (remap banks 0 to 3 stand
       within 5.4 um of its north edge), no overflow, usage 37.27%
       against 37.07%

Release 1.3 completion
----------------------

Two faults found in release 1.3's first build (build S1 of a9f9f59) and in
release 1.2's slew added DR-22 and DR-23.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 15 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-22
     - The trunk rounds open M2 to M5 within 0.3 um (0.8 um in round 4) of
       every trunk pin. Where clock gates cloned for one cluster stack in
       adjacent rows, the windows chain, and the router joins two pins of
       one net through the chain below M6 (two nets in build S1, 1.0 and
       1.6 um of M3; the cut repair, opening both nets' windows at once,
       chained them again), or a net dips from M6 into another pin's
       window (``clock_root_output``).
     - high
     - Round 4 and the cut repair's trunk round hold every other trunk net
       as fixed shapes and open only their own nets' windows, each cut
       apart from any window it would touch midway between the pins
       (d6d1d73).
     - ``make trunk-windows`` (chained pairs of one net's pins over the
       block, with the cut windows none, its bad input failing); the
       clock-trunk rule on the detailed-route database of development
       build d3 and of both release builds
     - met (6f395fa, builds A and B): 0 trunk nets off M6/M7 after round 4
       (4 after round 3, as in S1); the rule passes on the detailed-route,
       ECO and final databases; ``make trunk-windows`` passes (1,003
       chained pairs at 0.3 um with the windows uncut, none cut) and
       fails on its bad input
   * - DR-23
     - Synthesis gives each module one tie cell a value and no stage
       spreads them: one TIELOx1 drove 80 macro pins up to 75 um away,
       322.2 ps of slew at remap banks 6 and 7 in release 1.2, and the
       timer sets no limit at macro inputs, so the repair never saw it.
     - medium
     - The placement stage splits each tie net after global placement,
       one tie cell a macro and a group of cell pins within 5 um, placed
       level with its pins (d6d1d73).
     - ``reports/place/ties.txt`` (longest tie net before and after);
       ``scripts/slew_near_limit.tcl`` in ``make routed-report``, cell
       and macro pins counted apart, its bad input (half the limit)
       counting both
     - met (6f395fa, builds A and B): 20 tie cells, longest tie net 7.3
       um (72.2 um before the split); no cell or macro pin at or above
       304 ps of slew at SS on the final database; the count at half the
       limit finds pins of both kinds

Release 1.4 change
------------------

One review of the plan for release 1.4 (degenerate-triangle culling as a
functional ECO on release 1.3), held before design work on it, added DR-24
to DR-27. It also checked, and found sound, that no port gets a new path,
the 256-triangle limit, workgroups without triangles, two packets before a
first beat, reset in mid-traffic, scan capture and shift, the units
downstream of the receiver, that nothing else reads bits 25 and 31, the
timing of the compares and the chain length.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 15 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-24
     - The final database has every free site filled (the finish stage
       stops on a gap) and the reserved M7 and notch blockages removed, so
       the first new cell cannot be legalized with the start cells locked,
       removing fill fails the frozen placement check, and an ECO wire can
       land on a reserved track.
     - high
     - The ECO starts from the base's ECO-stage database (routed,
       repaired, blockages in place, no fill) and runs its own finish;
       that database is the frozen start.
     - the frozen check of the ECO configuration and the rule script on
       the ECO's final database
     - closed: on build R14 of 8942f18 the frozen check (start: the base's
       ``6_eco.odb``) passes with 184 cells added, 31 removed (listed), 0
       moved; the rule script passes on the ECO's final database, no shape
       on a reserved M7 track (*Release 1.4*, Sign-off)
   * - DR-25
     - Synthesis gates only enable groups of 16 flops or more, so the two
       new one-bit registers are free-running in the reference netlist,
       while most of ``moc_rx``'s leaves are clock-gate clones enabled by
       ``accept``. With a packet taken at edge *E* and ``exp_valid`` low in
       the next cycle, a flop on such a leaf gets no edge at *E+1* and
       culling stays off. The RTL bench and the scan flush cannot see it.
     - high
     - The new flops go on a free-running leaf of ``moc_rx`` that is not a
       port-register leaf and stays within the tree builder's sink and
       load limits, such as the leaf of ``cfg_rpv``.
     - equivalence against the patched netlist and the ECO database's
       gate-level bench with the cull case (``cull``, case
       ``cull_packet_then_idle_cycle``: ``exp_valid`` low in the cycle
       after a packet and after a first triangle beat)
     - closed: the new flops are on ``clock_leaf_25_output``, buffers
       only up to the clock port (``cfg_rpv``'s leaf has 23 sinks, over
       the 24-sink limit with two more; the leaves that clock port
       registers are left out); on build R14 of 8942f18 sign-off's
       equivalence against the patched netlist passes and its gate-level
       simulation passes all 12 runs, ``cull`` among them, on both
       netlists. On the RTL, ``cull`` passes on the patched copy and fails
       in that case alone on copies whose ``cfg_degen`` or ``wg_degen``
       loads only at edges with ``accept`` high, as on a gated leaf
   * - DR-26
     - "Like ``R``" gives a wrong mask. ``R`` is taken once at the first
       beat, but the survivor mask is decided on every beat: a mask from
       the per-workgroup copy misses a packet just before the first beat
       (lane (5, 5, 7) survives and marks 5 and 7), and a mask from the
       pending register changes a workgroup in flight after a packet
       among its triangles.
     - medium
     - Enable ``tri_first ? cfg_degen : wg_degen`` on every beat, two
       flops.
     - ``cull``, cases ``cull_packet_before_first_beat``,
       ``cull_packet_between_triangle_beats``,
       ``cull_packets_back_to_back``, ``cull_packet_in_overlap``; model
       tests of the field
     - passes on the patched copy; fails on copies with the enable from
       ``wg_degen`` alone (``cull_on_every_pattern``, its first
       workgroup with culling on) and from ``cfg_degen`` alone
       (``cull_packet_between_triangle_beats``)
   * - DR-27
     - The packets' noise covers bits 25 and 31: 19 packets in release
       1.3's case files set both ahead of 109 valid, unculled degenerate
       triangles, so the patched RTL culls them and five runs fail on
       those cases, and a trace comparison on them would fail. One model
       test sends every ignored bit set ahead of a degenerate triangle
       and passes either way.
     - medium
     - In the patch the noise is drawn as before and masked, the cases
       are regenerated, the model test sends every bit but the set bits
       and each ignored bit alone, and the trace comparison runs both
       RTLs on the patched copy's cases and bench.
     - ``make trace-compare`` on the patched copy (the eleven runs of
       release 1.1); the regenerated cases against release 1.3's;
       ``make model``
     - passes on the patched copy: eleven runs cycle-identical to
       5a6ae30 at every port (``TRACE PASS``); 41 packets in five case
       files differ, in bit 25 or 31 alone; 77 model tests pass, and the
       rewritten one fails with the old word

Release 1.5 change
------------------

One review of the plan for release 1.5 (release 1.4 in the RTL, the
record-head select at its cause, spare cells), held before design work on
it, added DR-28 to DR-33. It also recomputed, and found sound, the spare
pitch and count against the L's standard-cell area (about 24,100 um2, 39
groups on the grid).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 15 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-28
     - One-hot copies of the pointer over slices of 64 to 128 bits need 9
       to 17 copies of six flops, each changing on the pop, which comes
       late (after the ring's issue decision) and today moves only the
       3-bit pointer: on the copies' enables it would gain 54 to 102 loads.
     - high
     - Each copy is loaded through a clock gate enabled by the pop, so the
       pop gains one gate enable a copy; the pop path is one of the hard
       paths of *Timing budget*, judged at placement with and without the
       copies.
     - the pop path's placed slack with and without the copies
     - open: no worse without spares (+8.3 ps with the copies against
       +4.5 ps without, builds of 4240257 and a5c0a1b), worse with them
       (+2.2 ps on build A of c87d198 against +24.7 ps on a placement of
       the catch-up RTL with the spares); after the ECO stage +23.0 ps
       (*Release 1.5*, The record-head select)
   * - DR-29
     - The scan swap connects the scan enable only on flops that it swaps,
       so a spare SDFHx1 placed in the floorplan keeps a tied enable;
       stitched into a chain with SE low it loads D = 0 on every shift
       clock and breaks the chain.
     - high
     - Spare flops' SE on ``scan_en``; only D tied low.
     - scan flush of all 16 chains with the spares in them
     - closed: build A of c87d198, SCAN FLUSH PASS on the final netlist,
       16 chains of 950 or 951 flops, 100 spare flops among them
   * - DR-30
     - About 130 select pins are 47 to 68 fF before wire; SDFHx1's QN
       allows 46 fF and reads 535 ps of transition there, over the 320 ps
       limit, and repair would buffer every select net anyway.
     - medium
     - One designed buffer a select bit, at most about 130 pins each.
     - check after the ECO stage that every select net of the copies has
       exactly one buffer level
     - closed: build A, HEAD SELECT PASS on 6_eco.odb and 6_final.odb
       (54 nets, 39 to 128 loads); the ECO stage took two of the buffers
       one size up for slew, one level kept
   * - DR-31
     - Groups kept off channels, halos and pin rows leave a cell at the foot
       of an open strip beside a ring bank's pins 35 to 47 um from the
       nearest group.
     - low
     - One group at mid-height in each of the four open strips.
     - the largest distance from any cell to a spare group, on the placed
       database
     - closed with a change of plan: 50 groups (7 more in the grid's
       holes), 20.5 um on build A's placed and final databases, bound 21
       um; the plan's 43 groups left 28.0 um
   * - DR-32
     - The route target cannot be met by the select class alone: build A
       of release 1.3 lost 28 ps from global to detailed route, and the 20
       worst paths are all ``beat_data`` endpoints within 0.35 ps of each
       other, so they show one class.
     - medium
     - Read the worst path of each endpoint register group at placement
       and global route; judge the mend by the select class's own slack at
       detailed route (at least +100 ps); placement classes stay with the
       flow and its ECO stage.
     - the per-group path table at placement, global route and detailed
       route, before and after
     - select class met: +355.1 ps at the detailed route on build A
       (+16.4 ps on build R14); open: the port-enable class of
       ``exp_valid`` into the receiver's gate clones was read but not
       mended, and sets setup at +13.7 ps
   * - DR-33
     - The tie split moves every tie cell to its pins' centre and adds
       ``tie_split_N`` cells, so a fixed spare tie would be unfixed and
       new ties would not be named ``spare_*``.
     - low
     - The tie split leaves spare ties alone.
     - every spare group keeps its one tie, in place, in the final
       database
     - closed: build A, SPARES PASS on 6_final.odb (50 ties, each in its
       floorplan place)
