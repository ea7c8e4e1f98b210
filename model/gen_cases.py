"""Generate the testbench's case files in tests/cases, one per bench run.

Usage: python3 model/gen_cases.py [output folder]

Every file is deterministic (fixed seeds). It is read by tb/moc_tb.sv with
$fscanf, one record a line; counts are decimal and data fields hex:

    Z seed                          stall pattern seed (+seed=N overrides)
    I cycles                        initial reset length
    S idle shift capture rounds reset
                                    before the first segment: 'idle' cycles
                                    after the initial reset with every input
                                    low, then 'rounds' times 'shift' edges of
                                    the scan clock with scan_en high and
                                    'capture' core clock cycles with it low,
                                    then a reset of 'reset' cycles
    F name warmup count             figure: mean cycles between completions
    C case name                     case number and name
    Q case cycles                   pace: with clip_tri_ready high, each
                                    triangle beat of a workgroup of the case
                                    after its first leaves at most 'cycles'
                                    cycles after the one before
    G mode beat delay cycles        a segment, and the reset that ends it:
                                    0 none (end of run), 1 after input beat
                                    'beat' is taken plus 'delay' cycles,
                                    2 once all its output is seen plus 'delay'
    P beat tri rec valid hold       from input beat on: clip_tri_ready,
                                    clip_rec_ready and exp_valid duty in
                                    percent; clip_rec_ready low for 'hold'
                                    cycles first
    W beat cycles                   exp_valid low for 'cycles' cycles after
                                    input beat 'beat' is taken
    O case beat                     the case's first record beat leaves only
                                    after input beat 'beat' of its segment
                                    is taken
    K beat case                     the case whose first input beat this is
    B cfg idx vld cull last tag0 tag1 tag2 tag3 vld last
                                    an export beat (exp_tri_*, then one tag
                                    per record lane, exp_vtx_vld and _last)
    T case wg idx vld last          an expected triangle beat
    V case wg tag0 tag1 vld slot rpv last
                                    an expected record beat
    E                               end of file

Expected beats of a segment that a reset interrupts are checked as a prefix.
"""

from __future__ import annotations

import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

from exporter import (add_stray_records, check_exporter_rules, config_beat, pack,
                      tri_last_positions, vtx_last_positions)
from moc_model import (CFG_DEGEN, CFG_IGNORED, CFG_SET_RPV, CFG_SET_WATERMARK, InBeat, ModelResult,
                       Triangle, run_model)
from workload import (TagSource, WorkgroupSpec, adversarial, covering_workgroup, meshlet,
                      named_once, random_workgroup)

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "model/gen_cases.py"

# reset modes
RESET_NONE = 0
RESET_AFTER_BEAT = 1
RESET_AFTER_DONE = 2

Anchor = tuple[int, str, int]


@dataclass
class Stall:
    """Port model settings from an anchored beat on; a hold never cuts one short."""

    anchor: Anchor
    tri: int = 100
    rec: int = 100
    valid: int = 100
    hold: int = 0


@dataclass
class ScanStretch:
    """Shift and capture rounds ahead of the first segment, ended by a reset."""

    idle: int
    shift: int
    capture: int
    rounds: int
    reset: int


@dataclass
class Segment:
    """Workgroups sent between two resets, with their packing and extras.

    Anchors name a beat of the packed stream as (workgroup, kind, offset),
    with kind one of first_tri, tri_last, first_rec, vtx_last. A gap names
    the beat after which exp_valid stays low by an anchor (the packed beat
    itself, not a packet put in ahead of it), or a packet by its number in
    configs. A segment with its own rng is packed from it instead of the
    case file's.
    """

    specs: list[WorkgroupSpec] = field(default_factory=list)
    case_of_wg: list[int] = field(default_factory=list)
    configs: list[tuple[Anchor, InBeat]] = field(default_factory=list)
    strays: list[tuple[Anchor, list[int], bool]] = field(default_factory=list)
    stalls: list[Stall] = field(default_factory=list)
    reset_mode: int = RESET_NONE
    reset_anchor: Anchor | None = None
    reset_delay: int = 0
    reset_cycles: int = 0
    tail: list[InBeat] = field(default_factory=list)
    pack_options: dict[str, object] = field(default_factory=dict)
    gaps: list[tuple[Anchor | int, int]] = field(default_factory=list)
    record_after: list[tuple[int, int]] = field(default_factory=list)
    rng: random.Random | None = None


class CaseFile:
    """One bench run: named cases, segments, and the file writer."""

    def __init__(self, name: str, seed: int, description: str) -> None:
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.tags = TagSource(seed * 0x9E3779B1)
        self.description = description
        self.cases: list[str] = []
        self.paces: dict[int, int] = {}
        self.segments: list[Segment] = []
        self.initial_reset = 8
        self.scan: ScanStretch | None = None
        self.figure: tuple[str, int, int] | None = None

    def segment(self) -> Segment:
        """Start a new segment."""
        self.segments.append(Segment())
        return self.segments[-1]

    def case(self, name: str) -> int:
        """Number of a new named case."""
        self.cases.append(name)
        return len(self.cases) - 1

    def add(self, seg: Segment, case: int, spec: WorkgroupSpec) -> int:
        """Append a workgroup to a segment; returns its number there."""
        seg.specs.append(spec)
        seg.case_of_wg.append(case)
        return len(seg.specs) - 1

    def render(self) -> tuple[list[str], dict[str, int]]:
        """Lines of the case file and a few totals."""
        lines = [f"# generated by {GENERATOR}; do not edit",
                 f"# run {self.name}: {self.description}",
                 f"Z {self.seed}",
                 f"I {self.initial_reset}"]
        if self.scan:
            scan = self.scan
            lines.append(f"S {scan.idle} {scan.shift} {scan.capture} {scan.rounds} {scan.reset}")
        if self.figure:
            lines.append(f"F {self.figure[0]} {self.figure[1]} {self.figure[2]}")
        for number, name in enumerate(self.cases):
            lines.append(f"C {number} {name}")
        for number, cycles in self.paces.items():
            lines.append(f"Q {number} {cycles}")
        totals = {"beats": 0, "tri": 0, "rec": 0, "wg": 0}
        for seg in self.segments:
            seg_lines, counts = render_segment(seg, seg.rng or self.rng)
            lines += seg_lines
            for key in totals:
                totals[key] += counts[key]
        lines.append("E")
        return lines, totals


