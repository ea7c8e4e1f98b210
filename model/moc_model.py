"""Transaction-level reference model of moc, the mesh shader output compactor.

The model takes the beats that the export port accepted, in order, and gives
the triangle and record beats that the clip-unit port must show, as the
interface page (doc/interface.rst) defines them. It has no notion of cycles:
the watermark and every stall change timing only, so they are absent here.

Records are opaque 32-bit tags. The testbench expands a tag into the 256 bits
of a record with a fixed function whose lowest word is the tag itself, so a
configuration packet's fields (exp_vtx_data[31:0]) are the tag of lane 0.
"""

from __future__ import annotations

from dataclasses import dataclass, field

LANES = 4
MAX_TRIANGLES = 256
MAX_VERTICES = 256
RING_SLOTS = 256

# configuration packet fields
CFG_SET_RPV = 1 << 28
CFG_SET_BASE = 1 << 29
CFG_SET_WATERMARK = 1 << 30
CFG_DEGEN = 1 << 25
CFG_SET_DEGEN = 1 << 31
# bits that no field reads
CFG_IGNORED = 0x0C0000FC
RESET_RPV = 1
RESET_BASE = 0
RESET_WATERMARK = 16
RESET_DEGEN = False

Triangle = tuple[int, int, int]


@dataclass(frozen=True)
class InBeat:
    """One beat taken at the export port."""

    cfg: bool = False
    tri_idx: tuple[Triangle, ...] = ((0, 0, 0),) * LANES
    tri_vld: int = 0
    tri_cull: int = 0
    tri_last: bool = False
    vtx_tag: tuple[int, ...] = (0,) * LANES
    vtx_vld: int = 0
    vtx_last: bool = False

    @property
    def cfg_word(self) -> int:
        """Packet fields, exp_vtx_data[31:0]."""
        return self.vtx_tag[0]

    def carries_triangles(self) -> bool:
        """True for a beat that belongs to a workgroup's triangle list."""
        return not self.cfg and (self.tri_vld != 0 or self.tri_last)


@dataclass(frozen=True)
class TriBeat:
    """One beat of the clip triangle stream; idx of invalid lanes is 0."""

    wg: int
    idx: tuple[Triangle, ...]
    vld: int
    last: bool


@dataclass(frozen=True)
class RecBeat:
    """One beat of the clip record stream; tag and slot of invalid lanes are 0."""

    wg: int
    tags: tuple[int, int]
    vld: int
    slot: int
    rpv: int
    last: bool


@dataclass
class Workgroup:
    """Framing state of one workgroup as the receiver sees it."""

    number: int
    rpv: int
    restart_base: int | None
    first_beat: int
    degen: bool = RESET_DEGEN
    triangles: list[tuple[Triangle, bool]] = field(default_factory=list)
    dropped_triangles: int = 0
    records: list[int] = field(default_factory=list)
    tri_done: bool = False
    vtx_done: bool = False


@dataclass
class ModelResult:
    """Expected streams and what the framing did with the input."""

    tri_beats: list[TriBeat]
    rec_beats: list[RecBeat]
    workgroups: list[Workgroup]
    dropped_stray_records: int
    stray_vtx_lasts: int
    watermark: int
    ambiguities: list[str]


def decode_config(word: int) -> dict[str, int]:
    """Fields that a configuration packet sets, by name."""
    fields: dict[str, int] = {}
    if word & CFG_SET_RPV:
        fields["rpv"] = (word & 0x3) + 1
    if word & CFG_SET_BASE:
        fields["base"] = (word >> 8) & 0xFF
    if word & CFG_SET_WATERMARK:
        fields["watermark"] = (word >> 16) & 0x1FF
    if word & CFG_SET_DEGEN:
        fields["degen"] = int(bool(word & CFG_DEGEN))
    return fields


def config_word(rpv: int | None = None, base: int | None = None,
                watermark: int | None = None, degen: bool | None = None, junk: int = 0) -> int:
    """Packet word that sets the given fields; junk fills the ignored bits.

    The value bits of a field that is not set take junk too, except bit 25,
    which stays low with its set bit unless degen is given.
    """
    word = junk & CFG_IGNORED
    if rpv is not None:
        assert 1 <= rpv <= 4
        word |= CFG_SET_RPV | (rpv - 1)
    else:
        word |= junk & 0x3
    if base is not None:
        word |= CFG_SET_BASE | ((base & 0xFF) << 8)
    else:
        word |= junk & 0xFF00
    if watermark is not None:
        word |= CFG_SET_WATERMARK | ((watermark & 0x1FF) << 16)
    else:
        word |= junk & 0x1FF0000
    if degen is not None:
        word |= CFG_SET_DEGEN | (CFG_DEGEN if degen else 0)
    return word


