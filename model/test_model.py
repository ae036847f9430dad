#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Hand-computed checks of the reference model
# ============================================================================
"""Checks of the reference model against answers worked out by hand from the
specification. Run as ``python3 model/test_model.py``. The last line gives
the number of checks passed and failed, and the exit status is nonzero when
any failed.
"""

import math
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mtf_model import (  # noqa: E402
    ADDRESS_CONTROL,
    ADDRESS_DRIFT_VELOCITY,
    FOUR_HIT,
    MOMENTUM_BASE,
    TABLE_STRIDE,
    THREE_HIT,
    WINDOW_BASE,
    Candidate,
    MtfCore,
    Segment,
    StationSegment,
    Track,
    UnwrittenWord,
    pair_superlayers,
)
from muon import HALF_CELL, Muon  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def hit_word(superlayer, layer, cell, tdc):
    return (superlayer << 26) | (layer << 24) | (cell << 17) | tdc


def run(core, cycles, words=None, syncs=(0,)):
    """Steps the core, words[cycle] = {station: data}."""
    words = words or {}
    outputs = []
    for cycle in range(cycles):
        present = words.get(cycle, {})
        valid = [int(s in present) for s in range(4)]
        data = [present.get(s, 0) for s in range(4)]
        outputs.append(core.step(valid, data, int(cycle in syncs)))
    return outputs


def second_of(segments):
    """Stations with a station segment 1, as the linker passes them on."""
    return tuple(pair[1] is not None for pair in segments)


def second_held(tracks):
    """Stations in which a track holds segment 1."""
    return tuple(any(track.segment_in(s) == 1 for track in tracks) for s in range(4))


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

@check
def coefficient_tables():
    # Every numerator vector removes position and slope and keeps the time
    # term, and every residual vector is orthogonal to all three.
    z = (0, 1, 2, 3)
    for i, entry in FOUR_HIT.items():
        if entry is None:
            assert i in (0, 15)
            continue
        denominator, numerators, residual, rsq = entry
        signs = [-1 if i >> j & 1 else 1 for j in range(4)]
        assert sum(numerators) == 0
        assert sum(a * k for a, k in zip(numerators, z)) == 0
        assert sum(a * s for a, s in zip(numerators, signs)) == denominator
        assert sum(residual) == 0
        assert sum(n * k for n, k in zip(residual, z)) == 0
        assert sum(n * s for n, s in zip(residual, signs)) == 0
        assert rsq == round(256 / math.sqrt(sum(n * n for n in residual)))
    for missing, (base, choices) in THREE_HIT.items():
        layers = [l for l in range(4) if l != missing]
        for i in range(1, 7):
            denominator, sigma = choices[i - 1]
            signs = [-1 if i >> j & 1 else 1 for j in range(3)]
            numerators = [sigma * b for b in base]
            assert sum(numerators) == 0
            assert sum(a * l for a, l in zip(numerators, layers)) == 0
            assert sum(a * s for a, s in zip(numerators, signs)) == denominator


@check
def four_hit_fit():
    # Line x = 2048*20 + 1800 + 300 z, offset 2560 units after the reference
    # of crossing 100 - 38. Sides + + - +, combination 4 (D = 14): N = 35840,
    # delta = 35840 * 4681 >> 16 = 2559, t = 2559 * 256 >> 10 = 639,
    # X = 100 - 38 + (655 >> 5) = 82. Drifts 1801, 53, 1697, 653, so
    # x_first = 1801 and x_last = 2048 + 653 = 2701.
    core = MtfCore([])
    candidate = Candidate(
        crossing=100, station=2, superlayer=1, anchor_wire=20, mask=0xF,
        offset=[0, 1, 2, 1], position=[4360, 2612, 4256, 3212],
        anchor_cycle=0, hits=4,
    )
    segment = core.fit(candidate)
    assert segment.combination == 4
    assert segment.crossing == 82
    assert segment.position == 40960 + 2251
    assert segment.slope == 900
    assert segment.hits == 4
    assert (segment.station, segment.superlayer) == (2, 1)


@check
def three_hit_fit():
    # The same line without layer 3. Combinations 3 (- - +) and 4 (+ + -)
    # share delta = 5120 * 32768 >> 16 = 2560, t = 640 and key 0, and the
    # lower index is kept. Combinations 1 and 2 give negative drifts. With
    # signs - - +: x_first = -1800, x_last = 4096 + 1696 = 5792, position
    # 40960 + 1996, slope 3 * 7592 >> 1 = 11388.
    core = MtfCore([])
    candidate = Candidate(
        crossing=100, station=0, superlayer=0, anchor_wire=20, mask=0x7,
        offset=[0, 1, 2, 0], position=[4360, 2612, 4256, 0],
        anchor_cycle=0, hits=3,
    )
    segment = core.fit(candidate)
    assert segment.combination == 3
    assert segment.crossing == 82
    assert segment.position == 40960 + 1996
    assert segment.slope == 11388
    assert segment.hits == 3


@check
def fit_phase_rounding():
    # The 4-hit line with FIT_PHASE 20: t - 20 + 16 = 635, 635 >> 5 = 19.
    core = MtfCore([(0x014, 20)])
    candidate = Candidate(
        crossing=100, station=2, superlayer=1, anchor_wire=20, mask=0xF,
        offset=[0, 1, 2, 1], position=[4360, 2612, 4256, 3212],
        anchor_cycle=0, hits=4,
    )
    assert core.fit(candidate).crossing == 81


@check
def fit_reject():
    # Drifts in [0, 2048] need delta <= 100 and delta >= 9000 - 2048 at once.
    core = MtfCore([])
    candidate = Candidate(
        crossing=100, station=0, superlayer=0, anchor_wire=20, mask=0xF,
        offset=[0, 0, 0, 0], position=[100, 9000, 100, 9000],
        anchor_cycle=0, hits=4,
    )
    assert core.fit(candidate) is None


# ----------------------------------------------------------------------------
# Drift, buffers and builder
# ----------------------------------------------------------------------------

@check
def rebased_partner():
    # VDRIFT 300. Cycle 150 is phase 0 of crossing 50. Anchor at cycle 150:
    # dt = 1285 - 32 * 12 = 901, p = 901 * 300 >> 6 = 4223. Layer 2 at
    # cycle 152: dt = 916, p = 4293. Layer 1 at cycle 159 (crossing 53):
    # dt = 1447 - 480 = 967, p = 4532, rebased by (3 * 300) >> 1 = 450 to
    # 4982. Anchor slot 220, candidate in the builder queue after cycle 222.
    core = MtfCore([(ADDRESS_DRIFT_VELOCITY, 300), (ADDRESS_CONTROL, 1)])
    words = {
        150: {1: hit_word(0, 0, 10, 1285)},
        152: {1: hit_word(0, 2, 10, 1300)},
        159: {1: hit_word(0, 1, 10, 1447)},
    }
    run(core, 222, words)
    assert not core.builder_queues[1]
    core.step([0] * 4, [0] * 4, 0)
    candidate = core.builder_queues[1][0]
    assert candidate.crossing == 50
    assert candidate.anchor_wire == 20
    assert candidate.mask == 0x7
    assert candidate.offset[:3] == [0, 1, 0]
    assert candidate.position[:3] == [4223, 4982, 4293]
    assert candidate.anchor_cycle == 220