def before_wg(n: int) -> Anchor:
    """Anchor for a packet right after the previous workgroup's tri_last.

    A packet there applies to workgroup n, whatever beats without triangles
    follow it before n's first triangle beat.
    """
    return (n - 1, "tri_last", 1) if n > 0 else (0, "first_tri", 0)


def resolve(anchor: Anchor, beats: list[InBeat]) -> int:
    """Beat number of an anchor in the packed stream."""
    wg, kind, offset = anchor
    if kind == "first_tri":
        firsts = []
        started = 0
        for n, beat in enumerate(beats):
            if beat.carries_triangles() and len(firsts) == started:
                firsts.append(n)
            if beat.tri_last and not beat.cfg:
                started += 1
        base = firsts[wg]
    elif kind == "tri_last":
        base = tri_last_positions(beats)[wg]
    elif kind == "vtx_last":
        base = vtx_last_positions(beats)[wg]
    elif kind == "first_rec":
        base = tri_last_positions(beats)[wg] + 1
        while not (beats[base].vtx_vld or beats[base].vtx_last):
            base += 1
    else:
        raise ValueError(kind)
    return base + offset


def render_segment(seg: Segment, rng: random.Random) -> tuple[list[str], dict[str, int]]:
    """Pack, insert packets, run the model and write one segment."""
    packed = pack(seg.specs, rng, **seg.pack_options)  # type: ignore[arg-type]
    packed += seg.tail
    for anchor, tags, last in seg.strays:
        position = resolve(anchor, packed)
        packed[position] = add_stray_records(packed[position], tags, last)

    # packets go in ahead of their anchored beat
    inserts: dict[int, list[tuple[int, InBeat]]] = {}
    for number, (anchor, beat) in enumerate(seg.configs):
        inserts.setdefault(resolve(anchor, packed), []).append((number, beat))
    beats: list[InBeat] = []
    new_position: dict[int, int] = {}
    data_position: dict[int, int] = {}
    config_position: dict[int, int] = {}
    for n in range(len(packed) + 1):
        new_position[n] = len(beats)
        for number, beat in inserts.get(n, []):
            config_position[number] = len(beats)
            beats.append(beat)
        if n < len(packed):
            data_position[n] = len(beats)
            beats.append(packed[n])

    check_exporter_rules(beats)
    result: ModelResult = run_model(beats)
    if result.ambiguities:
        raise ValueError("; ".join(result.ambiguities))
    assert all(wg.tri_done and wg.vtx_done for wg in result.workgroups)
    assert len(result.workgroups) == len(seg.specs), "stray beats opened a workgroup"

    def position(anchor: Anchor) -> int:
        return new_position[resolve(anchor, packed)]

    reset_beat = 0
    if seg.reset_mode == RESET_AFTER_BEAT:
        assert seg.reset_anchor is not None
        reset_beat = position(seg.reset_anchor)
    lines = [f"G {seg.reset_mode} {reset_beat} {seg.reset_delay} {seg.reset_cycles}"]
    previous = -1
    for stall in seg.stalls or [Stall((0, "first_tri", 0))]:
        at = position(stall.anchor)
        assert at > previous, "stall settings out of order"
        previous = at
        lines.append(f"P {at} {stall.tri} {stall.rec} {stall.valid} {stall.hold}")
    for where, cycles in seg.gaps:
        at = config_position[where] if isinstance(where, int) else data_position[resolve(where, packed)]
        lines.append(f"W {at} {cycles}")

    # a record order names the one input beat that carries the record
    for case, tag in seg.record_after:
        carriers = [n for n, beat in enumerate(beats) if not beat.cfg and
                    any(beat.vtx_vld >> lane & 1 and beat.vtx_tag[lane] == tag for lane in range(4))]
        assert len(carriers) == 1, f"record {tag:08x} is carried by {len(carriers)} beats"
        lines.append(f"O {case} {carriers[0]}")

    # cases begin at their first workgroup, packets before it included
    marked: set[int] = set()
    starts: dict[int, int] = {}
    for wg in result.workgroups:
        case = seg.case_of_wg[wg.number]
        if case not in marked:
            marked.add(case)
            first = wg.first_beat
            while first > 0 and beats[first - 1].cfg:
                first -= 1
            starts[first] = case

    for n, beat in enumerate(beats):
        if n in starts:
            lines.append(f"K {n} {starts[n]}")
        idx = "".join(f"{v:02x}" for triangle in reversed(beat.tri_idx) for v in reversed(triangle))
        tags = " ".join(f"{tag:08x}" for tag in beat.vtx_tag)
        lines.append(f"B {int(beat.cfg)} {idx} {beat.tri_vld:x} {beat.tri_cull:x} "
                     f"{int(beat.tri_last)} {tags} {beat.vtx_vld:x} {int(beat.vtx_last)}")
    for tri in result.tri_beats:
        idx = "".join(f"{v:02x}" for triangle in reversed(tri.idx) for v in reversed(triangle))
        lines.append(f"T {seg.case_of_wg[tri.wg]} {tri.wg} {idx} {tri.vld:x} {int(tri.last)}")
    for rec in result.rec_beats:
        lines.append(f"V {seg.case_of_wg[rec.wg]} {rec.wg} {rec.tags[0]:08x} {rec.tags[1]:08x} "
                     f"{rec.vld:x} {rec.slot:x} {rec.rpv:x} {int(rec.last)}")
    counts = {"beats": len(beats), "tri": len(result.tri_beats), "rec": len(result.rec_beats),
              "wg": len(result.workgroups)}
    return lines, counts


# runs

def run_workload() -> CaseFile:
    """Sustained meshlets at full speed: the throughput figure."""
    cf = CaseFile("workload", 1, "48 meshlet workgroups, R = 1, clip always ready")
    cf.figure = ("wg_cycles", 8, 32)
    seg = cf.segment()
    case = cf.case("meshlet_sustained")
    for _ in range(48):
        cf.add(seg, case, meshlet(cf.rng, cf.tags))
    return cf


