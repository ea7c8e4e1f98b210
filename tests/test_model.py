"""Unit tests of the reference model, each on a small hand-worked case."""

from __future__ import annotations

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from exporter import check_exporter_rules, config_beat, pack, tri_last_positions, vtx_last_positions  # noqa: E402
from gen_cases import spread_words  # noqa: E402
from moc_model import (CFG_DEGEN, CFG_IGNORED, CFG_SET_DEGEN, InBeat, RecBeat, TriBeat,  # noqa: E402
                       config_word, decode_config, run_model)
from workload import (TagSource, WorkgroupSpec, adversarial, capped_cylinder,  # noqa: E402
                      meshlet, named_once, one_bank_vertices, random_workgroup)

Z = (0, 0, 0)


def tri_beat(triangles: list[tuple[int, int, int]], cull: int = 0, last: bool = False,
             vld: int | None = None, tags: tuple[int, ...] = (0, 0, 0, 0), vtx_vld: int = 0,
             vtx_last: bool = False) -> InBeat:
    """A beat with triangles in lanes 0.. and optional record lanes."""
    lanes = tuple(triangles) + (Z,) * (4 - len(triangles))
    return InBeat(tri_idx=lanes, tri_vld=(1 << len(triangles)) - 1 if vld is None else vld,
                  tri_cull=cull, tri_last=last, vtx_tag=tags, vtx_vld=vtx_vld, vtx_last=vtx_last)


def rec_beat(tags: list[int], last: bool = False, vld: int | None = None) -> InBeat:
    """A beat with records in lanes 0.. and no triangle."""
    padded = tuple(tags) + (0,) * (4 - len(tags))
    return InBeat(vtx_tag=padded, vtx_vld=(1 << len(tags)) - 1 if vld is None else vld, vtx_last=last)


def cfg(**fields: int) -> InBeat:
    """A configuration packet."""
    return InBeat(cfg=True, vtx_tag=(config_word(**fields), 0, 0, 0))


def records(first: int, count: int, last: bool = True) -> list[InBeat]:
    """count records tagged first.. in beats of four, the last beat flagged."""
    beats = [rec_beat(list(range(first + i, first + min(i + 4, count))))
             for i in range(0, count, 4)] or [rec_beat([])]
    beats[-1] = InBeat(vtx_tag=beats[-1].vtx_tag, vtx_vld=beats[-1].vtx_vld, vtx_last=last)
    return beats


def slots(rec: list[RecBeat]) -> list[int]:
    """Slots of the beats that hold records."""
    return [beat.slot for beat in rec if beat.vld]


# renumbering and triangle packing

def test_survivors_renumbered_by_old_index() -> None:
    beats = [tri_beat([(5, 9, 2), (7, 7, 7), (9, 2, 11)], cull=0b010, last=True)] + records(100, 12)
    result = run_model(beats)
    assert result.tri_beats == [TriBeat(0, ((1, 2, 0), (2, 0, 3), Z, Z), 0b11, True)]
    assert result.rec_beats == [RecBeat(0, (102, 105), 0b11, 0, 0, False),
                                RecBeat(0, (109, 111), 0b11, 2, 0, True)]


def test_triangles_packed_four_a_beat_in_lane_order() -> None:
    # lanes 1 and 3, then lane 0, then lanes 0 to 3 of the last beat
    beats = [tri_beat([Z, (0, 1, 2), Z, (3, 4, 5)], vld=0b1010),
             tri_beat([(6, 7, 8)]),
             tri_beat([(9, 9, 9), (1, 1, 1), (2, 2, 2), (4, 4, 4)], cull=0b0100, last=True)]
    beats += records(0, 10)
    result = run_model(beats)
    assert [b.vld for b in result.tri_beats] == [0b1111, 0b0011]
    assert [b.last for b in result.tri_beats] == [False, True]
    assert result.tri_beats[0].idx == ((0, 1, 2), (3, 4, 5), (6, 7, 8), (9, 9, 9))
    assert result.tri_beats[1].idx[:2] == ((1, 1, 1), (4, 4, 4))


def test_multiple_of_four_ends_on_full_beat() -> None:
    beats = [tri_beat([(i, i, i) for i in range(4)]),
             tri_beat([(i, i, i) for i in range(4, 8)], last=True)] + records(0, 8)
    result = run_model(beats)
    assert [(b.vld, b.last) for b in result.tri_beats] == [(0xF, False), (0xF, True)]