@check
def drift_window_and_format():
    # Crossing 50: a time in crossing 27 (age 23) and one in crossing 51
    # are outside the window, crossing 28 (age 22) and 50 are inside.
    core = MtfCore([(ADDRESS_CONTROL, 1)])
    words = {
        150: {0: hit_word(0, 0, 10, 32 * 27 + 31)},
        151: {0: hit_word(0, 0, 12, 32 * 28)},
        152: {0: hit_word(0, 0, 14, 32 * 51)},
        153: {0: hit_word(0, 0, 16, 32 * 50 + 31)},
        154: {0: hit_word(0, 0, 96, 1000)},
        155: {0: hit_word(0, 0, 10, 1000) | 1 << 31},
        156: {0: hit_word(0, 0, 10, 114048)},
    }
    run(core, 160, words)
    assert core.count["window"] == 2
    assert core.count["malformed"] == 3
    stored = [hit for hit in core.hitbuf[0] if hit is not None]
    assert sorted(hit.wire for hit in stored) == [24, 32]

    # Before alignment and in the aligning cycle: discarded, not counted
    core = MtfCore([(ADDRESS_CONTROL, 1)])
    run(core, 20, {5: {0: hit_word(0, 0, 96, 0)}, 10: {0: hit_word(0, 0, 96, 0)}}, syncs=(10,))
    assert core.count["malformed"] == 0


@check
def buffer_capacity():
    # Seventeen hits of one superlayer in consecutive cycles: the last finds
    # 16 stored hits in its 66 preceding port cycles.
    core = MtfCore([(ADDRESS_CONTROL, 1)])
    words = {300 + k: {2: hit_word(1, k % 4, 2 * k + 1, 3000)} for k in range(17)}
    run(core, 330, words)
    assert core.count["buffer_full"] == 1
    assert all(hit is not None for hit in core.hitbuf[5])


# ----------------------------------------------------------------------------
# Linker, momentum and timebase
# ----------------------------------------------------------------------------

def window_bounds(*bounds):
    word = 0
    for index, (low, high) in enumerate(bounds):
        word |= (low | high << 5) << (10 * index)
    return word


@check
def window_match():
    # Lane 0, segment at bin 5 with slope 300: address 8 << 5 | 5 = 261.
    # Its window accepts bins 4-6 of station 1 (segment 1 at bin 6 matches),
    # 10-12 of station 2 (no match) and 4-5 of station 3 (bin 5 matches).
    # Mask 1011, partner station 1, bend (1000 - 300) >> 8 = 2, class 101,
    # momentum address 5 << 6 | 2 = 322. Lane 1 (segment 1) and lane 3 match
    # station 0 alone: lane 1 bend (1000 - 300) >> 8 = 2, class 001, address
    # 66, lane 3 bend (-200 - 300) >> 8 = -2, class 001, address 126. Both
    # are copies of the lane 0 track. Lane 2 matches nothing.
    writes = [
        (WINDOW_BASE + 4 * 261, window_bounds((4, 6), (10, 12), (4, 5))),
        (WINDOW_BASE + 0x800 + 4 * (8 << 5 | 9), 0),
        (WINDOW_BASE + 0x800 + 4 * (8 << 5 | 6), window_bounds((5, 5), (0, 0), (0, 0))),
        (WINDOW_BASE + 0x1000 + 4 * (8 << 5 | 5), 0),
        (WINDOW_BASE + 0x1800 + 4 * (7 << 5 | 5), window_bounds((5, 5), (0, 0), (0, 0))),
        (MOMENTUM_BASE + 4 * 322, 200 | 1 << 9 | 9 << 10),
        (MOMENTUM_BASE + 0x800 + 4 * 66, 201 | 9 << 10),
        (MOMENTUM_BASE + 0x1800 + 4 * 126, 203 | 9 << 10),
    ]
    core = MtfCore(writes)
    segments = [
        [StationSegment(5 * 16384 + 100, 300, 8), None],
        [StationSegment(9 * 16384, 0, 8), StationSegment(6 * 16384 + 5, 1000, 4)],
        [StationSegment(5 * 16384, 0, 8), None],
        [StationSegment(5 * 16384, -200, 8), None],
    ]
    tracks = core.linker(1234, segments)
    assert [(t.station, t.segment, t.mask, t.index, t.pt) for t in tracks] == [
        (0, 0, 0b1011, (0, 1, 0, 0), 200),
        (1, 1, 0b0011, (0, 1, 0, 0), 201),
        (3, 0, 0b1001, (0, 0, 0, 0), 203),
    ]
    expected = (
        1234 << 52 | 0 << 50 | 0b1011 << 46 | 200 << 37 | 1 << 36 | 9 << 32
        | (5 * 16384 + 100) << 13 | 300
    )
    assert tracks[0].word() == expected
    assert core.momentum_select(10, tracks, second_of(segments)) == [tracks[0]]
    assert core.pending_tracks == {22: expected}

    # An unwritten word is an error
    segments[2][0] = StationSegment(7 * 16384, 0, 8)
    try:
        core.linker(1234, segments)
    except UnwrittenWord:
        pass
    else:
        raise AssertionError("unwritten window word read without error")


@check
def track_order_and_slope_clamp():
    # Quality first, then pT, then lane. The slope field is clamped to 13
    # bits. No track holds the reporting segment of another.
    core = MtfCore([])
    tracks = [
        Track(7, 1, 0, 0b0110, 100, 0, 5, 1000, 5000, (0, 0, 1, 0)),
        Track(7, 0, 1, 0b0011, 300, 0, 5, 2000, -5000, (1, 1, 0, 0)),
        Track(7, 0, 0, 0b0011, 300, 1, 5, 3000, 0, (0, 1, 0, 0)),
        Track(7, 2, 0, 0b1100, 50, 0, 6, 4000, 0, (0, 0, 0, 0)),
    ]
    assert len(core.momentum_select(10, tracks, second_held(tracks))) == 4
    assert core.pending_tracks[22] == tracks[3].word()
    assert core.pending_tracks[23] == tracks[2].word()
    assert 24 not in core.pending_tracks
    assert tracks[0].word() & 0x1FFF == 4095
    assert tracks[1].word() & 0x1FFF == 0x1000


# ----------------------------------------------------------------------------
# Revision 1.1: every lane, partner, class and copy removal
# ----------------------------------------------------------------------------

def segment_at(position_bin, slope=0):
    return StationSegment(position_bin * 16384 + 4096, slope, 8)


def table_write(base, lane, address, data):
    return (base + TABLE_STRIDE * lane + 4 * address, data)