def mixed_workgroup(cf: CaseFile, rpv: int) -> WorkgroupSpec:
    """A workgroup of random size, or a meshlet when R = 1."""
    rng = cf.rng
    if rpv == 1 and rng.random() < 0.4:
        return meshlet(rng, cf.tags, cull_fraction=rng.choice([0.0, 0.2, 0.5]))
    vertices = rng.randrange(1, 257 // rpv + 1) if rng.random() < 0.3 else rng.randrange(4, 80)
    vertices = min(vertices, 256)
    return random_workgroup(rng, cf.tags, triangles=rng.randrange(0, 160), vertices=vertices,
                            rpv=rpv, cull_fraction=rng.choice([0.0, 0.2, 0.6]))


def add_mixed(cf: CaseFile, seg: Segment, case: int, count: int) -> None:
    """Mixed workgroups with an R packet ahead of some of them."""
    rpv = 1
    for _ in range(count):
        if cf.rng.random() < 0.4:
            rpv = cf.rng.randrange(1, 5)
            wg = len(seg.specs)
            seg.configs.append((before_wg(wg), config_beat(cf.rng, rpv=rpv)))
        cf.add(seg, case, mixed_workgroup(cf, rpv))


def run_stalls() -> CaseFile:
    """Random stalls on both clip readies and gaps in exp_valid."""
    cf = CaseFile("stalls", 2, "random ready and valid duty, mixed sizes and R")
    seg = cf.segment()
    seg.pack_options = {"sparse_tri": True, "sparse_rec": True}
    add_mixed(cf, seg, cf.case("stall_both_half"), 8)
    add_mixed(cf, seg, cf.case("stall_rec_mostly"), 8)
    add_mixed(cf, seg, cf.case("stall_tri_mostly"), 8)
    seg.stalls = [Stall((0, "first_tri", 0), 50, 50, 70),
                  Stall((8, "first_tri", 0), 90, 10, 100),
                  Stall((16, "first_tri", 0), 10, 90, 100)]
    seg.configs.append(((4, "first_tri", 2), config_beat(cf.rng, watermark=0)))
    seg.configs.append(((12, "first_tri", 1), config_beat(cf.rng, watermark=240)))
    seg.configs.append(((20, "first_tri", 3), config_beat(cf.rng, watermark=511)))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 5
    seg.reset_cycles = 6

    seg = cf.segment()
    case = cf.case("stall_meshlet_slow_clip")
    for _ in range(10):
        cf.add(seg, case, meshlet(cf.rng, cf.tags))
    seg.stalls = [Stall((0, "first_tri", 0), 30, 30, 100)]
    seg.configs.append((before_wg(0), config_beat(cf.rng, watermark=100)))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 0
    seg.reset_cycles = 5

    seg = cf.segment()
    seg.pack_options = {"sparse_tri": True, "sparse_rec": True, "separate_tri_last": True,
                        "separate_vtx_last": True}
    add_mixed(cf, seg, cf.case("stall_sparse_exporter"), 8)
    seg.stalls = [Stall((0, "first_tri", 0), 70, 60, 25)]
    return cf


def run_rpv_config() -> CaseFile:
    """R switched between workgroups, packets in every position, ring restarts."""
    cf = CaseFile("rpv_config", 3, "R = 1..4, packets mid-stream, ring base restarts")
    rng = cf.rng
    seg = cf.segment()
    seg.stalls = [Stall((0, "first_tri", 0), 80, 60, 90)]

    def wg(case: int, rpv: int, vertices: int = 48, triangles: int = 60, records: int | None = None,
           cull: float = 0.2) -> int:
        spec = random_workgroup(rng, cf.tags, triangles=triangles, vertices=vertices, rpv=rpv,
                                cull_fraction=cull, records=records)
        return cf.add(seg, case, spec)

    # R = 2, 3, 4, 1 from a packet after each previous tri_last
    case = cf.case("rpv_switch")
    wg(case, 1)
    for rpv in (2, 3, 4, 1, 4):
        n = wg(case, rpv)
        seg.configs.append((before_wg(n), config_beat(rng, rpv=rpv)))

    # packet right after tri_last, R = 3 for the next workgroup
    case = cf.case("config_mid_after_tri_last")
    n = wg(case, 4)
    n = wg(case, 3)
    seg.configs.append(((n - 1, "tri_last", 1), config_beat(rng, rpv=3)))

    # packet inside the overlapped beats: the workgroup already started keeps R = 3
    case = cf.case("config_mid_overlap")
    n = wg(case, 3, triangles=80)
    seg.configs.append(((n, "first_rec", 0), config_beat(rng, rpv=2)))
    seg.configs.append(((n, "first_tri", 2), config_beat(rng, rpv=2, watermark=40)))
    wg(case, 2)

    # two packets back to back: R and base, then R alone
    case = cf.case("config_mid_back_to_back")
    n = wg(case, 1)
    seg.configs.append((before_wg(n), config_beat(rng, rpv=3, base=0x40)))
    seg.configs.append((before_wg(n), config_beat(rng, rpv=1)))
    n = wg(case, 2)
    seg.configs.append((before_wg(n), config_beat(rng, base=0x10)))
    seg.configs.append((before_wg(n), config_beat(rng, base=0xF0, rpv=2)))

    # R changes alone: slots go on
    case = cf.case("rpv_only_no_restart")
    n = wg(case, 4, vertices=20)
    seg.configs.append((before_wg(n), config_beat(rng, rpv=4)))
    n = wg(case, 1, vertices=100)
    seg.configs.append((before_wg(n), config_beat(rng, rpv=1)))

    # a restart on an all-culled workgroup passes on
    case = cf.case("restart_all_culled")
    n = wg(case, 1, cull=1.0)
    seg.configs.append((before_wg(n), config_beat(rng, base=0x80)))
    n = wg(case, 1, triangles=0)
    wg(case, 1)

    # a restart with an unchanged base
    case = cf.case("restart_same_base")
    n = wg(case, 1)
    seg.configs.append((before_wg(n), config_beat(rng, base=0x80)))
    wg(case, 1, vertices=30)

    # packets whose other fields and ignored bits are busy
    case = cf.case("config_noise_fields")
    n = wg(case, 1)
    seg.configs.append(((n, "first_tri", 1), config_beat(rng)))
    seg.configs.append(((n, "first_tri", 3), config_beat(rng, watermark=3)))
    wg(case, 1)

    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 3
    seg.reset_cycles = 4

    # after reset: R back to 1, base back to 0
    seg = cf.segment()
    seg.stalls = [Stall((0, "first_tri", 0), 100, 100, 100)]
    case = cf.case("config_reset_values")
    seg.configs.append((before_wg(0), config_beat(rng, rpv=4, base=0x33, watermark=200)))
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=40, vertices=30, rpv=4))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 1
    seg.reset_cycles = 4
    seg = cf.segment()
    case = cf.case("config_after_reset")
    for _ in range(3):
        cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=40, vertices=30, rpv=1))

    # A restart passed on by a workgroup without records meets the next workgroup's own restart,
    # and the later base applies. Its own generator leaves the earlier cases as they were.
    case = cf.case("restart_meets_restart")
    own = random.Random(cf.seed + 1000)
    for base, sizes in ((0x50, {"cull_fraction": 1.0}), (0xC8, {}), (0x30, {"triangles": 0}),
                        (0xA0, {"cull_fraction": 1.0}), (0x18, {}), (None, {})):
        options: dict[str, float | int] = {"triangles": 40, "vertices": 30, "cull_fraction": 0.2}
        options.update(sizes)
        n = cf.add(seg, case, random_workgroup(own, cf.tags, **options))  # type: ignore[arg-type]
        if base is not None:
            seg.configs.append((before_wg(n), config_beat(own, base=base)))
    return cf