def test_no_triangles_gives_empty_last_beats() -> None:
    beats = [tri_beat([], last=True)] + records(0, 8)
    result = run_model(beats)
    assert result.tri_beats == [TriBeat(0, (Z, Z, Z, Z), 0, True)]
    assert result.rec_beats == [RecBeat(0, (0, 0), 0, 0, 0, True)]


def test_all_culled_gives_empty_last_beats() -> None:
    beats = [tri_beat([(1, 2, 3), (4, 5, 6)], cull=0b11, last=True)] + records(0, 8)
    result = run_model(beats)
    assert result.tri_beats == [TriBeat(0, (Z, Z, Z, Z), 0, True)]
    assert [(b.vld, b.last) for b in result.rec_beats] == [(0, True)]


def test_culled_lane_marks_nothing() -> None:
    beats = [tri_beat([(0, 1, 2), (3, 4, 5)], cull=0b10, last=True)] + records(0, 6)
    assert [b.tags for b in run_model(beats).rec_beats] == [(0, 1), (2, 0)]


# records

def test_odd_kept_count_ends_with_one_record() -> None:
    beats = [tri_beat([(0, 1, 2)], last=True)] + records(10, 4)
    result = run_model(beats)
    assert [(b.tags, b.vld, b.slot, b.last) for b in result.rec_beats] == [
        ((10, 11), 0b11, 0, False), ((12, 0), 0b01, 2, True)]


def test_record_lanes_in_stream_order() -> None:
    beats = [tri_beat([(0, 2, 3), (5, 5, 5)], last=True),
             rec_beat([0, 100, 0, 101], vld=0b1010),
             rec_beat([102], vld=0b0001),
             rec_beat([103, 104, 105, 106], last=True)]
    result = run_model(beats)
    # records 0..6 are 100..106; vertices 0, 2, 3, 5 kept
    assert [b.tags for b in result.rec_beats] == [(100, 102), (103, 105)]


def test_records_of_two_workgroups_never_share_a_beat() -> None:
    beats = [tri_beat([(0, 0, 0)], last=True),
             tri_beat([(0, 0, 0)], last=True, tags=(1, 0, 0, 0), vtx_vld=1, vtx_last=True),
             rec_beat([2], last=True)]
    result = run_model(beats)
    assert [(b.wg, b.tags, b.vld, b.slot, b.last) for b in result.rec_beats] == [
        (0, (1, 0), 1, 0, True), (1, (2, 0), 1, 1, True)]


def test_records_end_early() -> None:
    # vertex 10 is named but only five records arrive
    beats = [tri_beat([(1, 3, 10)], last=True)] + records(50, 5)
    assert [(b.tags, b.vld, b.last) for b in run_model(beats).rec_beats] == [((51, 53), 3, True)]


def test_records_end_before_any_kept_one() -> None:
    beats = [tri_beat([(7, 8, 9)], last=True)] + records(50, 5)
    assert [(b.vld, b.last) for b in run_model(beats).rec_beats] == [(0, True)]


def test_records_end_with_empty_last_beat() -> None:
    beats = [tri_beat([(0, 1, 2)], last=True), rec_beat([5, 6, 7]), rec_beat([], last=True)]
    assert [(b.tags, b.vld, b.last) for b in run_model(beats).rec_beats] == [
        ((5, 6), 3, False), ((7, 0), 1, True)]


# framing

def test_records_go_to_oldest_waiting_workgroup() -> None:
    beats = [tri_beat([(0, 1, 2)], last=True),
             tri_beat([(0, 0, 0)], tags=(10, 11, 12, 0), vtx_vld=0b111, vtx_last=True),
             tri_beat([(1, 1, 1)], last=True),
             rec_beat([20, 21], last=True)]
    result = run_model(beats)
    assert [(b.wg, b.tags) for b in result.rec_beats] == [(0, (10, 11)), (0, (12, 0)), (1, (20, 21))]
    assert result.tri_beats[1].idx[:2] == ((0, 0, 0), (1, 1, 1))