def near_window(lane, address, wide=None):
    """Bin of the own segment plus or minus one in every field, and from two
    below for the fields named in wide."""
    position_bin = address & 0x1F
    word = 0
    for field in range(3):
        low = position_bin - (2 if wide and field in wide else 1)
        word |= (max(low, 0) | min(position_bin + 1, 31) << 5) << (10 * field)
    return word


def momentum_tag(lane, address):
    return (address << 2 | lane) & 0x1FF | 8 << 10


def reporting(tracks):
    return [(t.station, t.segment) for t in tracks]


@check
def lane_three_one_way():
    # Stations 2 and 3 at bin 10. Window 2 is empty, window 3 (slope bin 9)
    # takes bins 9-11 of station 2, so lane 3 alone reports. Partner below,
    # bend = slope 3 - slope 2 = (2000 - 600) >> 8 = 5, class 100 (station 2
    # is field 2 of lane 3), momentum 3 address 4 << 6 | 5 = 261.
    writes = [
        table_write(WINDOW_BASE, 2, 8 << 5 | 10, 0),
        table_write(WINDOW_BASE, 3, 9 << 5 | 10, window_bounds((0, 0), (0, 0), (9, 11))),
        table_write(MOMENTUM_BASE, 3, 261, 77 | 1 << 9 | 11 << 10),
    ]
    core = MtfCore(writes)
    segments = [[None, None], [None, None], [segment_at(10, 600), None], [segment_at(10, 2000), None]]
    tracks = core.linker(400, segments)
    assert [(t.station, t.mask, t.partner, t.address) for t in tracks] == [(3, 0b1100, 2, 261)]
    core.momentum_select(10, tracks, second_of(segments))
    assert core.pending_tracks == {22: tracks[0].word()}
    assert (tracks[0].word() >> 32) & 0x3FFF == 11 | 1 << 4 | 77 << 5
    assert (tracks[0].word() >> 50) & 3 == 3

    # Negative bend rounds towards minus infinity: (300 - 600) >> 8 = -2,
    # address 4 << 6 | 62 = 318
    segments[3][0] = segment_at(10, 300)
    writes[1] = table_write(WINDOW_BASE, 3, 8 << 5 | 10, window_bounds((0, 0), (0, 0), (9, 11)))
    writes[2] = table_write(MOMENTUM_BASE, 3, 318, 5)
    assert [t.address for t in MtfCore(writes).linker(400, segments)] == [318]

    # Clamp at 31: (16000 + 16000) >> 8 = 125
    segments[2][0] = segment_at(10, -16000)
    segments[3][0] = segment_at(10, 16000)
    writes = [
        table_write(WINDOW_BASE, 2, 0 << 5 | 10, 0),
        table_write(WINDOW_BASE, 3, 15 << 5 | 10, window_bounds((0, 0), (0, 0), (9, 11))),
        table_write(MOMENTUM_BASE, 3, 4 << 6 | 31, 5),
    ]
    assert [t.address for t in MtfCore(writes).linker(400, segments)] == [4 << 6 | 31]


@check
def class_and_partner():
    # Hand-worked class bits (fields are the other stations in increasing
    # order) and partners (lowest matched above, else highest below). The
    # lane named first matches the stations listed, every other lane's
    # window is empty.
    expected = [
        (0, (1,), 0b001, 1),
        (0, (3,), 0b100, 3),
        (0, (1, 2, 3), 0b111, 1),
        (1, (0,), 0b001, 0),
        (1, (2,), 0b010, 2),
        (1, (0, 3), 0b101, 3),
        (2, (3,), 0b100, 3),
        (2, (0, 1), 0b011, 1),
        (2, (0, 1, 3), 0b111, 3),
        (3, (0,), 0b001, 0),
        (3, (1, 2), 0b110, 2),
        (3, (0, 1, 2), 0b111, 2),
    ]
    for lane, stations, track_class, partner in expected:
        def window(station, address, lane=lane):
            return near_window(station, address) if station == lane else 0
        core = MtfCore([], window_source=window, momentum_source=momentum_tag)
        segments = [[None, None] for _ in range(4)]
        for station in (lane,) + stations:
            segments[station][0] = segment_at(12)
        tracks = core.linker(5, segments)
        assert len(tracks) == 1, (lane, stations)
        track = tracks[0]
        assert track.station == lane and track.partner == partner, (lane, stations, track)
        assert track.address >> 6 == track_class, (lane, stations, track.address)
        assert track.mask == sum(1 << s for s in (lane,) + stations)
        assert track.pt == (track.address << 2 | lane) & 0x1FF


@check
def partner_both_sides():
    # Lane 1 with stations 0 and 3 matched reads its table for the pair with
    # station 3: bend (3000 - 1000) >> 8 = 7, class 101, address 327. The
    # pair with station 0 would give bend (1000 - 0) >> 8 = 3. Lanes 0 and 3
    # read empty windows. Lane 3 with stations 1 and 2 matched takes station
    # 2, the highest below: bend (900 - 100) >> 8 = 3, class 110, address
    # 387, where station 1 would give (900 - 1000) >> 8 = -1.
    writes = [
        table_write(WINDOW_BASE, 0, 8 << 5 | 12, 0),
        table_write(WINDOW_BASE, 1, 8 << 5 | 12, window_bounds((11, 13), (11, 13), (11, 13))),
        table_write(WINDOW_BASE, 3, 10 << 5 | 12, 0),
        table_write(MOMENTUM_BASE, 1, 327, 90 | 9 << 10),
    ]
    core = MtfCore(writes)
    segments = [[segment_at(12, 0), None], [segment_at(12, 1000), None], [None, None], [segment_at(12, 3000), None]]
    tracks = core.linker(6, segments)
    assert [(t.station, t.mask, t.partner, t.address, t.pt) for t in tracks] == [(1, 0b1011, 3, 327, 90)]

    writes = [
        table_write(WINDOW_BASE, 1, 8 << 5 | 12, 0),
        table_write(WINDOW_BASE, 2, 8 << 5 | 12, 0),
        table_write(WINDOW_BASE, 3, 8 << 5 | 12, window_bounds((11, 13), (11, 13), (11, 13))),
        table_write(MOMENTUM_BASE, 3, 387, 91 | 9 << 10),
    ]
    core = MtfCore(writes)
    segments = [[None, None], [segment_at(12, 1000), None], [segment_at(12, 100), None], [segment_at(12, 900), None]]
    tracks = core.linker(6, segments)
    assert [(t.station, t.mask, t.partner, t.address, t.pt) for t in tracks] == [(3, 0b1110, 2, 387, 91)]