def run_limits() -> CaseFile:
    """Largest and empty workgroups, oversized ones, records nobody waits for."""
    cf = CaseFile("limits", 4, "size limits, empty workgroups, dropped records")
    rng = cf.rng
    seg = cf.segment()
    seg.stalls = [Stall((0, "first_tri", 0), 70, 70, 80)]

    # records before any workgroup waits, on the first and the tri_last beat
    case = cf.case("records_when_none_waits")
    n = cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=6, vertices=10))
    seg.strays.append(((n, "first_tri", 0), cf.tags.take(4), True))
    seg.strays.append(((n, "tri_last", 0), cf.tags.take(4), True))

    case = cf.case("vertices_256")
    cf.add(seg, case, covering_workgroup(rng, cf.tags, vertices=256, triangles=200))
    n = cf.add(seg, case, covering_workgroup(rng, cf.tags, vertices=256, triangles=180, rpv=2))
    seg.configs.append((before_wg(n), config_beat(rng, rpv=2)))
    n = cf.add(seg, case, meshlet(rng, cf.tags))
    seg.configs.append((before_wg(n), config_beat(rng, rpv=1)))

    case = cf.case("triangles_256")
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=256, vertices=64))
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=256, vertices=256, cull_fraction=0.0))

    case = cf.case("no_triangles")
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=0, vertices=16))
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=0, vertices=0))

    case = cf.case("all_culled")
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=50, vertices=32, cull_fraction=1.0))

    case = cf.case("nothing_referenced")
    spec = random_workgroup(rng, cf.tags, triangles=30, vertices=21, records=40)
    spec.triangles = [(tuple(100 + v for v in t), c) for t, c in spec.triangles]
    cf.add(seg, case, spec)

    # triangles past the 256th valid lane name vertices of their own
    case = cf.case("oversized_triangles")
    first = random_workgroup(rng, cf.tags, triangles=256, vertices=100)
    rest = [((tuple(100 + rng.randrange(100) for _ in range(3))), False) for _ in range(344)]
    first.triangles += rest
    first.records = cf.tags.take(200)
    cf.add(seg, case, first)

    # records past 256 R are dropped; vertex 255 is kept
    case = cf.case("oversized_records")
    spec = random_workgroup(rng, cf.tags, triangles=80, vertices=256, records=300)
    spec.triangles.append(((255, 254, 0), False))
    cf.add(seg, case, spec)
    spec = random_workgroup(rng, cf.tags, triangles=80, vertices=256, rpv=2, records=600)
    spec.triangles.append(((255, 1, 2), False))
    n = cf.add(seg, case, spec)
    seg.configs.append((before_wg(n), config_beat(rng, rpv=2)))
    n = cf.add(seg, case, meshlet(rng, cf.tags))
    seg.configs.append((before_wg(n), config_beat(rng, rpv=1)))

    # a beat with records and a vtx_last while nothing waits
    case = cf.case("records_after_all_done")
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=20, vertices=12))
    seg.tail = [InBeat(vtx_tag=tuple(cf.tags.take(4)), vtx_vld=0xF, vtx_last=True)]
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 2
    seg.reset_cycles = 4

    seg = cf.segment()
    seg.pack_options = {"hold_records": 3}
    seg.stalls = [Stall((0, "first_tri", 0), 100, 100, 100)]
    n = cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=12, vertices=12))
    seg.strays.append(((n, "first_tri", 1), cf.tags.take(4), True))
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=12, vertices=12))
    return cf


def spread_words(rng: random.Random, tags: TagSource, rows: int, phase: int) -> WorkgroupSpec:
    """Rows of four surviving triangles whose twelve lookups need one word in each bank.

    Lookup k of a row (index k mod 3 of triangle k / 3) goes to bank k mod 8,
    and row r reads word (bank + r + phase) mod 8 of each bank, so a row
    names eight different words but never two in one bank.
    """
    triangles: list[tuple[tuple[int, int, int], bool]] = []
    for row in range(rows):
        for lane in range(4):
            vertices = []
            for index in range(3):
                bank = (3 * lane + index) % 8
                word = (bank + row + phase) % 8
                vertices.append((word << 5) | (bank << 2) | rng.randrange(4))
            triangles.append(((vertices[0], vertices[1], vertices[2]), False))
    return WorkgroupSpec(triangles=triangles, records=tags.take(256), rpv=1)


def run_adversarial() -> CaseFile:
    """Every lookup in one remap bank, the floor of the rewrite rate; then rows without a bank conflict."""
    cf = CaseFile("adversarial", 5, "26 workgroups, all indices in remap bank 0; rows free of bank conflicts")
    cf.figure = ("adversarial_wg_cycles", 8, 16)
    seg = cf.segment()
    case = cf.case("one_bank")
    for _ in range(26):
        cf.add(seg, case, adversarial(cf.rng, cf.tags, bank=0))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 0
    seg.reset_cycles = 4

    # Rows free of bank conflicts: no two lookups of a row name different words of one bank, so no
    # lookup loses and every row moves on after one cycle of arbitration (Interface of moc, Requests
    # that meet). With the clip unit ready such a workgroup leaves one beat a cycle. Its own
    # generator leaves the earlier cases as they were.
    own = random.Random(cf.seed + 1000)
    seg = cf.segment()
    case = cf.case("spread_words_one_row_a_cycle")
    cf.paces[case] = 1
    for phase in range(3):
        cf.add(seg, case, spread_words(own, cf.tags, 31, phase))
    return cf