def frame(beats: list[InBeat]) -> tuple[list[Workgroup], int, int, int, list[str]]:
    """Split the accepted beats into workgroups by the framing rules.

    Returns the workgroups in order, the count of record lanes dropped and of
    vtx_last flags ignored because no workgroup waited, the final watermark,
    and notes on input whose outcome the interface leaves open.
    """
    pending_rpv = RESET_RPV
    pending_degen = RESET_DEGEN
    pending_base = RESET_BASE
    restart_pending = False
    watermark = RESET_WATERMARK
    workgroups: list[Workgroup] = []
    open_wg: Workgroup | None = None
    waiting: list[Workgroup] = []
    dropped = 0
    stray_lasts = 0
    empty_beat_since_last = False
    ambiguities: list[str] = []

    for number, beat in enumerate(beats):
        if beat.cfg:
            if open_wg is None and empty_beat_since_last:
                ambiguities.append(
                    f"beat {number}: packet after a beat without triangles that "
                    "may or may not open the next workgroup")
            fields = decode_config(beat.cfg_word)
            pending_rpv = fields.get("rpv", pending_rpv)
            pending_degen = bool(fields.get("degen", pending_degen))
            if "base" in fields:
                pending_base = fields["base"]
                restart_pending = True
            watermark = fields.get("watermark", watermark)
            continue

        # record lanes go to the oldest waiting workgroup
        if waiting:
            owner = waiting[0]
            for lane in range(LANES):
                if beat.vtx_vld >> lane & 1:
                    owner.records.append(beat.vtx_tag[lane])
            if beat.vtx_last:
                owner.vtx_done = True
                waiting.pop(0)
        else:
            dropped += bin(beat.vtx_vld).count("1")
            stray_lasts += int(beat.vtx_last)

        # triangle lanes
        if not beat.carries_triangles():
            if open_wg is None:
                empty_beat_since_last = True
            continue
        if open_wg is None:
            open_wg = Workgroup(
                number=len(workgroups),
                rpv=pending_rpv,
                restart_base=pending_base if restart_pending else None,
                first_beat=number,
                degen=pending_degen)
            restart_pending = False
            workgroups.append(open_wg)
        for lane in range(LANES):
            if not beat.tri_vld >> lane & 1:
                continue
            if len(open_wg.triangles) < MAX_TRIANGLES:
                triangle = beat.tri_idx[lane]
                culled = bool(beat.tri_cull >> lane & 1)
                # with culling on, a triangle that names a vertex twice is a culled one
                if open_wg.degen and len(set(triangle)) < 3:
                    culled = True
                open_wg.triangles.append((triangle, culled))
            else:
                open_wg.dropped_triangles += 1
        if beat.tri_last:
            open_wg.tri_done = True
            waiting.append(open_wg)
            open_wg = None
            empty_beat_since_last = False

    return workgroups, dropped, stray_lasts, watermark, ambiguities


def kept_vertices(wg: Workgroup) -> list[int]:
    """Old indices named by a surviving triangle, in increasing order."""
    marked: set[int] = set()
    for triangle, culled in wg.triangles:
        if not culled:
            marked.update(triangle)
    return sorted(marked)


def triangle_beats(wg: Workgroup) -> list[TriBeat]:
    """Rewritten surviving triangles of one workgroup, four to a beat."""
    new_index = {old: new for new, old in enumerate(kept_vertices(wg))}
    survivors = [tuple(new_index[v] for v in triangle)
                 for triangle, culled in wg.triangles if not culled]
    beats: list[TriBeat] = []
    for start in range(0, max(len(survivors), 1), LANES):
        group = survivors[start:start + LANES]
        lanes = tuple(group) + ((0, 0, 0),) * (LANES - len(group))
        last = start + LANES >= len(survivors)
        beats.append(TriBeat(wg=wg.number, idx=lanes, vld=(1 << len(group)) - 1, last=last))
    return beats


def kept_records(wg: Workgroup) -> list[int]:
    """Tags of the records of kept vertices, in stream order."""
    kept = set(kept_vertices(wg))
    return [tag for j, tag in enumerate(wg.records)
            if j // wg.rpv < MAX_VERTICES and j // wg.rpv in kept]


class Ring:
    """Slot assignment of the output ring across workgroups."""

    def __init__(self) -> None:
        self.write_slot = RESET_BASE
        self.restart: int | None = None

    def record_beats(self, wg: Workgroup) -> list[RecBeat]:
        """Record beats of one workgroup; advances the write slot."""
        # a restart still pending from a workgroup without records gives way to this one's
        if wg.restart_base is not None:
            self.restart = wg.restart_base
        tags = kept_records(wg)
        if tags and self.restart is not None:
            self.write_slot = self.restart
            self.restart = None
        beats: list[RecBeat] = []
        if not tags:
            return [RecBeat(wg=wg.number, tags=(0, 0), vld=0, slot=0, rpv=wg.rpv - 1, last=True)]
        for start in range(0, len(tags), 2):
            pair = tags[start:start + 2]
            beats.append(RecBeat(
                wg=wg.number,
                tags=(pair[0], pair[1] if len(pair) == 2 else 0),
                vld=0b11 if len(pair) == 2 else 0b01,
                slot=self.write_slot,
                rpv=wg.rpv - 1,
                last=start + 2 >= len(tags)))
            self.write_slot = (self.write_slot + len(pair)) % RING_SLOTS
        return beats


def run_model(beats: list[InBeat]) -> ModelResult:
    """Expected clip-unit streams for beats accepted after a reset.

    A workgroup whose triangle list is unfinished gives no triangle beat, and
    one whose record list is unfinished gives no record beat; nothing of a
    later workgroup follows it in that stream, since both are in order.
    """
    workgroups, dropped, stray_lasts, watermark, ambiguities = frame(beats)
    tri_out: list[TriBeat] = []
    rec_out: list[RecBeat] = []
    ring = Ring()
    for wg in workgroups:
        if not wg.tri_done:
            break
        tri_out.extend(triangle_beats(wg))
    for wg in workgroups:
        if not wg.vtx_done:
            break
        rec_out.extend(ring.record_beats(wg))
    return ModelResult(tri_out, rec_out, workgroups, dropped, stray_lasts, watermark, ambiguities)