@check
def chain_wrong_pairing_stations_0_1():
    # A = (0.0, 1.0) at bins 5 and 5, B = (0.1, 1.1) at bins 6 and 7, plus or
    # minus one bin windows. Lane 0 for 0.1 takes 1.0, the first segment in
    # its window. T00 and T10 are copies, T01 holds T10 one way and T11
    # holds T01 one way, so T10 and T11 remove nothing. Kept: T00 and T01.
    core = MtfCore([], window_source=near_window, momentum_source=momentum_tag)
    segments = [[segment_at(5), segment_at(6)], [segment_at(5), segment_at(7)], [None, None], [None, None]]
    tracks = core.linker(8, segments)
    assert [(t.station, t.segment, t.index) for t in tracks] == [
        (0, 0, (0, 0, 0, 0)),
        (0, 1, (1, 0, 0, 0)),
        (1, 0, (0, 0, 0, 0)),
        (1, 1, (1, 1, 0, 0)),
    ]
    kept = core.momentum_select(10, tracks, second_of(segments))
    assert reporting(kept) == [(0, 0), (0, 1)]
    assert sorted(core.pending_tracks) == [22, 23]
    assert {core.pending_tracks[22], core.pending_tracks[23]} == {tracks[0].word(), tracks[1].word()}


@check
def chain_wrong_pairing_stations_2_3():
    # A in stations 0, 1 and 2 at bin 10, B in station 2 at bin 8 (so 2.0)
    # and station 3 at bin 7. Lane 0 reaches two bins below in station 2
    # and takes B's 2.0. T00 {0.0 1.0 2.0}, T10 {1.0 0.0 2.1},
    # T20 {2.0 3.0}, T21 {2.1 0.0 1.0}, T30 {3.0 2.0}. T20 and T21 are one
    # way to T00 and remove nothing, so T30 stays. Kept: T00 and T30.
    def window(lane, address):
        return near_window(lane, address, wide=(1,) if lane == 0 else None)
    core = MtfCore([], window_source=window, momentum_source=momentum_tag)
    segments = [[segment_at(10), None], [segment_at(10), None], [segment_at(8), segment_at(10)], [segment_at(7), None]]
    tracks = core.linker(9, segments)
    assert [(t.station, t.segment, t.mask) for t in tracks] == [
        (0, 0, 0b0111), (1, 0, 0b0111), (2, 0, 0b1100), (2, 1, 0b0111), (3, 0, 0b1100),
    ]
    assert tracks[0].index == (0, 0, 0, 0) and tracks[1].index == (0, 0, 1, 0)
    kept = core.momentum_select(10, tracks, second_of(segments))
    assert reporting(kept) == [(0, 0), (3, 0)]
    assert {core.pending_tracks[22], core.pending_tracks[23]} == {tracks[0].word(), tracks[4].word()}


@check
def removal_by_removed_tracks():
    # T0 {0.0 1.0}, T2 {1.0 0.0 2.0}, T4 {2.0 3.0}, T6 {3.0 2.0}. T2 is a
    # copy of T0, so it is removed but can remove. T2 holds T4 one way, so T4
    # is removed and can remove nothing, although T2 is itself removed. T6
    # is a copy of T4 alone. T4's only remover T2 is removed by rule 2, so
    # rule 3 passes nothing on, and rule 4 spares T6 because T4 is removed.
    # Kept: T0 and T6.
    core = MtfCore([])
    tracks = [
        Track(3, 0, 0, 0b0011, 10, 0, 8, 100, 0, (0, 0, 0, 0)),
        Track(3, 1, 0, 0b0111, 20, 0, 8, 100, 0, (0, 0, 0, 0)),
        Track(3, 2, 0, 0b1100, 30, 0, 8, 200, 0, (0, 0, 0, 0)),
        Track(3, 3, 0, 0b1100, 40, 0, 8, 200, 0, (0, 0, 0, 0)),
    ]
    kept = core.momentum_select(10, tracks, second_held(tracks))
    assert reporting(kept) == [(0, 0), (3, 0)]
    assert core.pending_tracks == {22: tracks[3].word(), 23: tracks[0].word()}


@check
def lane_order_of_removal():
    # A four-station muon whose tables give 8, 9, 12 and 20 GeV (codes 16,
    # 18, 24 and 40) at equal quality from lanes 0 to 3. Removal runs in
    # lane order, so the lane 0 word leaves alone.
    pt = (16, 18, 24, 40)
    core = MtfCore([], window_source=near_window, momentum_source=lambda lane, address: pt[lane] | 12 << 10)
    segments = [[segment_at(7, 100 * s), None] for s in range(4)]
    tracks = core.linker(11, segments)
    assert [(t.station, t.mask, t.pt) for t in tracks] == [(s, 0b1111, pt[s]) for s in range(4)]
    kept = core.momentum_select(10, tracks, second_of(segments))
    assert reporting(kept) == [(0, 0)]
    assert core.pending_tracks == {22: tracks[0].word()}

    # Entry order is 2 * lane + segment. A = (0.0, 1.1), B = (0.1, 1.0):
    # T01 and T10 are copies, and so are T00 and T11. The lane 1 copies have
    # the higher pT, the lane 0 tracks are kept.
    core = MtfCore([])
    tracks = [
        Track(4, 0, 0, 0b0011, 16, 0, 12, 100, 0, (0, 1, 0, 0)),
        Track(4, 0, 1, 0b0011, 16, 0, 12, 900, 0, (1, 0, 0, 0)),
        Track(4, 1, 0, 0b0011, 40, 0, 12, 300, 0, (1, 0, 0, 0)),
        Track(4, 1, 1, 0b0011, 40, 0, 12, 700, 0, (0, 1, 0, 0)),
    ]
    kept = core.momentum_select(10, tracks, second_held(tracks))
    assert reporting(kept) == [(0, 0), (0, 1)]
    assert core.pending_tracks == {22: tracks[0].word(), 23: tracks[1].word()}


@check
def timebase_rules():
    # Align at cycle 5, the orbit starts again at cycle 5 + 10692. A pulse
    # there is silent, a pulse at cycle 100 realigns with SYNC_MISPLACED, and
    # no pulse at cycle 100 + 10692 sets SYNC_MISSING.
    core = MtfCore([])
    run(core, 6, syncs=(5,))
    assert core.timebase.aligned and (core.timebase.crossing, core.timebase.phase) == (0, 1)
    assert core.status() == 1

    core = MtfCore([])
    run(core, 5 + 10692 + 1, syncs=(5, 5 + 10692))
    assert core.status() == 1

    core = MtfCore([])
    run(core, 101, syncs=(5, 100))
    assert core.status() == 3
    assert (core.timebase.crossing, core.timebase.phase) == (0, 1)
    for _ in range(10692 - 1):
        core.step([0] * 4, [0] * 4, 0)
    assert core.status() == 3
    core.step([0] * 4, [0] * 4, 0)
    assert core.status() == 7
    assert (core.timebase.crossing, core.timebase.phase) == (0, 1)


# ----------------------------------------------------------------------------
# Removal of copies: worked cases and copies of one muon
# ----------------------------------------------------------------------------

