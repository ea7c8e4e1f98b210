"""Packing of workgroups into export beats, as a shader exporter would send them.

The records of workgroup n ride on the triangle beats of workgroup n+1, and
no triangle of workgroup n+2 is sent before the beat that carries the last
record of workgroup n (that beat itself may carry them, which is the
earliest the interface allows).
"""

from __future__ import annotations

import random
from dataclasses import replace

from moc_model import LANES, InBeat, config_word
from workload import WorkgroupSpec

FULL = (1 << LANES) - 1


def lane_masks(rng: random.Random, count: int, sparse: bool) -> list[int]:
    """Lane masks for count items: full beats, or random patterns."""
    masks: list[int] = []
    left = count
    while left > 0:
        mask = rng.randrange(1, 16) if sparse else FULL
        take = min(bin(mask).count("1"), left)
        while bin(mask).count("1") > take:
            mask &= mask - 1 if rng.random() < 0.5 else ~(1 << (mask.bit_length() - 1))
        masks.append(mask)
        left -= take
    return masks


def pack(specs: list[WorkgroupSpec], rng: random.Random | None = None, *,
         sparse_tri: bool = False, sparse_rec: bool = False,
         separate_tri_last: bool = False, separate_vtx_last: bool = False,
         hold_records: int = 0) -> list[InBeat]:
    """Beats for the workgroups in order, overlapping records with triangles.

    separate_tri_last and separate_vtx_last put the last flag on a beat of
    its own with no lane; hold_records delays each workgroup's first record
    beat by that many beats after its last triangle beat.
    """
    rng = rng or random.Random(0)
    tri_plan: list[list[tuple[int, list[int]]]] = []
    rec_plan: list[list[tuple[int, list[int]]]] = []
    for spec in specs:
        tri_plan.append(_plan(len(spec.triangles), spec.tri_lanes, rng, sparse_tri, separate_tri_last))
        rec_plan.append(_plan(len(spec.records), spec.rec_lanes, rng, sparse_rec, separate_vtx_last))

    beats: list[InBeat] = []
    tri_wg = 0
    tri_pos = 0
    rec_wg = 0
    rec_pos = 0
    tri_last_beat: dict[int, int] = {}
    while rec_wg < len(specs):
        beat_no = len(beats)
        tags = [0] * LANES
        vtx_vld = 0
        vtx_last = False

        # records of the oldest waiting workgroup
        if rec_wg in tri_last_beat and beat_no > tri_last_beat[rec_wg] + hold_records:
            mask, items = rec_plan[rec_wg][rec_pos]
            for lane, item in zip(_lanes(mask), items):
                tags[lane] = specs[rec_wg].records[item]
            vtx_vld = mask
            rec_pos += 1
            if rec_pos == len(rec_plan[rec_wg]):
                vtx_last = True
                rec_wg += 1
                rec_pos = 0

        # triangles, at most two workgroups ahead of the records
        idx = [(0, 0, 0)] * LANES
        tri_vld = 0
        tri_cull = 0
        tri_last = False
        if tri_wg < len(specs) and tri_wg <= rec_wg + 1:
            mask, items = tri_plan[tri_wg][tri_pos]
            for lane, item in zip(_lanes(mask), items):
                triangle, culled = specs[tri_wg].triangles[item]
                idx[lane] = triangle
                tri_cull |= int(culled) << lane
            tri_vld = mask
            tri_pos += 1
            if tri_pos == len(tri_plan[tri_wg]):
                tri_last = True
                tri_last_beat[tri_wg] = beat_no
                tri_wg += 1
                tri_pos = 0

        # free lanes carry noise
        for lane in range(LANES):
            if not tri_vld >> lane & 1:
                idx[lane] = tuple(rng.randrange(256) for _ in range(3))
                tri_cull |= rng.randrange(2) << lane
        beats.append(InBeat(cfg=False, tri_idx=tuple(idx), tri_vld=tri_vld, tri_cull=tri_cull,
                            tri_last=tri_last, vtx_tag=tuple(tags), vtx_vld=vtx_vld,
                            vtx_last=vtx_last))
    return beats


def _lanes(mask: int) -> list[int]:
    return [lane for lane in range(LANES) if mask >> lane & 1]


def _plan(count: int, masks: list[int] | None, rng: random.Random, sparse: bool,
          separate_last: bool) -> list[tuple[int, list[int]]]:
    """Beats of one list as (lane mask, item numbers); the last beat ends it."""
    masks = list(masks) if masks is not None else lane_masks(rng, count, sparse)
    plan: list[tuple[int, list[int]]] = []
    item = 0
    for mask in masks:
        lanes = _lanes(mask)[:count - item]
        real = 0
        for lane in lanes:
            real |= 1 << lane
        plan.append((real, list(range(item, item + len(lanes)))))
        item += len(lanes)
    assert item == count, "lane masks do not cover the list"
    if not plan or separate_last:
        plan.append((0, []))
    return plan


def config_beat(rng: random.Random, *, rpv: int | None = None, base: int | None = None,
                watermark: int | None = None, degen: bool | None = None, junk: bool = True) -> InBeat:
    """A configuration packet whose unused fields and bits carry noise."""
    noise = rng.getrandbits(32) if junk else 0
    word = config_word(rpv=rpv, base=base, watermark=watermark, degen=degen, junk=noise)
    if not junk:
        return InBeat(cfg=True, vtx_tag=(word, 0, 0, 0))
    return InBeat(
        cfg=True,
        tri_idx=tuple(tuple(rng.randrange(256) for _ in range(3)) for _ in range(LANES)),
        tri_vld=rng.randrange(16),
        tri_cull=rng.randrange(16),
        tri_last=rng.random() < 0.5,
        vtx_tag=(word, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)),
        vtx_vld=rng.randrange(16),
        vtx_last=rng.random() < 0.5)


def insert(beats: list[InBeat], position: int, extra: list[InBeat]) -> list[InBeat]:
    """Beats with extra placed before beat number position."""
    return beats[:position] + extra + beats[position:]


def tri_last_positions(beats: list[InBeat]) -> list[int]:
    """Beat numbers that carry exp_tri_last, in workgroup order."""
    return [n for n, beat in enumerate(beats) if not beat.cfg and beat.tri_last]


def vtx_last_positions(beats: list[InBeat]) -> list[int]:
    """Beat numbers that carry a workgroup's exp_vtx_last (framing honoured)."""
    waiting = 0
    out: list[int] = []
    for n, beat in enumerate(beats):
        if beat.cfg:
            continue
        if beat.vtx_last and waiting > 0:
            out.append(n)
            waiting -= 1
        if beat.tri_last:
            waiting += 1
    return out


def add_stray_records(beat: InBeat, tags: list[int], last: bool = True) -> InBeat:
    """The beat with all four record lanes set, for a place where no workgroup waits."""
    return replace(beat, vtx_tag=tuple(tags), vtx_vld=FULL, vtx_last=last)


def check_exporter_rules(beats: list[InBeat]) -> None:
    """Raise if a triangle of workgroup n+2 comes before n's last record beat."""
    tri_lasts = 0
    vtx_lasts = 0
    waiting = 0
    for n, beat in enumerate(beats):
        if beat.cfg:
            continue
        if beat.vtx_last and waiting > 0:
            vtx_lasts += 1
            waiting -= 1
        if beat.carries_triangles() and tri_lasts > vtx_lasts + 1:
            raise ValueError(f"beat {n}: triangles of workgroup {tri_lasts} before the last "
                             f"record beat of workgroup {tri_lasts - 2}")
        if beat.tri_last:
            tri_lasts += 1
            waiting += 1
