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
    # momentum address 5 << 6 | 2 = 322. Lanes 1 and 3 match station 0 and
    # drop their copies. Lane 2 matches nothing.
    writes = [
        (WINDOW_BASE + 4 * 261, window_bounds((4, 6), (10, 12), (4, 5))),
        (WINDOW_BASE + 0x800 + 4 * (8 << 5 | 9), 0),
        (WINDOW_BASE + 0x800 + 4 * (8 << 5 | 6), window_bounds((5, 5), (0, 0), (0, 0))),
        (WINDOW_BASE + 0x1000 + 4 * (8 << 5 | 5), 0),
        (WINDOW_BASE + 0x1800 + 4 * (7 << 5 | 5), window_bounds((5, 5), (0, 0), (0, 0))),
        (MOMENTUM_BASE + 4 * 322, 200 | 1 << 9 | 9 << 10),
    ]
    core = MtfCore(writes)
    segments = [
        [StationSegment(5 * 16384 + 100, 300, 8), None],
        [StationSegment(9 * 16384, 0, 8), StationSegment(6 * 16384 + 5, 1000, 4)],
        [StationSegment(5 * 16384, 0, 8), None],
        [StationSegment(5 * 16384, -200, 8), None],
    ]
    tracks = core.linker(1234, segments)
    assert len(tracks) == 1
    expected = (
        1234 << 52 | 0 << 50 | 0b1011 << 46 | 200 << 37 | 1 << 36 | 9 << 32
        | (5 * 16384 + 100) << 13 | 300
    )
    assert tracks[0].word() == expected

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
    # Quality first, then pT, then lane. The slope field is clamped to 13 bits.
    core = MtfCore([])
    tracks = [
        Track(7, 1, 0, 0b0110, 100, 0, 5, 1000, 5000),
        Track(7, 0, 1, 0b0011, 300, 0, 5, 2000, -5000),
        Track(7, 0, 0, 0b0011, 300, 1, 5, 3000, 0),
        Track(7, 2, 0, 0b1100, 50, 0, 6, 4000, 0),
    ]
    core.momentum_select(10, tracks)
    assert core.pending_tracks[22] == tracks[3].word()
    assert core.pending_tracks[23] == tracks[2].word()
    assert 24 not in core.pending_tracks
    assert tracks[0].word() & 0x1FFF == 4095
    assert tracks[1].word() & 0x1FFF == 0x1000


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