def listed(*entries):
    """Tracks of one crossing, each given by the segments that it holds, its
    reporting segment first, as in "1.0 0.0 2.1"."""
    tracks = []
    for text in entries:
        held = [tuple(int(part) for part in item.split(".")) for item in text.split()]
        station, segment = held[0]
        mask = 0
        index = [0] * 4
        for other, k in held:
            mask |= 1 << other
            index[other] = k
        tracks.append(Track(5, station, segment, mask, 10 + len(tracks), 0, 8, 1000 * len(tracks), 0, tuple(index)))
    return tracks


def kept_of(*entries, second=None):
    """Reporting segments of the tracks kept. second lists the stations
    with a segment 1, by default those where a track holds one."""
    core = MtfCore([])
    tracks = listed(*entries)
    present = second_held(tracks) if second is None else tuple(s in second for s in range(4))
    kept = core.momentum_select(10, tracks, present)
    assert sorted(core.pending_tracks.values()) == sorted(t.word() for t in kept[:2])
    return reporting(kept)


@check
def worked_cases():
    # Cases 1 to 4 of the removal of copies, each muon kept once
    assert kept_of(
        "0.0 1.0 2.0 3.0", "1.0 0.0 2.0 3.0", "2.0 0.0 1.0 3.0", "3.0 0.0 1.0 2.0",
    ) == [(0, 0)]
    assert kept_of("3.0 2.0") == [(3, 0)]
    assert kept_of("0.0 1.0", "0.1 1.0", "1.0 0.0", "1.1 0.1") == [(0, 0), (0, 1)]

    # Case 4: T3.0 is a copy of T2.0 alone, which T0.0 removed. T2.0 does
    # not hold 0.0, and station 2 has a segment 1, so T3.0 stays
    assert kept_of("0.0 1.0 2.0", "1.0 0.0 2.1", "2.0 3.0", "2.1 0.0 1.0", "3.0 2.0") == [(0, 0), (3, 0)]


@check
def removal_passed_on():
    # Rule 3 (a): T1.1 holds 0.1 of its remover T0.1, and no other track
    # holds 0.1, so its copy T2.0 goes with it
    assert kept_of("0.0 1.0", "0.1 1.0", "1.0 0.0", "1.1 0.1 2.0", "2.0 1.1") == [(0, 0), (0, 1)]

    # Rule 3 (b): T0.0 holds 1.0 of T1.0, the only segment of station 1
    assert kept_of("0.0 1.0", "1.0 2.0", "2.0 1.0") == [(0, 0)]

    # One muon whose lane 0 window takes 1.0 and 2.0, lane 1's 0.0, lane 2's
    # 3.0 and lane 3's nothing
    assert kept_of("0.0 1.0 2.0", "1.0 0.0", "2.0 3.0") == [(0, 0)]

    # Muons A (0.0, 1.0) and B (1.1, 2.0), with 0.0 in lane 1's window for
    # 1.1. T0.0 removes T1.1, which holds 0.0, but T1.0 also holds 0.0 and
    # holds 1.0 where T1.1 holds 1.1, so B's copy T2.0 stays
    assert kept_of("0.0 1.0", "1.0 0.0", "1.1 0.0 2.0", "2.0 1.1") == [(0, 0), (2, 0)]

    # Chain 3 of the wrong pairings: A (0.0, 1.0), B (2.0, 3.0), lane 1
    # takes 2.0. T2.0's remover T1.0 is removed by rule 2 itself, so
    # nothing passes on to T3.0
    assert kept_of("0.0 1.0", "1.0 0.0 2.0", "2.0 3.0", "3.0 2.0") == [(0, 0), (3, 0)]


@check
def lane1_pairing_layouts():
    # A muon alone in station 1 gives 1.0, so muon A is 1.1 and one of 2.0
    # and 2.1, muon B the other and 3.0. Lane 1's window for 1.1 takes B's
    # station 2 segment. T1.1 removes B's lane 2 copy one way, and T3.0
    # stays in all four layouts, because T1.1 holds B's segment and station
    # 2 has two. Where lane 2's window for A's segment is closed, A's lane 2
    # track is missing.
    second = (1, 2)
    assert kept_of("1.1 2.0", "2.0 3.0", "2.1 1.1", "3.0 2.0", second=second) == [(1, 1), (3, 0)]
    assert kept_of("1.1 2.0", "2.0 3.0", "3.0 2.0", second=second) == [(1, 1), (3, 0)]
    assert kept_of("1.1 2.1", "2.0 1.1", "2.1 3.0", "3.0 2.1", second=second) == [(1, 1), (3, 0)]
    assert kept_of("1.1 2.1", "2.1 3.0", "3.0 2.1", second=second) == [(1, 1), (3, 0)]

    # The same tracks with one segment in station 2 are one muon in
    # stations 1 to 3
    assert kept_of("1.1 2.0", "2.0 3.0", "3.0 2.0", second=(1,)) == [(1, 1)]


@check
def copy_of_lone_track():
    # Rule 4: windows of lane 0 take 1.0 alone, lane 1 2.0, lane 2 3.0 and
    # lane 3 2.0. T1.0 holds 2.0 one way, so T2.0 cannot remove, and no
    # track that can remove is related to it. T3.0, its copy, is removed.
    assert kept_of("0.0 1.0", "1.0 2.0", "2.0 3.0", "3.0 2.0") == [(0, 0), (2, 0)]


CLOSED_FIELD = (31, 0)


def chain_quality(lane, address):
    bend = address & 0x3F
    if bend >= 32:
        bend -= 64
    quality = 15 if lane == 2 else 10 if lane == 0 and bend <= -4 else 1
    return 100 | quality << 10


@check
def copies_lane_chain():
    # Muon A at 0.0 (bin 3) and 1.0 (bin 5), slope bin 8; muon B at 0.1
    # (bin 10), 1.1 (bin 12) and 2.0 (bin 14), slope bin 10. T0.1 holds 1.0,
    # and its bend (300 - 2500) >> 8 = -9 gives quality 10. T0.1 removes
    # T1.1 one way, and T2.0, related both ways to T1.1 alone, goes with it
    # because T1.1 holds 0.1. Kept: T0.1 (B) first, then T0.0 (A).
    closed = CLOSED_FIELD
    writes = [
        table_write(WINDOW_BASE, 0, 8 << 5 | 3, window_bounds((5, 5), closed, closed)),
        table_write(WINDOW_BASE, 0, 10 << 5 | 10, window_bounds((5, 5), closed, closed)),
        table_write(WINDOW_BASE, 1, 8 << 5 | 5, window_bounds((3, 3), closed, closed)),
        table_write(WINDOW_BASE, 1, 10 << 5 | 12, window_bounds((10, 10), (14, 14), closed)),
        table_write(WINDOW_BASE, 2, 10 << 5 | 14, window_bounds(closed, (12, 12), closed)),
    ]
    core = MtfCore(writes, momentum_source=chain_quality)
    segments = [
        [segment_at(3, 300), segment_at(10, 2500)],
        [segment_at(5, 300), segment_at(12, 2500)],
        [segment_at(14, 2500), None],
        [None, None],
    ]
    tracks = core.linker(12, segments)
    assert [(t.station, t.segment, t.mask, t.index) for t in tracks] == [
        (0, 0, 0b0011, (0, 0, 0, 0)),
        (0, 1, 0b0011, (1, 0, 0, 0)),
        (1, 0, 0b0011, (0, 0, 0, 0)),
        (1, 1, 0b0111, (1, 1, 0, 0)),
        (2, 0, 0b0110, (0, 1, 0, 0)),
    ]
    kept = core.momentum_select(10, tracks, second_of(segments))
    assert reporting(kept) == [(0, 0), (0, 1)]
    assert core.pending_tracks == {22: tracks[1].word(), 23: tracks[0].word()}
    assert [t.quality for t in kept] == [1, 10]