def test_records_on_first_tri_last_beat_are_dropped() -> None:
    # tri_last and records in the same beat: nobody waited before it
    beats = [tri_beat([(0, 1, 2)], last=True, tags=(1, 2, 3, 4), vtx_vld=0xF, vtx_last=True)]
    beats += records(10, 3)
    result = run_model(beats)
    assert result.dropped_stray_records == 4
    assert result.stray_vtx_lasts == 1
    assert [b.tags for b in result.rec_beats] == [(10, 11), (12, 0)]


def test_stray_records_before_any_workgroup() -> None:
    beats = [rec_beat([1, 2, 3, 4], last=True), tri_beat([(0, 0, 1)], last=True)] + records(10, 2)
    result = run_model(beats)
    assert result.dropped_stray_records == 4
    assert len(result.workgroups) == 1
    assert [b.tags for b in result.rec_beats] == [(10, 11)]


# size limits

def test_triangles_past_256_are_dropped() -> None:
    body = [tri_beat([(0, 1, 2)] * 4) for _ in range(64)]
    extra = tri_beat([(200, 201, 202)] * 4, last=True)
    result = run_model(body + [extra] + records(0, 256))
    assert result.workgroups[0].dropped_triangles == 4
    assert len(result.tri_beats) == 64
    assert [b.tags for b in result.rec_beats] == [(0, 1), (2, 0)]


def test_records_past_256_r_are_dropped() -> None:
    beats = [tri_beat([(255, 254, 0)], last=True)] + records(1000, 300)
    assert [b.tags for b in run_model(beats).rec_beats] == [(1000, 1254), (1255, 0)]


def test_records_past_256_r_at_r2() -> None:
    beats = [cfg(rpv=2), tri_beat([(255, 1, 1)], last=True)] + records(0, 600)
    result = run_model(beats)
    assert [b.tags for b in result.rec_beats] == [(2, 3), (510, 511)]
    assert all(b.rpv == 1 for b in result.rec_beats)


# configuration

def test_decode_config_set_bits() -> None:
    assert decode_config(0x0000_FF03) == {}
    assert decode_config(config_word(rpv=3)) == {"rpv": 3}
    assert decode_config(config_word(base=0x5A, watermark=300)) == {"base": 0x5A, "watermark": 300}
    assert decode_config(config_word(degen=True)) == {"degen": 1}
    assert decode_config(config_word(degen=False)) == {"degen": 0}
    assert decode_config(CFG_DEGEN) == {}


def test_rpv_applies_to_the_workgroup_records() -> None:
    beats = [cfg(rpv=2), tri_beat([(1, 1, 1)], last=True)] + records(0, 6)
    assert [(b.tags, b.rpv) for b in run_model(beats).rec_beats] == [((2, 3), 1)]


def test_rpv_from_next_workgroup_first_triangle_beat() -> None:
    # the packet arrives inside workgroup 0's triangles
    beats = [tri_beat([(0, 0, 0)]), cfg(rpv=3), tri_beat([(1, 1, 1)], last=True),
             tri_beat([(1, 1, 1)], last=True, tags=(10, 11, 12, 13), vtx_vld=0xF, vtx_last=True),
             rec_beat([20, 21, 22, 23], last=True)]
    result = run_model(beats)
    assert [(b.wg, b.tags, b.rpv) for b in result.rec_beats] == [
        (0, (10, 11), 0), (1, (23, 0), 2)]


def test_packet_other_fields_ignored() -> None:
    packet = InBeat(cfg=True, tri_idx=((1, 2, 3),) * 4, tri_vld=0xF, tri_last=True,
                    vtx_tag=(config_word(rpv=4) | CFG_IGNORED, 9, 9, 9), vtx_vld=0xF, vtx_last=True)
    beats = [tri_beat([(0, 1, 2)], last=True), packet] + records(0, 3)
    result = run_model(beats)
    assert len(result.workgroups) == 1
    assert result.workgroups[0].records == [0, 1, 2]
    assert result.rec_beats[0].rpv == 0


def test_packet_without_set_bits_changes_nothing() -> None:
    # every bit but the four set bits, ahead of a degenerate triangle and records at R = 1
    plain = [tri_beat([(0, 1, 1), (2, 3, 4)], last=True)] + records(10, 6)
    packet = InBeat(cfg=True, vtx_tag=(0x0FFFFFFF, 0, 0, 0))
    a = run_model(plain)
    b = run_model([packet] + plain)
    assert (a.tri_beats, a.rec_beats, a.watermark) == (b.tri_beats, b.rec_beats, b.watermark)
    assert b.tri_beats[0].vld == 0b11
    assert [(r.tags, r.slot, r.rpv) for r in b.rec_beats] == [((10, 11), 0, 0), ((12, 13), 2, 0), ((14, 0), 4, 0)]