def run_short_after_long() -> CaseFile:
    """A long workgroup, then a short one, then the next as early as allowed."""
    cf = CaseFile("short_after_long", 6, "124 then 8 triangles, exporter at the rule's edge")
    rng = cf.rng
    seg = cf.segment()
    case = cf.case("long_short_long")
    for _ in range(4):
        cf.add(seg, case, meshlet(rng, cf.tags))
        cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=8, vertices=10))
    case = cf.case("long_empty_long")
    for _ in range(3):
        cf.add(seg, case, meshlet(rng, cf.tags))
        cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=0, vertices=0))
    case = cf.case("long_short_no_records")
    for _ in range(3):
        cf.add(seg, case, meshlet(rng, cf.tags))
        cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=4, vertices=6, records=0))
    cf.add(seg, case, meshlet(rng, cf.tags))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 0
    seg.reset_cycles = 4

    seg = cf.segment()
    seg.stalls = [Stall((0, "first_tri", 0), 60, 100, 100)]
    case = cf.case("long_short_slow_triangles")
    for _ in range(3):
        cf.add(seg, case, meshlet(rng, cf.tags))
        cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=8, vertices=10))
    return cf


def last_beat_workgroup(rng: random.Random, tags: TagSource, last_lanes: int) -> WorkgroupSpec:
    """Vertices 0..7 are named only by the last triangle beat.

    Their records are the first ones after tri_last, so the packer meets them
    in the beat that follows it.
    """
    body = [tuple(rng.randrange(8, 64) for _ in range(3)) for _ in range(4 * 20)]
    tail = [(rng.randrange(8), rng.randrange(8), rng.randrange(8)) for _ in range(last_lanes)]
    tail[0] = (0, 1, 2)
    triangles = [(t, rng.random() < 0.2) for t in body] + [(t, False) for t in tail]
    return WorkgroupSpec(triangles=triangles, records=tags.take(64), rpv=1)


def run_last_beat_marks() -> CaseFile:
    """Vertices marked only by the last triangle beat, records right behind; records held back."""
    cf = CaseFile("last_beat_marks", 7, "vertices named only in the last triangle beat, single marks, held records")
    rng = cf.rng
    seg = cf.segment()
    case = cf.case("last_beat_full")
    for _ in range(6):
        cf.add(seg, case, last_beat_workgroup(rng, cf.tags, 4))
    case = cf.case("last_beat_single_lane")
    for _ in range(6):
        cf.add(seg, case, last_beat_workgroup(rng, cf.tags, 1))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 0
    seg.reset_cycles = 4

    # one workgroup at a time: its records follow tri_last at once
    seg = cf.segment()
    case = cf.case("last_beat_alone")
    for lanes in (1, 2, 3, 4, 1):
        n = cf.add(seg, case, last_beat_workgroup(rng, cf.tags, lanes))
        seg.specs[n].tri_lanes = [0xF] * 20 + [(1 << lanes) - 1]
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 0
    seg.reset_cycles = 4

    # single marks: a lost or a stray one changes the kept set
    seg = cf.segment()
    case = cf.case("marks_each_vertex_once_every_slot")
    order = list(range(256))
    rng.shuffle(order)
    for rotation in range(12):
        cf.add(seg, case, named_once(cf.tags, order, rotation, 256))
    case = cf.case("marks_half_of_each_block")
    for n in range(16):
        referenced = [v for v in range(256) if not v >> (n % 4) & 1]
        rng.shuffle(referenced)
        cf.add(seg, case, named_once(cf.tags, referenced, 0, 256))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 0
    seg.reset_cycles = 4

    # Records held back: the exporter sends each workgroup's records 12 beats after its tri_last, so
    # workgroups 2, 4 and 6 wait with the record queue empty while the next workgroup's only triangle
    # beat is marked. Their records must be kept by their own bitmap and settings, not by those of
    # the workgroup marked last. With two record beats a workgroup the empty queue's head is a stale
    # entry from three workgroups back, whose sequence number the marked workgroup now holds.
    own = random.Random(cf.seed + 1000)
    seg = cf.segment()
    seg.pack_options = {"hold_records": 12}
    case = cf.case("records_held_next_marked")
    for _ in range(8):
        cf.add(seg, case, random_workgroup(own, cf.tags, triangles=4, vertices=8, cull_fraction=0.0))
    return cf


def run_reset_sweep() -> CaseFile:
    """Scan shift and capture, then minimum resets at several beats of an overlapped stretch, then 16 workgroups."""
    cf = CaseFile("reset_sweep", 8, "scan shift and capture then a 4-cycle reset, 4-cycle resets across an overlap, "
                  "a long one, 16 checked")
    cf.initial_reset = 4
    cf.scan = ScanStretch(idle=10, shift=20, capture=2, rounds=3, reset=4)
    rng = cf.rng
    # beats around wg 0's tri_last (30) and its records (31..46)
    points = [(0, "tri_last", -1, 0), (0, "tri_last", 0, 0), (0, "tri_last", 1, 0),
              (0, "tri_last", 2, 1), (0, "first_rec", 5, 0), (0, "vtx_last", -1, 2),
              (0, "vtx_last", 0, 0), (1, "first_tri", 3, 3), (0, "first_tri", 0, 0)]
    for n, (wg, kind, offset, delay) in enumerate(points):
        seg = cf.segment()
        case = cf.case(f"reset4_at_{kind}_{offset:+d}_delay{delay}")
        for _ in range(3):
            cf.add(seg, case, meshlet(rng, cf.tags))
        if n % 3 == 2:
            seg.stalls = [Stall((0, "first_tri", 0), 70, 70, 100)]
        seg.reset_mode = RESET_AFTER_BEAT
        seg.reset_anchor = (wg, kind, offset)
        seg.reset_delay = delay
        seg.reset_cycles = 4

    seg = cf.segment()
    case = cf.case("reset20_in_records")
    for _ in range(3):
        cf.add(seg, case, meshlet(rng, cf.tags))
    seg.reset_mode = RESET_AFTER_BEAT
    seg.reset_anchor = (0, "first_rec", 8)
    seg.reset_delay = 3
    seg.reset_cycles = 20

    seg = cf.segment()
    case = cf.case("after_resets_16_checked")
    for _ in range(16):
        cf.add(seg, case, meshlet(rng, cf.tags))
    return cf