@check
def copies_one_muon():
    # One muon at 0.0, 1.0 and 2.0 (bins 5, 11 and 18). Lane 0 takes station
    # 1, lane 1 station 2 and lane 2 station 1. T0.0 removes T1.0 one way,
    # and T2.0 goes with T1.0 because T0.0 holds 1.0, the only segment of
    # station 1. Kept: T0.0 alone.
    closed = CLOSED_FIELD
    writes = [
        table_write(WINDOW_BASE, 0, 8 << 5 | 5, window_bounds((10, 12), closed, closed)),
        table_write(WINDOW_BASE, 1, 8 << 5 | 11, window_bounds(closed, (17, 19), closed)),
        table_write(WINDOW_BASE, 2, 8 << 5 | 18, window_bounds(closed, (10, 12), closed)),
    ]
    core = MtfCore(writes, momentum_source=momentum_tag)
    segments = [[segment_at(5, 300), None], [segment_at(11, 300), None], [segment_at(18, 300), None], [None, None]]
    tracks = core.linker(13, segments)
    assert [(t.station, t.mask) for t in tracks] == [(0, 0b0011), (1, 0b0110), (2, 0b0110)]
    kept = core.momentum_select(10, tracks, second_of(segments))
    assert reporting(kept) == [(0, 0)]
    assert core.pending_tracks == {22: tracks[0].word()}


@check
def one_muon_as_two():
    # One muon in all four stations (bins 3, 7, 12 and 16). Lane 0 takes 1.0
    # and 2.0, lane 1 takes 0.0, lane 2 takes 3.0 and lane 3 nothing. T0.0
    # removes T1.0 both ways and T2.0 one way. One word, T0.0.
    closed = CLOSED_FIELD
    writes = [
        table_write(WINDOW_BASE, 0, 8 << 5 | 3, window_bounds((7, 7), (12, 12), closed)),
        table_write(WINDOW_BASE, 1, 8 << 5 | 7, window_bounds((3, 3), closed, closed)),
        table_write(WINDOW_BASE, 2, 8 << 5 | 12, window_bounds(closed, closed, (16, 16))),
        table_write(WINDOW_BASE, 3, 8 << 5 | 16, window_bounds(closed, closed, closed)),
    ]
    core = MtfCore(writes, momentum_source=momentum_tag)
    segments = [[segment_at(b, 300), None] for b in (3, 7, 12, 16)]
    tracks = core.linker(14, segments)
    assert [(t.station, t.mask) for t in tracks] == [(0, 0b0111), (1, 0b0011), (2, 0b1100)]
    kept = core.momentum_select(10, tracks, second_of(segments))
    assert reporting(kept) == [(0, 0)]
    assert core.pending_tracks == {22: tracks[0].word()}


# ----------------------------------------------------------------------------
# Station segments of two muons
# ----------------------------------------------------------------------------

def stored(core, crossing, station, superlayer, positions):
    slots = core.store[2 * station + superlayer]
    for slot, position in enumerate(positions):
        slots[slot] = Segment(crossing, station, superlayer, position, 200 + position % 7, 4)


def wide_window(lane, address):
    return window_bounds((0, 31), (0, 31), (0, 31))


@check
def station_segment_of_one_muon():
    # Station 0: A (bin 4) and B (bin 14) in superlayer 0, B alone in
    # superlayer 1. Station 1: A and B in both. Every window takes every
    # bin. B's superlayer 1 segment is nearer B's superlayer 0 segment, so
    # station segment 0 is A's alone and 1 is B's of both superlayers, and
    # a word carries A's position.
    core = MtfCore([], window_source=wide_window, momentum_source=momentum_tag)
    a = 4 * 16384 + 4096
    b = 14 * 16384 + 4096
    stored(core, 60, 0, 0, [b, a])
    stored(core, 60, 0, 1, [b + 300])
    stored(core, 60, 1, 0, [a + 100, b + 100])
    stored(core, 60, 1, 1, [a + 200, b + 200])
    core.segstore_readout(10, 60)
    _, segments, tracks, kept = core.selections[-1]
    assert [(g.position, g.quality) for g in segments[0]] == [(a, 4), ((b + b + 300) >> 1, 8)]
    assert [(g.position, g.quality) for g in segments[1]] == [(a + 150, 8), (b + 150, 8)]
    assert segments[0][1].slope == ((200 + b % 7) + (200 + (b + 300) % 7)) >> 1
    assert sorted(word >> 13 & 0x7FFFF for word in core.pending_tracks.values()) == [a, (b + b + 300) >> 1]
    assert all(slot is None or slot.free_from == 11 for slots in core.store for slot in slots)

    # Two in superlayer 1 and one in superlayer 0: the single one goes with
    # the nearer, the lower one on a tie (2c = a + b)
    first = Segment(0, 0, 0, 150000, 0, 3)
    low = Segment(0, 0, 1, 100000, 0, 4)
    high = Segment(0, 0, 1, 200000, 0, 4)
    assert pair_superlayers([first], [low, high]) == [(first, low), (None, high)]
    first.position = 150001
    assert pair_superlayers([first], [low, high]) == [(None, low), (first, high)]
    assert pair_superlayers([low, high], [first]) == [(low, None), (high, first)]
    first.position = 120000
    assert pair_superlayers([low, high], [first]) == [(low, first), (high, None)]
    assert pair_superlayers([low, high], [low, high]) == [(low, low), (high, high)]
    assert pair_superlayers([], [high]) == [(None, high), (None, None)]


def read_station(first, second):
    """Station 0 read out with superlayer segments at the given positions,
    beside one segment in station 1 so that every station segment gives a
    track. Position and quality of station 0's segments, and the core."""
    core = MtfCore([], window_source=wide_window, momentum_source=momentum_tag)
    stored(core, 60, 0, 0, first)
    stored(core, 60, 0, 1, second)
    stored(core, 60, 1, 0, [300000])
    core.segstore_readout(10, 60)
    _, segments, _, _ = core.selections[-1]
    return [g and (g.position, g.quality) for g in segments[0]], core


def pairing_drops(core):
    assert core.count["store_drop"] == core.store_drops["pairing"]
    assert not any(core.unspecified.values()), core.unspecified
    return core.store_drops["pairing"]