@pytest.mark.parametrize("bit", [n for n in range(32) if CFG_IGNORED >> n & 1])
def test_each_ignored_bit_changes_nothing(bit: int) -> None:
    # ignored bits beside a packet that turns culling on, and beside one that changes no field
    plain = [tri_beat([(0, 1, 1), (2, 3, 4)], last=True)] + records(10, 6)
    cull_on = [InBeat(cfg=True, vtx_tag=(config_word(degen=True), 0, 0, 0))] + plain
    for beats in (plain, cull_on):
        noisy = [InBeat(cfg=True, vtx_tag=(1 << bit, 0, 0, 0))] + beats
        assert run_model(noisy).tri_beats == run_model(beats).tri_beats
        assert run_model(noisy).rec_beats == run_model(beats).rec_beats


def test_ring_base_restart() -> None:
    beats = [tri_beat([(0, 1, 2)], last=True), cfg(base=0x40),
             tri_beat([(0, 1, 1)], last=True, tags=(1, 2, 3, 0), vtx_vld=0b111, vtx_last=True),
             rec_beat([4, 5], last=True)]
    assert slots(run_model(beats).rec_beats) == [0, 2, 0x40]


def test_restart_with_unchanged_base() -> None:
    beats = [tri_beat([(0, 1, 2)], last=True), cfg(base=0),
             tri_beat([(0, 1, 2)], last=True, tags=(1, 2, 3, 0), vtx_vld=0b111, vtx_last=True),
             rec_beat([4, 5, 6], last=True)]
    assert slots(run_model(beats).rec_beats) == [0, 2, 0, 2]


def test_rpv_only_packet_keeps_slots_going() -> None:
    beats = [tri_beat([(0, 1, 2)], last=True), cfg(rpv=1),
             tri_beat([(0, 0, 0)], last=True, tags=(1, 2, 3, 0), vtx_vld=0b111, vtx_last=True),
             rec_beat([4, 5], last=True)]
    assert slots(run_model(beats).rec_beats) == [0, 2, 3]


def test_restart_passes_on_past_workgroup_without_records() -> None:
    beats = [tri_beat([(0, 1, 2)], last=True), cfg(base=0x10),
             tri_beat([(0, 1, 2)], cull=1, last=True, tags=(1, 2, 3, 0), vtx_vld=0b111, vtx_last=True),
             tri_beat([(0, 0, 0)], last=True, tags=(4, 5, 0, 0), vtx_vld=0b11, vtx_last=True),
             rec_beat([6], last=True)]
    result = run_model(beats)
    assert [(b.wg, b.vld, b.slot) for b in result.rec_beats] == [
        (0, 3, 0), (0, 1, 2), (1, 0, 0), (2, 1, 0x10)]


def test_restart_passed_on_meets_a_later_restart() -> None:
    # workgroups 1 and 3 keep no record and pass their restarts on; 2 and 4 bring their own
    beats = [tri_beat([(0, 1, 2)], last=True), cfg(base=0x50),
             tri_beat([(0, 1, 2)], cull=1, last=True, tags=(1, 2, 3, 0), vtx_vld=0b111, vtx_last=True),
             cfg(base=0xC8),
             tri_beat([(0, 1, 1)], last=True, tags=(4, 5, 6, 0), vtx_vld=0b111, vtx_last=True),
             cfg(base=0x30),
             tri_beat([], last=True, vld=0, tags=(7, 8, 0, 0), vtx_vld=0b11, vtx_last=True),
             cfg(base=0xA0),
             tri_beat([(2, 0, 0)], last=True, tags=(9, 10, 11, 0), vtx_vld=0b111, vtx_last=True),
             rec_beat([12, 13, 14], last=True)]
    result = run_model(beats)
    assert not result.ambiguities
    assert [(b.wg, b.vld, b.slot) for b in result.rec_beats] == [
        (0, 3, 0), (0, 1, 2), (1, 0, 0), (2, 3, 0xC8), (3, 0, 0), (4, 3, 0xA0)]
    assert [b.tags for b in result.rec_beats if b.vld] == [(1, 2), (3, 0), (7, 8), (12, 14)]