def run_short_records() -> CaseFile:
    """Records that end early while clip_rec_ready is low; later workgroups checked."""
    cf = CaseFile("short_records", 9, "records end before every kept vertex has one")
    rng = cf.rng
    seg = cf.segment()
    case = cf.case("short_records_rec_ready_low")
    cf.add(seg, case, meshlet(rng, cf.tags, cull_fraction=0.0))
    n = cf.add(seg, case, meshlet(rng, cf.tags, cull_fraction=0.0))
    seg.specs[n].records = seg.specs[n].records[:40]
    seg.stalls = [Stall((0, "first_tri", 0), 100, 100, 100),
                  Stall((n, "first_rec", 0), 100, 100, 100, hold=300)]
    case = cf.case("short_records_none_sent")
    n = cf.add(seg, case, meshlet(rng, cf.tags, cull_fraction=0.0))
    seg.specs[n].records = []
    case = cf.case("short_records_mid_vertex")
    n = cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=60, vertices=40, rpv=3, records=47))
    seg.configs.append((before_wg(n), config_beat(rng, rpv=3)))
    n = cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=60, vertices=40, rpv=3, records=61))
    seg.stalls.append(Stall((n, "first_rec", 0), 100, 100, 100, hold=200))
    n = cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=60, vertices=40, rpv=1))
    seg.configs.append((before_wg(n), config_beat(rng, rpv=1)))
    case = cf.case("short_records_later_checked")
    for _ in range(8):
        cf.add(seg, case, meshlet(rng, cf.tags))
    seg.stalls.append(Stall((n + 1, "first_tri", 0), 80, 50, 100))
    return cf


def run_reset_mid_triangles() -> CaseFile:
    """Reset inside a workgroup's triangles, then all-culled and empty workgroups."""
    cf = CaseFile("reset_mid_triangles", 10, "reset mid-triangles, then no-survivor workgroups")
    rng = cf.rng

    seg = cf.segment()
    case = cf.case("fill_both_bitmaps")
    for _ in range(3):
        cf.add(seg, case, covering_workgroup(rng, cf.tags, vertices=64, triangles=124))
    seg.reset_mode = RESET_AFTER_BEAT
    seg.reset_anchor = (1, "first_tri", 15)
    seg.reset_cycles = 4

    seg = cf.segment()
    case = cf.case("all_culled_then_empty")
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=124, vertices=64, cull_fraction=1.0))
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=0, vertices=64))
    for _ in range(3):
        cf.add(seg, case, meshlet(rng, cf.tags))
    case = cf.case("fill_again")
    cf.add(seg, case, covering_workgroup(rng, cf.tags, vertices=64, triangles=124))
    cf.add(seg, case, covering_workgroup(rng, cf.tags, vertices=64, triangles=124))
    seg.reset_mode = RESET_AFTER_BEAT
    seg.reset_anchor = (6, "first_tri", 10)
    seg.reset_delay = 1
    seg.reset_cycles = 4

    seg = cf.segment()
    case = cf.case("empty_then_all_culled")
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=0, vertices=64))
    cf.add(seg, case, random_workgroup(rng, cf.tags, triangles=124, vertices=64, cull_fraction=1.0))
    for _ in range(3):
        cf.add(seg, case, meshlet(rng, cf.tags))
    return cf


def run_full_ring() -> CaseFile:
    """Fill the ring while clip_rec_ready is low, then drain it; reads that wait for 16 writes; the record queue's depth."""
    cf = CaseFile("full_ring", 11, "256 records held back at R = 1 and R = 4")
    rng = cf.rng
    seg = cf.segment()
    case = cf.case("full_ring_256_r1")
    n = cf.add(seg, case, covering_workgroup(rng, cf.tags, vertices=256, triangles=200))
    seg.stalls = [Stall((n, "first_tri", 0), 100, 100, 100, hold=400)]
    cf.add(seg, case, meshlet(rng, cf.tags))
    cf.add(seg, case, meshlet(rng, cf.tags))

    case = cf.case("full_ring_64_r4")
    n = cf.add(seg, case, covering_workgroup(rng, cf.tags, vertices=64, triangles=124, rpv=4))
    seg.configs.append((before_wg(n), config_beat(rng, rpv=4)))
    seg.stalls.append(Stall((n, "first_rec", 0), 100, 100, 100, hold=400))
    cf.add(seg, case, covering_workgroup(rng, cf.tags, vertices=64, triangles=124, rpv=4))

    case = cf.case("full_ring_then_r1")
    n = cf.add(seg, case, meshlet(rng, cf.tags))
    seg.configs.append((before_wg(n), config_beat(rng, rpv=1)))
    cf.add(seg, case, meshlet(rng, cf.tags))
    cf.add(seg, case, covering_workgroup(rng, cf.tags, vertices=256, triangles=200))
    seg.stalls.append(Stall((n, "first_rec", 0), 100, 40, 100, hold=150))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 2
    seg.reset_cycles = 4

    # Every fourth vertex is named, so each record beat keeps one record and a bank write register is
    # full in every cycle of the burst. While fewer than 16 written records wait, a read waits for the
    # writes (Interface of moc, Requests that meet), so the first record beat can leave only after the
    # beat that carries the 16th kept record has been taken. These segments come last and have their
    # own generator, so the earlier cases stay as they were.
    own = random.Random(cf.seed + 1000)
    seg = cf.segment()
    seg.rng = own
    case = cf.case("reads_wait_records_behind_triangles")
    spec = named_once(cf.tags, list(range(0, 256, 4)), 0, 256)
    cf.add(seg, case, spec)
    seg.record_after.append((case, spec.records[60]))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 2
    seg.reset_cycles = 4

    # the same with the records held back until the marks are done, from a base that wraps
    seg = cf.segment()
    seg.rng = own
    seg.pack_options = {"hold_records": 12}
    case = cf.case("reads_wait_records_held_base_wraps")
    seg.configs.append((before_wg(0), config_beat(own, base=0xF8)))
    spec = named_once(cf.tags, list(range(2, 256, 4)), 0, 256)
    cf.add(seg, case, spec)
    seg.record_after.append((case, spec.records[62]))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 2
    seg.reset_cycles = 4

    # The record queue's depth. With clip_rec_ready low and the watermark at its highest value (240), a
    # record beat leaves the queue only while the occupied ring slots, four for a beat in the packer, and
    # the watermark fit into 256, and the reader takes three beats of two records out of the ring (the
    # output register and its two pending reads): the ring ends with 24 records, six beats. The queue's
    # six storage entries then hold six more, and the port stops: its port and middle registers only carry
    # beats through, and the receiver's credits cover the middle register and the storage. So the port
    # takes the packet, six triangle beats and 12 record beats, and a queue that holds one beat less stops
    # it a beat earlier. This segment has its own generator, so the earlier segments stay as they were.
    queue = random.Random(cf.seed + 2000)
    seg = cf.segment()
    seg.rng = queue
    case = cf.case("record_queue_holds_six_beats_behind_watermark")
    seg.configs.append((before_wg(0), config_beat(queue, watermark=240)))
    spec = covering_workgroup(queue, cf.tags, vertices=64, triangles=24)
    cf.add(seg, case, spec)
    cf.add(seg, case, covering_workgroup(queue, cf.tags, vertices=64, triangles=24))
    seg.stalls = [Stall((0, "first_tri", 0), 100, 100, 100, hold=300)]
    seg.record_after.append((case, spec.records[44]))
    return cf