@check
def pairing_distance():
    # Positions in adjacent bins are averaged, 32767 apart at most, and
    # positions two bins apart split, 16385 apart at least, either way
    # round. A split of one segment in each superlayer keeps superlayer 0
    # in station segment 0, also where superlayer 1 lies lower.
    a = 10 * 16384 + 4096
    assert read_station([a], [a + 300])[0] == [(a + 150, 8), None]
    low = 10 * 16384
    high = 11 * 16384 + 16383
    assert read_station([low], [high])[0] == [((low + high) >> 1, 8), None]
    assert read_station([high], [low])[0] == [((low + high) >> 1, 8), None]
    low = 10 * 16384 + 16383
    high = 12 * 16384
    segments, core = read_station([low], [high])
    assert segments == [(low, 4), (high, 4)] and pairing_drops(core) == 0
    segments, core = read_station([high], [low])
    assert segments == [(high, 4), (low, 4)] and pairing_drops(core) == 0
    _, _, tracks, _ = core.selections[-1]
    assert [(t.station, t.segment, t.position, t.slope) for t in tracks][:2] == [
        (0, 0, high, 200 + high % 7), (0, 1, low, 200 + low % 7)]


@check
def pairing_split_two_each():
    # Superlayer 0 holds A (bin 4) and B (bin 10), superlayer 1 A and C
    # (bin 20). A's pair is averaged, and B stands alone while C is dropped
    # and counted.
    a = 4 * 16384 + 4096
    b = 10 * 16384 + 4096
    c = 20 * 16384 + 4096
    segments, core = read_station([a, b], [a + 200, c])
    assert segments == [(a + 100, 8), (b, 4)] and pairing_drops(core) == 1

    # Superlayer 1 holds C (bin 1) and A: both pairs fail, and A and B stand
    # alone with both superlayer-1 segments dropped
    c = 1 * 16384 + 4096
    segments, core = read_station([a, b], [c, a + 200])
    assert segments == [(a, 4), (b, 4)] and pairing_drops(core) == 2

    # An averaged pair above the split one's superlayer-0 segment would
    # leave the two out of position order, which is marked as open
    core = MtfCore([], window_source=wide_window, momentum_source=momentum_tag)
    stored(core, 60, 0, 0, [100000, 101000])
    stored(core, 60, 0, 1, [120000, 200000])
    core.segstore_readout(10, 60)
    assert core.unspecified["station_order"] == 1 and core.store_drops["pairing"] == 1


@check
def pairing_split_lone():
    # Two segments in one superlayer, A (bin 4) and B (bin 10), and the lone
    # segment C of a third muon in the other. C is taken with the nearer of
    # A and B, the pair fails, and the superlayer-0 segment of the pair
    # stands alone in its station segment while the superlayer-1 one goes.
    a = 4 * 16384 + 4096
    b = 10 * 16384 + 4096
    high = 20 * 16384 + 4096
    low = 1 * 16384 + 4096
    segments, core = read_station([a, b], [high])
    assert segments == [(a, 4), (b, 4)] and pairing_drops(core) == 1
    segments, core = read_station([a, b], [low])
    assert segments == [(a, 4), (b, 4)] and pairing_drops(core) == 1
    segments, core = read_station([high], [a, b])
    assert segments == [(a, 4), (high, 4)] and pairing_drops(core) == 1
    segments, core = read_station([low], [a, b])
    assert segments == [(low, 4), (b, 4)] and pairing_drops(core) == 1

    # The lone segment of one of the two muons is still averaged with its own
    segments, core = read_station([b + 500], [a, b])
    assert segments == [(a, 4), (b + 250, 8)] and pairing_drops(core) == 0


# ----------------------------------------------------------------------------
# Misplaced bx_sync
# ----------------------------------------------------------------------------

def line(position_bin):
    """Layer-0 position and slope of a line whose drifts are 700, 1228, 940
    and 988 in wires 8 * bin + 4 and 8 * bin + 5."""
    return (HALF_CELL * (8 * position_bin + 4) + 700, 120)


def muon(crossing, bins, missing=None):
    """Muon whose hits reach each station's link about a cycle after those
    of the station below, so that no two builders offer their first
    candidate in one cycle."""
    offsets = {(s, h): 8 * s for s in bins for h in range(2)}
    return Muon(32 * crossing - 12, {s: line(b) for s, b in bins.items()}, missing=missing or {}, offsets=offsets)