def test_later_packet_replaces_pending_base() -> None:
    beats = [cfg(base=0x20), cfg(base=0x30), tri_beat([(0, 0, 0)], last=True), rec_beat([1], last=True)]
    assert slots(run_model(beats).rec_beats) == [0x30]


def test_slots_wrap_modulo_256() -> None:
    beats = [cfg(base=0xFE), tri_beat([(0, 1, 2), (3, 4, 4)], last=True)] + records(0, 5)
    assert slots(run_model(beats).rec_beats) == [0xFE, 0x00, 0x02]


def test_watermark_changes_no_stream() -> None:
    plain = [tri_beat([(0, 1, 2)], last=True)] + records(0, 3)
    marked = [cfg(watermark=0), tri_beat([(0, 1, 2)], last=True), cfg(watermark=511)] + records(0, 3)
    a = run_model(plain)
    b = run_model(marked)
    assert (a.tri_beats, a.rec_beats) == (b.tri_beats, b.rec_beats)
    assert a.watermark == 16 and b.watermark == 511


def test_packet_after_empty_beat_is_flagged() -> None:
    beats = [tri_beat([(0, 1, 2)], last=True), rec_beat([0, 1]), cfg(rpv=2), tri_beat([(0, 0, 0)], last=True)]
    assert run_model(beats).ambiguities


# degenerate-triangle cull

def kept_tags(beats: list[InBeat]) -> list[int]:
    """Tags of the kept records, in order."""
    result = run_model(beats)
    return [tag for b in result.rec_beats for lane, tag in enumerate(b.tags) if b.vld >> lane & 1]


def test_cull_off_from_reset() -> None:
    beats = [tri_beat([(5, 5, 7), (1, 2, 3)], last=True)] + records(0, 8)
    result = run_model(beats)
    assert result.tri_beats == [TriBeat(0, ((3, 3, 4), (0, 1, 2), Z, Z), 0b11, True)]
    assert kept_tags(beats) == [1, 2, 3, 5, 7]


@pytest.mark.parametrize("triangle", [(5, 5, 7), (7, 5, 5), (5, 7, 5), (5, 5, 5)])
@pytest.mark.parametrize("lane", range(4))
def test_cull_drops_every_pattern_in_every_lane(triangle: tuple[int, int, int], lane: int) -> None:
    lanes = [(1, 2, 3), (1, 3, 4), (2, 3, 4), (1, 2, 4)]
    lanes[lane] = triangle
    beats = [cfg(degen=True), tri_beat(lanes, last=True)] + records(0, 8)
    result = run_model(beats)
    assert result.tri_beats[0].vld == 0b111
    assert kept_tags(beats) == [1, 2, 3, 4]
    off = [cfg(degen=False), tri_beat(lanes, last=True)] + records(0, 8)
    assert run_model(off).tri_beats[0].vld == 0b1111


def test_cull_and_cull_flag_together() -> None:
    beats = [cfg(degen=True), tri_beat([(5, 5, 7), (6, 6, 6), (1, 2, 3)], cull=0b011, last=True)] + records(0, 8)
    assert kept_tags(beats) == [1, 2, 3]


def test_cull_packet_just_before_first_beat() -> None:
    # the example of Design review, DR-26: (5, 5, 7) leaves no triangle and marks neither 5 nor 7
    beats = [tri_beat([(0, 1, 2)], last=True), cfg(degen=True),
             tri_beat([(5, 5, 7), (4, 6, 4)], last=True, tags=(0, 1, 2, 3), vtx_vld=0xF, vtx_last=True)]
    beats += records(10, 8)
    result = run_model(beats)
    assert result.tri_beats[1] == TriBeat(1, (Z, Z, Z, Z), 0, True)
    assert [b.vld for b in result.rec_beats if b.wg == 1] == [0]