DEGENERATE_PATTERNS = 5


def degenerate_workgroup(rng: random.Random, tags: TagSource, triangles: int, *, vertices: int = 48,
                         spare: int = 16, phase: int = 0, cull_fraction: float = 0.1,
                         patterns: tuple[int, ...] = (0, 1, 2, 3, 4)) -> WorkgroupSpec:
    """Triangles of each degenerate pattern, naming spare vertices of their own.

    Triangle k takes pattern patterns[(k + phase) mod len(patterns)]: 0 names
    three different vertices below the vertex count, 1 to 4 repeat first and
    second, second and third, first and third, or all three indices. With
    full beats and five patterns every lane meets every pattern. Degenerate
    triangles name only the spare vertices above the count, so one that
    survives keeps records of its own.
    """
    tris: list[tuple[Triangle, bool]] = []
    for k in range(triangles):
        pattern = patterns[(k + phase) % len(patterns)]
        if pattern == 0:
            a, b, c = rng.sample(range(vertices), 3)
            triangle = (a, b, c)
        else:
            a, b = rng.sample(range(vertices, vertices + spare), 2)
            triangle = {1: (a, a, b), 2: (b, a, a), 3: (a, b, a), 4: (a, a, a)}[pattern]
        tris.append((triangle, rng.random() < cull_fraction))
    return WorkgroupSpec(triangles=tris, records=tags.take(vertices + spare), rpv=1)


def limit_workgroup(rng: random.Random, tags: TagSource, before: int) -> WorkgroupSpec:
    """Degenerate triangles up to the 256th valid lane, then triangles past it.

    The first 'before' triangles mix every pattern; degenerate ones fill the
    lanes up to the 256th, and eight more triangles of vertices 240 to 255,
    which nothing else names, come after it and must be dropped.
    """
    spec = degenerate_workgroup(rng, tags, before)
    spec.triangles += [((a, a, b), False) for a, b in
                       (rng.sample(range(48, 64), 2) for _ in range(256 - before))]
    spec.triangles += [(tuple(rng.sample(range(240, 256), 3)), False) for _ in range(8)]
    spec.records = spec.records + tags.take(256 - len(spec.records))
    return spec


def raw_packet(word: int) -> InBeat:
    """A packet with exactly this word and nothing else set."""
    return InBeat(cfg=True, vtx_tag=(word, 0, 0, 0))


