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
    StationSegment,
    Track,
    UnwrittenWord,
)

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
    assert core.momentum_select(10, tracks) == [tracks[0]]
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
    assert len(core.momentum_select(10, tracks)) == 4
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
    core.momentum_select(10, tracks)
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
    kept = core.momentum_select(10, tracks)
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
    kept = core.momentum_select(10, tracks)
    assert reporting(kept) == [(0, 0), (3, 0)]
    assert {core.pending_tracks[22], core.pending_tracks[23]} == {tracks[0].word(), tracks[4].word()}


@check
def removal_by_removed_tracks():
    # T0 {0.0 1.0}, T2 {1.0 0.0 2.0}, T4 {2.0 3.0}, T6 {3.0 2.0}. T2 is a
    # copy of T0, so it is removed but can remove. T2 holds T4 one way, so T4
    # is removed and can remove nothing, although T2 is itself removed. T6
    # is a copy of T4 alone and stays. Kept: T0 and T6.
    core = MtfCore([])
    tracks = [
        Track(3, 0, 0, 0b0011, 10, 0, 8, 100, 0, (0, 0, 0, 0)),
        Track(3, 1, 0, 0b0111, 20, 0, 8, 100, 0, (0, 0, 0, 0)),
        Track(3, 2, 0, 0b1100, 30, 0, 8, 200, 0, (0, 0, 0, 0)),
        Track(3, 3, 0, 0b1100, 40, 0, 8, 200, 0, (0, 0, 0, 0)),
    ]
    kept = core.momentum_select(10, tracks)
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
    kept = core.momentum_select(10, tracks)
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
    kept = core.momentum_select(10, tracks)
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