def test_cull_packet_inside_workgroup_waits_for_the_next() -> None:
    beats = [tri_beat([(5, 5, 7)]), cfg(degen=True), tri_beat([(6, 6, 8)], last=True),
             tri_beat([(5, 5, 7), (0, 1, 2)], last=True, tags=(0, 1, 2, 3), vtx_vld=0xF),
             rec_beat([4, 5, 6, 7]), rec_beat([8], last=True)]
    beats += records(20, 8)
    result = run_model(beats)
    assert [(b.wg, b.vld) for b in result.tri_beats] == [(0, 0b11), (1, 0b01)]
    assert kept_tags(beats) == [5, 6, 7, 8, 20, 21, 22]


@pytest.mark.parametrize("first, second, culled", [(True, False, False), (False, True, True),
                                                   (True, None, True)])
def test_cull_later_packet_applies(first: bool, second: bool | None, culled: bool) -> None:
    later = cfg(degen=second) if second is not None else cfg(watermark=40)
    beats = [cfg(degen=first), later, tri_beat([(5, 5, 7), (0, 1, 2)], last=True)] + records(0, 8)
    assert run_model(beats).tri_beats[0].vld == (0b01 if culled else 0b11)


def test_cull_field_needs_its_set_bit() -> None:
    on = InBeat(cfg=True, vtx_tag=(CFG_SET_DEGEN | CFG_DEGEN, 0, 0, 0))
    off = InBeat(cfg=True, vtx_tag=(CFG_SET_DEGEN, 0, 0, 0))
    value_alone = InBeat(cfg=True, vtx_tag=(CFG_DEGEN, 0, 0, 0))
    body = [tri_beat([(5, 5, 7), (0, 1, 2)], last=True)] + records(0, 8)
    assert run_model([on] + body).tri_beats[0].vld == 0b01
    assert run_model([on, off] + body).tri_beats[0].vld == 0b11
    assert run_model([value_alone] + body).tri_beats[0].vld == 0b11
    assert run_model([on, value_alone] + body).tri_beats[0].vld == 0b01


def test_cull_stays_for_later_workgroups_and_empty_ones() -> None:
    beats = [cfg(degen=True), tri_beat([], last=True, vld=0),
             tri_beat([(3, 3, 3), (0, 1, 2)], last=True, tags=(0, 1, 0, 0), vtx_vld=0b11, vtx_last=True)]
    beats += records(10, 4)
    result = run_model(beats)
    assert [w.degen for w in result.workgroups] == [True, True]
    assert [b.vld for b in result.tri_beats] == [0, 0b01]


def test_cull_degenerate_lanes_count_to_the_limit() -> None:
    # the degenerate triangle is the 256th valid lane, so (7, 8, 10) after it is dropped
    body = [tri_beat([(0, 1, 2)] * 4) for _ in range(63)] + [tri_beat([(0, 1, 2)] * 3)]
    beats = [cfg(degen=True)] + body + [tri_beat([(9, 9, 4), (7, 8, 10)], last=True)] + records(0, 12)
    result = run_model(beats)
    assert result.workgroups[0].dropped_triangles == 1
    assert kept_tags(beats) == [0, 1, 2]
    assert sum(bin(b.vld).count("1") for b in result.tri_beats) == 255


def test_cull_with_rpv_in_one_packet() -> None:
    beats = [cfg(rpv=2, degen=True), tri_beat([(1, 1, 2), (0, 2, 3)], last=True)] + records(0, 8)
    assert kept_tags(beats) == [0, 1, 4, 5, 6, 7]


# unfinished input

def test_unfinished_input_gives_a_prefix() -> None:
    rng = random.Random(5)
    tags = TagSource(1)
    specs = [meshlet(rng, tags) for _ in range(3)]
    beats = pack(specs, rng)
    full = run_model(beats)
    for cut in (10, 31, 40, 60, len(beats) - 1):
        part = run_model(beats[:cut])
        assert full.tri_beats[:len(part.tri_beats)] == part.tri_beats
        assert full.rec_beats[:len(part.rec_beats)] == part.rec_beats


# workload and exporter

def test_capped_cylinder_is_a_closed_oriented_surface() -> None:
    triangles = capped_cylinder(random.Random(3))
    assert len(triangles) == 124
    assert sorted({v for t in triangles for v in t}) == list(range(64))
    first_use: list[int] = []
    for t in triangles:
        for v in t:
            if v not in first_use:
                first_use.append(v)
    assert first_use == list(range(64))
    directed = [(t[i], t[(i + 1) % 3]) for t in triangles for i in range(3)]
    assert len(set(directed)) == len(directed)
    assert all((b, a) in set(directed) for a, b in directed)