def run_cull() -> CaseFile:
    """Degenerate-triangle cull: reset value, every pattern, packets in every position, the limit, resets."""
    cf = CaseFile("cull", 12, "degenerate-triangle cull on and off, packets around workgroups, limit, resets")
    rng = cf.rng

    def wg(seg: Segment, case: int, triangles: int = 72, **options: object) -> int:
        options.setdefault("phase", rng.randrange(DEGENERATE_PATTERNS))
        return cf.add(seg, case, degenerate_workgroup(rng, cf.tags, triangles, **options))  # type: ignore[arg-type]

    seg = cf.segment()
    seg.stalls = [Stall((0, "first_tri", 0), 80, 70, 90)]

    case = cf.case("cull_off_from_reset")
    wg(seg, case)
    wg(seg, case)

    # each pattern in each lane, with and without exp_tri_cull
    case = cf.case("cull_on_every_pattern")
    n = wg(seg, case, phase=0, cull_fraction=0.3)
    seg.configs.append((before_wg(n), config_beat(rng, degen=True)))
    for phase in range(1, DEGENERATE_PATTERNS):
        wg(seg, case, phase=phase, cull_fraction=0.3)

    # bit 25 without its set bit, and packets that set other fields, change nothing
    case = cf.case("cull_set_bit_low")
    n = wg(seg, case)
    seg.configs.append((before_wg(n), raw_packet(CFG_IGNORED | CFG_SET_RPV)))
    n = wg(seg, case)
    seg.configs.append((before_wg(n), config_beat(rng, degen=False)))
    n = wg(seg, case)
    seg.configs.append((before_wg(n), raw_packet(CFG_DEGEN | CFG_IGNORED)))
    n = wg(seg, case)
    seg.configs.append((before_wg(n), raw_packet(CFG_DEGEN | CFG_SET_WATERMARK | (64 << 16))))

    # packet in the beat just before a first triangle beat: that workgroup takes it
    case = cf.case("cull_packet_before_first_beat")
    for on in (True, False, True):
        n = wg(seg, case)
        seg.configs.append(((n, "first_tri", 0), config_beat(rng, degen=on)))

    # packet between a workgroup's triangle beats: the next workgroup takes it
    case = cf.case("cull_packet_between_triangle_beats")
    n = wg(seg, case)
    seg.configs.append(((n, "first_tri", 3), config_beat(rng, degen=False)))
    n = wg(seg, case)
    seg.configs.append(((n, "first_tri", 1), config_beat(rng, degen=True)))
    seg.configs.append(((n, "tri_last", 0), config_beat(rng, degen=False)))
    n = wg(seg, case)
    seg.configs.append(((n, "first_tri", 5), config_beat(rng, degen=True)))
    wg(seg, case)

    # two packets back to back before a first beat: the later applies
    case = cf.case("cull_packets_back_to_back")
    for first, second in ((config_beat(rng, degen=True), config_beat(rng, degen=False)),
                          (config_beat(rng, degen=False), config_beat(rng, degen=True)),
                          (config_beat(rng, base=0x40, degen=False), config_beat(rng, watermark=64)),
                          (config_beat(rng, degen=True), config_beat(rng, rpv=1, degen=True))):
        n = wg(seg, case)
        seg.configs.append(((n, "first_tri", 0), first))
        seg.configs.append(((n, "first_tri", 0), second))

    # packet in the overlapped stretch: records of n, triangles of n + 1 in flight
    case = cf.case("cull_packet_in_overlap")
    n = wg(seg, case)
    wg(seg, case)
    seg.configs.append(((n, "first_rec", 3), config_beat(rng, degen=False)))
    n = wg(seg, case)
    wg(seg, case)
    seg.configs.append(((n, "first_rec", 2), config_beat(rng, degen=True)))
    wg(seg, case)

    # a workgroup without triangles takes the value too; all-degenerate workgroups
    case = cf.case("cull_empty_and_all_degenerate")
    n = cf.add(seg, case, WorkgroupSpec(triangles=[], records=cf.tags.take(8)))
    wg(seg, case, triangles=40, patterns=(1, 2, 3, 4))
    n = cf.add(seg, case, WorkgroupSpec(triangles=[], records=cf.tags.take(8)))
    seg.configs.append(((n, "first_tri", 0), config_beat(rng, degen=False)))
    wg(seg, case, triangles=40, patterns=(1, 2, 3, 4))
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_delay = 2
    seg.reset_cycles = 4

    # DR-25: exp_valid low in the cycle after a packet, and after a first triangle beat
    seg = cf.segment()
    case = cf.case("cull_packet_then_idle_cycle")
    n = wg(seg, case)
    seg.configs.append(((n, "first_tri", 0), config_beat(rng, degen=True)))
    seg.gaps.append((len(seg.configs) - 1, 1))
    seg.gaps.append(((n, "first_tri", 0), 1))
    n = wg(seg, case)
    seg.configs.append(((n, "first_tri", 0), config_beat(rng, degen=False)))
    seg.gaps.append((len(seg.configs) - 1, 1))
    seg.gaps.append(((n, "first_tri", 0), 2))
    n = wg(seg, case)
    seg.configs.append(((n, "first_tri", 4), config_beat(rng, degen=True)))
    seg.gaps.append((len(seg.configs) - 1, 1))
    n = wg(seg, case)
    seg.gaps.append(((n, "first_tri", 0), 1))
    wg(seg, case)
    seg.configs.append(((n, "first_rec", 4), config_beat(rng, degen=False)))
    seg.gaps.append((len(seg.configs) - 1, 3))
    wg(seg, case)

    # reset in mid-traffic with culling on
    case = cf.case("cull_reset_mid_triangles")
    n = wg(seg, case)
    seg.configs.append((before_wg(n), config_beat(rng, degen=True)))
    wg(seg, case)
    seg.reset_mode = RESET_AFTER_BEAT
    seg.reset_anchor = (n + 1, "first_tri", 6)
    seg.reset_cycles = 4

    # culling off in the first cycle after reset; degenerate lanes at the 256-triangle limit
    seg = cf.segment()
    case = cf.case("cull_off_first_cycle_after_reset")
    wg(seg, case)
    case = cf.case("cull_limit_256")
    n = cf.add(seg, case, limit_workgroup(rng, cf.tags, 252))
    seg.configs.append((before_wg(n), config_beat(rng, degen=True)))
    cf.add(seg, case, limit_workgroup(rng, cf.tags, 254))
    n = cf.add(seg, case, limit_workgroup(rng, cf.tags, 253))
    seg.configs.append((before_wg(n), config_beat(rng, degen=False)))
    n = wg(seg, case)
    seg.configs.append(((n, "first_tri", 0), config_beat(rng, degen=True)))
    seg.reset_mode = RESET_AFTER_BEAT
    seg.reset_anchor = (n, "first_tri", 0)
    seg.reset_cycles = 4

    # reset right after a packet turned culling on; then a packet in the first cycle after reset
    seg = cf.segment()
    case = cf.case("cull_off_after_reset_behind_packet")
    wg(seg, case)
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_cycles = 4
    seg = cf.segment()
    case = cf.case("cull_packet_first_cycle_after_reset")
    n = wg(seg, case)
    seg.configs.append((before_wg(n), config_beat(rng, degen=True)))
    wg(seg, case)
    seg.reset_mode = RESET_AFTER_DONE
    seg.reset_cycles = 4

    # sparse lanes, stalls and random packets
    seg = cf.segment()
    seg.pack_options = {"sparse_tri": True, "sparse_rec": True}
    seg.stalls = [Stall((0, "first_tri", 0), 60, 60, 70)]
    case = cf.case("cull_sparse_random_packets")
    for _ in range(16):
        triangles = rng.randrange(0, 100)
        n = wg(seg, case, triangles=triangles, cull_fraction=rng.choice([0.0, 0.3]))
        if rng.random() < 0.6:
            anchor = (n, "tri_last", 0) if triangles >= 8 and rng.random() < 0.5 else before_wg(n)
            seg.configs.append((anchor, config_beat(rng, degen=rng.random() < 0.5)))
    return cf


RUNS = [run_workload, run_stalls, run_rpv_config, run_limits, run_adversarial,
        run_short_after_long, run_last_beat_marks, run_reset_sweep, run_short_records,
        run_reset_mid_triangles, run_full_ring, run_cull]


def main() -> None:
    """Write every case file and print a line of totals for each."""
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "tests" / "cases"
    out.mkdir(parents=True, exist_ok=True)
    for make in RUNS:
        cf = make()
        lines, totals = cf.render()
        (out / f"{cf.name}.txt").write_text("\n".join(lines) + "\n")
        print(f"{cf.name:22s} segments {len(cf.segments):2d}  workgroups {totals['wg']:3d}  "
              f"beats {totals['beats']:5d}  triangle beats {totals['tri']:5d}  "
              f"record beats {totals['rec']:5d}")


if __name__ == "__main__":
    main()