def link_words(muons, words=None):
    """Hit words of (muon, frame) pairs on their links, each in the first
    free cycle from that of its TDC time."""
    words = words or {}
    hits = sorted(
        ((frame + (3 * hit.tdc) // 32, hit.station, hit.word()) for muon, frame in muons for hit in muon.hits()),
    )
    for cycle, station, word in hits:
        start = cycle
        while station in words.get(cycle, {}):
            cycle += 1
        assert cycle - start <= 16
        words.setdefault(cycle, {})[station] = word
    return words


def stage_counts(core):
    cycle = core.cycle
    return {
        "link": sum(map(len, core.pending_writes.values())),
        "buffer": sum(
            1 for buffer in core.hitbuf for hit in buffer
            if hit is not None and (hit.free_from is None or hit.free_from > cycle)
        ),
        "builder": sum(map(len, core.pending_candidates.values())) + sum(map(len, core.builder_queues)),
        "dispatch": len(core.dispatch_queue),
        "fit": sum(1 for free in core.fit_free_from if free > cycle) + sum(map(len, core.pending_segments.values())),
        "store": sum(1 for slots in core.store for slot in slots if slot is not None and slot.free_from is None),
    }


def realigned(words, syncs, pulse, cycles, window=near_window):
    """Runs a core through a misplaced pulse and, for reference, one given
    only the hit words sampled after it. Returns both runs' words and
    counts, the stages in flight at the pulse and the old words left."""
    writes = [(ADDRESS_CONTROL, 1)]
    core = MtfCore(writes, window_source=window, momentum_source=momentum_tag)
    reference = MtfCore(writes, window_source=window, momentum_source=momentum_tag)
    after = {cycle: present for cycle, present in words.items() if cycle > pulse}
    outputs = []
    expected = []
    for cycle in range(cycles):
        present = words.get(cycle, {})
        valid = [int(s in present) for s in range(4)]
        data = [present.get(s, 0) for s in range(4)]
        if cycle == pulse:
            flight = stage_counts(core)
        trk_valid, trk_data = core.step(valid, data, int(cycle in syncs))
        if trk_valid:
            outputs.append((cycle, trk_data))
        if cycle == pulse:
            assert not any(stage_counts(core).values())
            at_pulse = core.counters()
            pending = dict(core.pending_tracks)
        present = after.get(cycle, {})
        trk_valid, trk_data = reference.step(
            [int(s in present) for s in range(4)], [present.get(s, 0) for s in range(4)], int(cycle in syncs))
        if trk_valid:
            expected.append((cycle, trk_data))
    assert core.idle() and reference.idle()
    assert not any(core.unspecified.values()), core.unspecified
    counts = [total - before for total, before in zip(core.counters(), at_pulse)]
    return outputs, expected, counts, reference.counters(), flight, pending


def words_of(outputs, first):
    return [(cycle, word) for cycle, word in outputs if cycle >= first]


@check
def realign_backward():
    # Muons of crossings 100 to 102 (3-hit groups, so that every fit meets
    # its deadline) are in the store when bx_sync comes in phase 1 of
    # crossing 160. Their keys would be read at crossings 180 to 182 of the
    # new alignment, where muons of crossings 100 and 101 now lie. After
    # the pulse every slot is free and the new muons leave alone.
    frame = 5
    pulse = frame + 3 * 160 + 1
    old = [
        (muon(100 + k, {s: b for s in range(4)}, {(s, h): (k + s + h) % 4 for s in range(4) for h in range(2)}), frame)
        for k, b in enumerate((4, 11, 18))
    ]
    new = [(muon(30, {s: 8 for s in range(4)}), pulse), (muon(100, {s: 15 for s in range(4)}), pulse)]
    words = link_words(old + new)
    outputs, expected, counts, reference, flight, pending = realigned(
        words, {frame, pulse}, pulse, pulse + 3 * 190, window=wide_window)
    assert flight == {"link": 0, "buffer": 0, "builder": 0, "dispatch": 0, "fit": 0, "store": 24}
    assert not pending and outputs == expected
    assert [(word >> 52, word >> 46 & 0xF, (word >> 13 & 0x7FFFF) >> 14) for _, word in outputs] == [
        (30, 0xF, 8), (100, 0xF, 15)]
    assert counts == reference and counts[6] == 0


@check
def realign_forward():
    # Muons of crossings 3400 to 3409 fill all 32 slots when bx_sync comes
    # in phase 1 of crossing 3472. Their keys are not read for almost an
    # orbit, and every slot must still be free for the new muons.
    frame = 5
    pulse = frame + 3 * 3472 + 1
    old = [
        (muon(3400 + 3 * k, {s: b for s in range(4)}, {(s, h): (k + s + h) % 4 for s in range(4) for h in range(2)}),
         frame)
        for k, b in enumerate((3, 8, 13, 18))
    ]
    new = [(muon(30, {s: 5 for s in range(4)}), pulse), (muon(60, {s: 16 for s in range(4)}), pulse)]
    words = link_words(old + new)
    outputs, expected, counts, reference, flight, pending = realigned(words, {frame, pulse}, pulse, pulse + 3 * 150)
    assert flight == {"link": 0, "buffer": 0, "builder": 0, "dispatch": 0, "fit": 0, "store": 32}
    assert not pending and outputs == expected
    assert [(word >> 52, word >> 46 & 0xF) for _, word in outputs] == [(30, 0xF), (60, 0xF)]
    assert counts == reference and counts[6] == 0


@check
def realign_traffic():
    # bx_sync in phase 2 of crossing 100 with hits on the links and in the
    # buffers, candidates in the builder and dispatch queues, fits running
    # and segments stored. Crossing 19 was read out five cycles before: its
    # best word leaves in phase 1 of crossing 2 with 3483, the output
    # crossing counter of the cycle before (phase 0 of crossing 2, 2 - 83),
    # and its second would leave in phase 2 and is dropped. Old hits that
    # arrive after the pulse lie outside the window.
    # Once the old words have left, words and counts are those of a core
    # that sees only the hits after the pulse.
    frame = 5
    pulse = frame + 3 * 100 + 2
    pairs = [(0, 1), (2, 3), (0, 2), (1, 3)]
    old = [(muon(4 + 14 * k, {s: 2 + 5 * k for s in pairs[k]}), frame) for k in range(4) if k != 1]
    old += [(muon(19, {1: b, 3: b}), frame) for b in (5, 16)]
    old += [(muon(69, {s: b for s in range(4)}), frame) for b in (7, 18)]
    old += [(muon(94, {0: 11, 2: 11}), frame)]
    new = [(muon(2 + 14 * k, {s: 4 + 5 * k % 18 for s in pairs[k % 4]}), pulse) for k in range(7)]
    words = link_words(old + new)
    outputs, expected, counts, reference, flight, pending = realigned(words, {frame, pulse}, pulse, pulse + 3 * 200)
    assert all(flight.values()), flight
    assert [(cycle - pulse, word >> 52) for cycle, word in sorted(pending.items())] == [(7, 19), (8, 19)]
    sent = [(cycle, word) for cycle, word in words_of(outputs, pulse + 1) if cycle < pulse + 14]
    assert sent == [(pulse + 7, pending[pulse + 7] & ((1 << 52) - 1) | 3483 << 52)]
    assert words_of(outputs, pulse + 14) == expected
    assert len(expected) == 7 and all(word >> 52 == 2 + 14 * k for k, (_, word) in enumerate(expected))
    counts[7] -= len(sent)
    assert counts == reference and counts[1] > 0


@check
def words_in_phase_2():
    # One muon (or two) in stations 0 and 1 of crossing 20, read out in
    # cycle 305. bx_sync 1, 4, 7 or 10 cycles later puts cycle 317, where
    # the best word would leave, in phase 2: it is dropped and not counted.
    # The second word, in cycle 318, is in phase 0 and leaves. With the
    # pulse 2, 5, 8 or 11 cycles after the readout the best word leaves in
    # phase 1 and the second is dropped, and with 3 both leave.
    # Both words carry the output crossing counter of cycle 316, which
    # restarts at 3481 in the cycle after a pulse and counts on after each
    # phase 2. A pulse in cycle 306 or 307 gives 3484, 308 or 310 gives
    # 3483, 313 gives 3482 and 315 gives 3481. A pulse from cycle 316 on
    # leaves the number at 20, also for a second word sent after it.
    for offset, count, sent in (
        (1, 1, {}), (4, 1, {}), (7, 1, {}), (10, 1, {}),
        (1, 2, {318: 3484}), (2, 2, {317: 3484}), (3, 2, {317: 3483, 318: 3483}),
        (5, 2, {317: 3483}), (8, 2, {317: 3482}), (10, 2, {318: 3481}),
        (11, 2, {317: 20}), (12, 2, {317: 20, 318: 20}), (13, 2, {317: 20, 318: 20}),
    ):
        core = MtfCore([(ADDRESS_CONTROL, 1)], window_source=near_window, momentum_source=momentum_tag)
        for station in (0, 1):
            stored(core, 20, station, 0, [b * 16384 + 4096 for b in (5, 16)[:count]])
        outputs = run(core, 330, syncs=(5, 305 + offset))
        numbers = {cycle: data >> 52 for cycle, (trk_valid, data) in enumerate(outputs) if trk_valid}
        assert numbers == sent, (offset, count, numbers)
        assert all((cycle - 305 - offset) % 3 != 2 for cycle in numbers if cycle > 305 + offset)
        assert core.count["tracks"] == len(sent) and core.status() == 3


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