def test_adversarial_indices_share_one_bank() -> None:
    spec = adversarial(random.Random(1), TagSource(2), bank=0)
    assert {(v >> 2) & 7 for t, _ in spec.triangles for v in t} == {0}
    assert len(one_bank_vertices(0)) == 32


def test_spread_words_rows_need_one_word_in_each_bank() -> None:
    spec = spread_words(random.Random(1), TagSource(2), 31, 2)
    assert len(spec.triangles) == 124 and not any(culled for _, culled in spec.triangles)
    for row in range(31):
        words: dict[int, set[int]] = {}
        for triangle, _ in spec.triangles[4 * row:4 * row + 4]:
            for v in triangle:
                words.setdefault((v >> 2) & 7, set()).add(v >> 5)
        assert len(words) == 8
        assert all(len(w) == 1 for w in words.values())
        assert len(set().union(*words.values())) == 8


def test_held_records_wait_while_the_next_workgroup_is_marked() -> None:
    rng = random.Random(5)
    tags = TagSource(1)
    specs = [random_workgroup(rng, tags, triangles=4, vertices=8, cull_fraction=0.0) for _ in range(8)]
    beats = pack(specs, rng, hold_records=12)
    check_exporter_rules(beats)
    tri_lasts = tri_last_positions(beats)
    vtx_lasts = vtx_last_positions(beats)
    record_beats = [n for n, beat in enumerate(beats) if beat.vtx_vld]
    assert len(record_beats) == 2 * len(specs)
    # workgroups 2, 4 and 6 wait eleven beats with the next tri_last and the previous vtx_last taken
    for wg in (2, 4, 6):
        assert record_beats[2 * wg] - max(tri_lasts[wg + 1], vtx_lasts[wg - 1]) == 11


def test_pack_keeps_content_and_exporter_rule() -> None:
    rng = random.Random(9)
    tags = TagSource(3)
    specs = [meshlet(rng, tags), WorkgroupSpec(triangles=[((1, 2, 3), False)] * 2, records=tags.take(4)),
             WorkgroupSpec(triangles=[], records=[]), meshlet(rng, tags)]
    beats = pack(specs, rng, sparse_tri=True, sparse_rec=True)
    check_exporter_rules(beats)
    workgroups = run_model(beats).workgroups
    assert [wg.triangles for wg in workgroups] == [s.triangles for s in specs]
    assert [wg.records for wg in workgroups] == [s.records for s in specs]


def test_exporter_rule_violation_is_seen() -> None:
    beats = [tri_beat([(0, 0, 0)], last=True), tri_beat([(0, 0, 0)], last=True),
             tri_beat([(0, 0, 0)], last=True)]
    with pytest.raises(ValueError):
        check_exporter_rules(beats)


def test_config_beat_noise_keeps_fields() -> None:
    beat = config_beat(random.Random(4), rpv=2, base=7)
    assert decode_config(beat.cfg_word) == {"rpv": 2, "base": 7}


def test_config_beat_noise_leaves_cull_bits() -> None:
    # the noise word is the first draw, masked, and every packet draws alike
    for seed in range(200):
        rng = random.Random(seed)
        word = config_beat(rng, watermark=40).cfg_word
        noise = random.Random(seed).getrandbits(32)
        assert word & (CFG_DEGEN | CFG_SET_DEGEN) == 0
        assert word & CFG_IGNORED == noise & CFG_IGNORED
        other = random.Random(seed)
        config_beat(other, rpv=3, degen=True)
        assert rng.getstate() == other.getstate()


def test_named_once_moves_every_vertex_through_all_marks() -> None:
    order = list(range(256))
    random.Random(6).shuffle(order)
    slots_of: dict[int, set[int]] = {v: set() for v in range(256)}
    for rotation in range(12):
        spec = named_once(TagSource(0), order, rotation, 256)
        names = [v for t, _ in spec.triangles for v in t]
        assert len(spec.triangles) == 86
        assert sorted(names[:256]) == list(range(256))
        for position, v in enumerate(names[:256]):
            slots_of[v].add(position % 12)
    assert sum(len(s) == 12 for s in slots_of.values()) >= 240
