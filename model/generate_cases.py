#!/usr/bin/env python3
# ============================================================================
# generate_cases.py
# Test case generator for the mtf_core testbench
# ============================================================================
"""Writes every directory under tests/cases. The files there are generated
by this script and must not be edited by hand. Run it from the project root:

    python3 model/generate_cases.py [--trace CASE] [CASE ...]

Each case directory holds five files, read by the testbench with $readmemh.

=============  ===============================================================
File           Lines
=============  ===============================================================
config.hex     one APB write each, {address[15:0], data[31:0]}, in order,
               CONTROL.ENABLE last, then FFFFFFFFFFFF
stim.hex       {cycle[23:0], kind[3:0], station[3:0], data[31:0]}, kind 1 a
               hit word, kind 2 a bx_sync pulse, then 16 F
expect.hex     {cycle[31:0], data[63:0]} for every cycle with trk_valid = 1,
               then 24 F
counters.hex   CNT_MALFORMED to CNT_FITS (0x020 to 0x040), then STATUS
meta.hex       number of stimulus cycles
=============  ===============================================================

Cycle 0 is the first stimulus cycle. Every case writes the table words that
its pipeline reads and no others, and the model run that produces the
expected files fails on a read of any other word. All randomness comes from
generators seeded by name, so the output is the same on every run.
"""

import argparse
import os
import random
import shutil
import sys
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mtf_model import (  # noqa: E402
    ADDRESS_CONTROL,
    ADDRESS_DRIFT_VELOCITY,
    ADDRESS_FIT_PHASE,
    ADDRESS_INVERSE_VELOCITY,
    COUNTER_NAMES,
    FIT_DEADLINE,
    FIT_LATENCY,
    HITBUF_ENTRIES,
    MOMENTUM_BASE,
    ORBIT_COUNTS,
    ORBIT_CROSSINGS,
    READOUT_DELAY,
    TABLE_STRIDE,
    TRACK_CROSSINGS,
    TRACK_DELAY,
    WINDOW_BASE,
    MtfCore,
    clamp,
)
from muon import (  # noqa: E402
    CLOSED,
    HALF_CELL,
    Muon,
    bin_centre,
    closed_lanes,
    momentum_word,
    nearest_wire,
    window_table,
    window_word,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
ORBIT_CYCLES = 3 * ORBIT_CROSSINGS
LINK_LIMIT = 16
MAX_LINES = 65536

SEEDS = {
    "workload":                 1101,
    "idle":                     1102,
    "two_muons":                1103,
    "single_muon_all_stations": 1104,
    "drift_spans":              1105,
    "one_candidate":            1106,
    "three_hit":                1107,
    "boundary_phase":           1108,
    "link_queue":               1109,
    "noise_partner":            1110,
    "drops":                    1111,
    "sync_errors":              1112,
    "malformed":                1113,
    "fit_limits":               1114,
    "partner_edges":            1201,
    "inverse_velocity":         1202,
    "store_order":              1115,
    "fit_sequence":             1116,
    "stations_2_3":             1301,
    "station_pairs":            1302,
    "lane_pt":                  1303,
    "two_muons_apart":          1304,
    "pairing_chains":           1305,
    "one_way_match":            1306,
    "partner_below":            1307,
    "consecutive_crossings":    1401,
    "store_last_crossing":      1402,
    "builder_deadline":         1403,
    "lane_entries":             1404,
    "lane1_wrong_pairing":      1501,
    "station_pairing":          1601,
    "copies_lane_chain":        1602,
    "copies_one_muon":          1603,
    "realign_backward":         1604,
    "realign_forward":          1605,
    "realign_traffic":          1606,
    "realign_phase":            1607,
    "copies_chain_kept":        1608,
    "pairing_split_single":     1701,
    "pairing_split_double":     1702,
    "pairing_split_lone":       1703,
}


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

@dataclass
class Result:
    tracks: list
    counters: dict
    status: int
    length: int
    core: MtfCore
    writes: list
    events: dict = None


@dataclass
class Case:
    name: str
    vdrift: int = 256
    vinv: int = 256
    phase: int = 0
    minimum_length: int = 0
    syncs: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    words: dict = field(default_factory=dict)
    late_links: bool = False
    window_source: object = window_word
    momentum_source: object = momentum_word

    def sync(self, cycle):
        self.syncs.append(cycle)

    def muon(self, muon, frame):
        for hit in muon.hits():
            hit.frame = frame
            self.hits.append(hit)

    def word(self, cycle, station, data):
        assert (cycle, station) not in self.words
        self.words[(cycle, station)] = data

    @staticmethod
    def limits(hit):
        """First cycle of the hit's TDC time, and the last within the link limit."""
        earliest = hit.frame + (3 * hit.tdc) // 32
        latest = hit.frame + -((-3 * hit.tdc) // 32) + LINK_LIMIT
        return earliest, latest

    def ready(self, hit):
        """A negative delay counts back from the latest cycle the link allows."""
        earliest, latest = self.limits(hit)
        return latest + 1 + hit.delay if hit.delay < 0 else earliest + hit.delay

    def schedule(self):
        """Places every hit on its link: one word a cycle, oldest ready first."""
        events = {key: data for key, data in self.words.items()}
        taken = {(cycle, station) for cycle, station in self.words}
        ordered = sorted(
            enumerate(self.hits),
            key=lambda item: (self.ready(item[1]), item[1].priority, item[0]),
        )
        for _, hit in ordered:
            earliest, latest = self.limits(hit)
            cycle = self.ready(hit)
            while (cycle, hit.station) in taken:
                cycle += 1
            if cycle > latest and not self.late_links:
                raise ValueError(f"{self.name}: hit queued {cycle - earliest} cycles on link {hit.station}")
            taken.add((cycle, hit.station))
            events[(cycle, hit.station)] = hit.word()
        return events


def register_writes(case):
    return [
        (ADDRESS_DRIFT_VELOCITY, case.vdrift),
        (ADDRESS_INVERSE_VELOCITY, case.vinv),
        (ADDRESS_FIT_PHASE, case.phase),
    ]


def run_model(case, writes, events, sources=False, trace=False, watch=None):
    inputs = {}
    for (cycle, station), data in events.items():
        inputs.setdefault(cycle, {})[station] = data
    syncs = set(case.syncs)
    last = max(list(inputs) + list(syncs))

    core = MtfCore(
        writes,
        window_source=case.window_source if sources else None,
        momentum_source=case.momentum_source if sources else None,
        trace=trace,
    )
    if watch:
        watch.attach(core)
    tracks = []
    cycle = 0
    while cycle <= last or not core.idle() or cycle < case.minimum_length:
        words = inputs.get(cycle, {})
        valid = [int(s in words) for s in range(4)]
        data = [words.get(s, 0) for s in range(4)]
        if watch:
            watch.before(core, cycle)
        trk_valid, trk_data = core.step(valid, data, int(cycle in syncs))
        if watch:
            watch.after(core, cycle)
        if trk_valid:
            tracks.append((cycle, trk_data))
        cycle += 1
    length = cycle + 16
    for _ in range(16):
        trk_valid, trk_data = core.step([0] * 4, [0] * 4, 0)
        assert not trk_valid
    if any(core.unspecified.values()):
        raise ValueError(f"{case.name}: depends on behaviour the specification leaves open {core.unspecified}")
    return Result(
        tracks=tracks,
        counters=dict(zip(COUNTER_NAMES, core.counters())),
        status=core.status(),
        length=length,
        core=core,
        writes=writes,
    )


def build(case, trace=False, watch=None):
    """Runs the model twice: once to find the table words read, once strictly."""
    events = case.schedule()
    first = run_model(case, register_writes(case) + [(ADDRESS_CONTROL, 1)], events, sources=True)
    tables = []
    for station in range(4):
        for address, data in sorted(first.core.window[station].recorded.items()):
            tables.append((WINDOW_BASE + TABLE_STRIDE * station + 4 * address, data))
    for station in range(4):
        for address, data in sorted(first.core.momentum[station].recorded.items()):
            tables.append((MOMENTUM_BASE + TABLE_STRIDE * station + 4 * address, data))
    writes = register_writes(case) + tables + [(ADDRESS_CONTROL, 1)]
    result = run_model(case, writes, events, trace=trace, watch=watch)
    assert result.tracks == first.tracks
    result.events = events
    return result


def write_case(case, result):
    directory = os.path.join(CASE_DIR, case.name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)

    stim = [(cycle, 1, station, data) for (cycle, station), data in result.events.items()]
    stim += [(cycle, 2, 0, 0) for cycle in case.syncs]
    stim.sort()
    files = {
        "config.hex": [f"{address:04X}{data:08X}" for address, data in result.writes] + ["F" * 12],
        "stim.hex": [f"{c:06X}{k:01X}{s:01X}{d:08X}" for c, k, s, d in stim] + ["F" * 16],
        "expect.hex": [f"{c:08X}{d:016X}" for c, d in result.tracks] + ["F" * 24],
        "counters.hex": [f"{result.counters[n]:08X}" for n in COUNTER_NAMES] + [f"{result.status:08X}"],
        "meta.hex": [f"{result.length:08X}"],
    }
    for name, lines in files.items():
        assert len(lines) <= MAX_LINES, f"{case.name}/{name} has {len(lines)} lines"
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def layer_drifts(position, slope):
    drifts = []
    wires = []
    for layer in range(4):
        x = position + slope * layer
        wire = nearest_wire(x, layer)
        wires.append(wire)
        drifts.append(abs(x - HALF_CELL * wire))
    return drifts, wires


def random_track(rng, position_bin, low=96, high=1952, slope_range=100, slope=None):
    """Line in one station whose segment lies in the given position bin."""
    while True:
        line_slope = slope if slope is not None else 4 * rng.randint(-slope_range, slope_range)
        position = bin_centre(position_bin, line_slope) + 4 * rng.randint(-450, 450)
        drifts, wires = layer_drifts(position, line_slope)
        if all(low <= d <= high for d in drifts) and max(wires) - min(wires) <= 2:
            return position, line_slope


def rounded(time, phase):
    """Crossing that a fit at this TDC time rounds to."""
    return (time - phase + 16) >> 5


def track_of(result, crossing):
    return [data for _, data in result.tracks if data >> 52 == crossing % ORBIT_CROSSINGS]


def track_fields(word):
    return {
        "crossing": word >> 52,
        "station": (word >> 50) & 3,
        "mask": (word >> 46) & 0xF,
        "pt": (word >> 37) & 0x1FF,
        "quality": (word >> 32) & 0xF,
    }


def selection(result, crossing):
    """Station segments, tracks found and tracks kept of one crossing."""
    for found, segments, tracks, kept in result.core.selections:
        if found == crossing % ORBIT_CROSSINGS:
            return segments, tracks, kept
    return None, [], []


def station_mask(stations):
    return sum(1 << s for s in stations)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def workload_lane(position_bin):
    return (position_bin - 1) // 2 % 4


@case
def workload(rng):
    """Candidates in every superlayer at 0.4 a cycle, every fourth event a
    muon through all stations. The windows of the lanes below a bin's own
    lane are closed in that bin, so that every lane sends tracks from its
    own tables."""
    c = Case("workload")
    frame = 12
    c.sync(frame)
    period = 20
    events = 430
    muons = 0
    fields = {}
    for position_bin in range(1, 23):
        fields.update(closed_lanes(position_bin, range(workload_lane(position_bin))))
    c.window_source = window_table(fields)
    for k in range(events):
        cycle = frame + 60 + period * k
        crossing = cycle // 3 - frame // 3 - 10
        time = 32 * crossing + rng.randint(-12, 12)
        base = 1 + (7 * k) % 22
        real = k % 4 == 0
        tracks = {}
        for station in range(4):
            position_bin = base if real else 1 + (base - 1 + 6 * station) % 22
            tracks[station] = random_track(rng, position_bin, low=400, high=1650, slope_range=90)
        c.muon(Muon(time, tracks), frame)
        muons += real
    c.load = (frame + 60, frame + 60 + period * events)
    c.real_muons = muons
    return c


def check_workload(c, result):
    core = result.core
    start = c.load[0] + 400
    end = c.load[1]
    issued = [cycle for cycle, _, _ in core.issued if start <= cycle < end]
    four_hit = sum(1 for cycle, _, hits in core.issued if start <= cycle < end and hits == 4)
    busy = sum(1 for cycle in range(start, end) if core.busy_history[cycle] == core.fit_units)
    print(
        f"  workload: {result.counters['fits']} candidates issued in all, "
        f"{len(issued)} ({four_hit} of 4 hits) in the saturated cycles {start} to {end}, "
        f"{(end - start) / len(issued):.3f} cycles a candidate, "
        f"all fit units busy in {busy} of {end - start} cycles"
    )
    assert result.tracks and result.counters["buffer_full"] < 20

    # Every lane's own momentum word in a track word
    lanes = [0] * 4
    for _, word in result.tracks:
        f = track_fields(word)
        assert f["pt"] & 3 == f["station"], f
        lanes[f["station"]] += 1
    print(f"  workload: track words from lanes 0 to 3: {lanes}")
    assert all(lanes)


@case
def idle(rng):
    """Aligned timebase and no hits."""
    c = Case("idle", minimum_length=2000)
    c.sync(20)
    return c


def check_idle(c, result):
    assert not result.tracks and not any(result.counters.values()) and result.status == 1


@case
def two_muons(rng):
    """Two muons in one crossing in each station pair."""
    c = Case("two_muons", phase=9)
    frame = 15
    c.sync(frame)
    pairs = [(s, t) for s in range(4) for t in range(s + 1, 4)]
    c.expected = []
    for index, (s, t) in enumerate(pairs):
        crossing = 30 + 40 * index
        for position_bin in (3 + index, 12 + index):
            tracks = {station: random_track(rng, position_bin) for station in (s, t)}
            c.muon(Muon(32 * crossing + 9 + rng.randint(-6, 6), tracks), frame)
        c.expected.append((crossing, s, (1 << s) | (1 << t)))
    return c


def check_two_muons(c, result):
    for crossing, station, mask in c.expected:
        words = track_of(result, crossing)
        assert len(words) == 2, (crossing, words)
        for word in words:
            f = track_fields(word)
            assert f["station"] == station and f["mask"] == mask, f


@case
def single_muon_all_stations(rng):
    """Muons through all eight superlayers at a drift velocity of 4.25, and
    two muons at once as the largest burst that meets the fit deadline."""
    c = Case("single_muon_all_stations", vdrift=272, vinv=241, phase=20)
    frame = 9
    c.sync(frame)
    c.expected = []
    for index in range(6):
        crossing = 25 + 30 * index
        tracks = {s: random_track(rng, 2 + 3 * index, low=150, high=1900) for s in range(4)}
        c.muon(Muon(32 * crossing + 20 + rng.randint(-8, 8), tracks, velocity=4.25), frame)
        c.expected.append((crossing, 1))
    crossing = 25 + 30 * 6
    for position_bin in (4, 17):
        tracks = {s: random_track(rng, position_bin, low=150, high=1900) for s in range(4)}
        c.muon(Muon(32 * crossing + 20 + rng.randint(-3, 3), tracks, velocity=4.25), frame)
    c.expected.append((crossing, 2))
    return c


def check_single_muon_all_stations(c, result):
    for crossing, count in c.expected:
        words = track_of(result, crossing)
        assert len(words) == count, (crossing, words)
        for word in words:
            f = track_fields(word)
            assert f["station"] == 0 and f["mask"] == 0xF, f
    assert result.counters["deadline"] == 0


@case
def drift_spans(rng):
    """Hits from zero to sixteen crossings of drift in one superlayer, with
    the earliest and latest hits in every arrival phase."""
    c = Case("drift_spans")
    frame = 11
    c.sync(frame)
    c.expected = []
    shapes = (0, 4, HALF_CELL - 4)
    for index in range(18):
        crossing = 30 + 22 * index
        fine = (index * 7) % 32
        station = index % 4
        partner = (station + 1 + index // 4) % 4
        if partner == station:
            partner = (station + 1) % 4
        position_bin = 2 + (index * 5) % 20
        wire = 8 * position_bin + 4
        extreme = (HALF_CELL * wire + shapes[index % 3], 0)
        tracks = {station: extreme, partner: random_track(rng, position_bin)}
        late = {(station, superlayer, layer): (index // 3) % 3 for superlayer in range(2) for layer in (1, 3)}
        c.muon(Muon(32 * crossing + fine, tracks, delays=late), frame)
        c.expected.append((rounded(32 * crossing + fine, c.phase), min(station, partner)))
    return c


def check_drift_spans(c, result):
    for crossing, station in c.expected:
        words = track_of(result, crossing)
        assert len(words) == 1 and track_fields(words[0])["station"] == station, (crossing, words)
    assert result.counters["fits"] == 4 * len(c.expected)
    phases = {
        (phase, (phase + ports[-1] - ports[0]) % 3)
        for _, _, phase, ports in result.core.groups
        if ports[-1] - ports[0] >= 48
    }
    assert len(phases) == 9, phases


@case
def one_candidate(rng):
    """Tracks parallel to the wires, near the middle of the cell, so that the
    four hits of a superlayer come in consecutive cycles."""
    c = Case("one_candidate")
    frame = 14
    c.sync(frame)
    c.expected = []
    groups = 0
    for index in range(9):
        crossing = 30 + 25 * index
        station = index % 4
        partner = (station + 2) % 4
        position_bin = 3 + 2 * index
        wire = 8 * position_bin + 4
        line = (HALF_CELL * wire + 1000, 0)
        tracks = {station: line, partner: random_track(rng, position_bin)}
        time = 32 * crossing + 3 + 10 * (index % 3)
        delays = {(station, 1, layer): 4 for layer in range(4)}
        c.muon(Muon(time, tracks, delays=delays), frame)
        c.expected.append((rounded(time, c.phase), min(station, partner)))
        groups += 4
    # A single superlayer crossing, no track
    line = (HALF_CELL * 100 + 1000, 0)
    c.muon(Muon(32 * 300 + 5, {1: line}, superlayers=(1,)), frame)
    c.groups = groups + 1
    return c


def check_one_candidate(c, result):
    for crossing, station in c.expected:
        words = track_of(result, crossing)
        assert len(words) == 1 and track_fields(words[0])["station"] == station, (crossing, words)
    assert result.counters["fits"] == c.groups
    assert result.counters["fit_reject"] == 0
    consecutive = [
        (phase, ports) for _, _, phase, ports in result.core.groups
        if ports == list(range(ports[0], ports[0] + 4))
    ]
    assert any(phase == 0 for phase, _ in consecutive)
    assert len({phase for phase, _ in consecutive}) == 3


def three_hit_track(rng, missing, pattern):
    """Line with the given hit sides (bit j set: hit j left of its wire) in
    the three present layers."""
    layers = [l for l in range(4) if l != missing]
    choices = [(4 * s, 16 * p) for s in range(-650, 651, 10) for p in range(0, 256)]
    rng.shuffle(choices)
    for slope, offset in choices:
        position = HALF_CELL * 40 + offset
        ok = True
        wires = []
        for j, layer in enumerate(layers):
            x = position + slope * layer
            wire = nearest_wire(x, layer)
            wires.append(wire)
            drift = x - HALF_CELL * wire
            side = 1 if pattern >> j & 1 else 0
            if (drift < 0) != bool(side) or not 160 <= abs(drift) <= 1880:
                ok = False
                break
        if ok and max(wires) - min(wires) <= 2:
            return position - HALF_CELL * 40, slope
    raise ValueError(f"no line for layers {layers} and sides {pattern}")


@case
def three_hit(rng):
    """3-hit superlayers for every missing layer and every set of hit sides."""
    c = Case("three_hit", phase=5)
    frame = 16
    c.sync(frame)
    c.patterns = []
    index = 0
    for missing in range(4):
        for pattern in range(8):
            crossing = 30 + 25 * index
            station = index % 4
            partner = (station + 1) % 4
            superlayer = (index // 4) % 2
            position_bin = 3 + (index * 5) % 18
            offset, slope = three_hit_track(rng, missing, pattern)
            position = position_bin * 16384 + offset - (offset // 4096) * 4096
            three = Muon(
                32 * crossing + 5,
                {station: (position, slope)},
                superlayers=(superlayer,),
                missing={(station, superlayer): missing},
            )
            four = Muon(32 * crossing + 5, {partner: random_track(rng, position >> 14 if position >> 14 < 23 else 22)})
            c.muon(three, frame)
            c.muon(four, frame)
            c.patterns.append((crossing, missing, pattern))
            index += 1
    return c


def check_three_hit(c, result):
    right = sum(1 for crossing, _, _ in c.patterns if track_of(result, crossing))
    print(f"  three_hit: {right} of {len(c.patterns)} 3-hit superlayers paired into a track")
    assert right >= len(c.patterns) // 2


@case
def boundary_phase(rng):
    """FIT_PHASE 0 and the two superlayers of one muon fitted one or two
    counts either side of a crossing boundary."""
    c = Case("boundary_phase", phase=0)
    frame = 13
    c.sync(frame)
    c.expected = []
    offsets = [(-1, 1), (-2, 2), (-2, 1), (-1, 2), (1, -1), (2, -2), (1, -2), (2, -1), (0, -2), (-1, 0)]
    for index, (first, second) in enumerate(offsets):
        crossing = 30 + 25 * index
        station = index % 4
        partner = (station + 3) % 4
        position_bin = 2 + (index * 3) % 20
        tracks = {s: random_track(rng, position_bin) for s in (station, partner)}
        shifts = {}
        for s in (station, partner):
            shifts[(s, 0)] = first
            shifts[(s, 1)] = second
        c.muon(Muon(32 * crossing, tracks, offsets=shifts), frame)
        c.expected.append((crossing, min(station, partner)))
    return c


def check_boundary_phase(c, result):
    for crossing, station in c.expected:
        words = track_of(result, crossing)
        assert len(words) == 1, (crossing, words)
        assert track_fields(words[0])["station"] == station


@case
def link_queue(rng):
    """Two muons in one station with the even layers at zero drift and the
    odd layers at the maximum, late hits queued up to 16 cycles."""
    c = Case("link_queue")
    frame = 10
    c.sync(frame)
    c.expected = []
    for index in range(12):
        crossing = 30 + 50 * index
        station = index % 4
        partner = (station + 1) % 4
        fine = 1 + 11 * (index // 4)
        edge = 0 if index % 2 == 0 else 4
        for muon, position_bin in enumerate((4, 15)):
            wire = 8 * position_bin + 4
            tracks = {station: (HALF_CELL * wire + edge, 0), partner: random_track(rng, position_bin)}
            delays = {}
            for superlayer in range(2):
                for layer in (1, 3):
                    delays[(station, superlayer, layer)] = -1 - 4 * muon - 2 * superlayer - layer // 2
            c.muon(Muon(32 * crossing + fine, tracks, delays=delays, priority=muon), frame)
        c.expected.append((rounded(32 * crossing + fine, c.phase), min(station, partner)))
    return c


def check_link_queue(c, result):
    for crossing, station in c.expected:
        words = track_of(result, crossing)
        assert len(words) == 2, (crossing, words)
    assert all(hits == 4 for _, _, hits in result.core.issued)
    spread = max(ports[-1] - ports[0] for _, _, _, ports in result.core.groups)
    print(f"  link_queue: largest port-cycle spread of a group {spread}")
    assert spread == 65


@case
def noise_partner(rng):
    """A noise hit that anchors a two-layer group with one hit of a muon,
    which must still give its own 3-hit (or 4-hit) candidate."""
    c = Case("noise_partner")
    frame = 17
    c.sync(frame)
    c.expected = []
    for index in range(8):
        crossing = 30 + 30 * index
        station = index % 4
        partner = (station + 2) % 4
        superlayer = index % 2
        position_bin = 3 + 2 * index
        wire = 8 * position_bin + 4
        missing = {} if index >= 6 else {(station, superlayer): 3}
        tracks = {station: (HALF_CELL * wire + 600, 0)}
        c.muon(Muon(32 * crossing + 4, tracks, superlayers=(superlayer,), missing=missing), frame)
        c.muon(Muon(32 * crossing + 4, {partner: random_track(rng, position_bin)}), frame)

        # Noise in layer 3, two half cells from the muon's layer-1 wire
        noise = Muon(32 * crossing - 60, {station: (HALF_CELL * (wire + 3) + 300, 0)}, superlayers=(superlayer,))
        for hit in noise.hits():
            if hit.layer == 3:
                hit.frame = frame
                c.hits.append(hit)
        c.expected.append((crossing, min(station, partner)))
    return c


def check_noise_partner(c, result):
    for crossing, station in c.expected:
        words = track_of(result, crossing)
        assert len(words) == 1 and track_fields(words[0])["station"] == station, (crossing, words)
    pairs = [group for group in result.core.small_groups if group[2:] == (3, 2)]
    assert len(pairs) == len(c.expected)
    assert sorted(hits for _, _, hits in result.core.issued) == [3] * 6 + [4] * 18


def drops_case(rng, late_shift, late_delay):
    c = Case("drops", late_links=True)
    frame = 12
    c.sync(frame)

    # Buffer overflow: five muons in one superlayer within 12 crossings
    for index in range(5):
        tracks = {2: random_track(rng, 2 + 4 * index, low=700, high=1350)}
        c.muon(Muon(32 * (30 + 3 * index), tracks, superlayers=(0,)), frame)

    # Store readout: three muons of one crossing in both superlayers of station 1
    for position_bin in (3, 11, 19):
        c.muon(Muon(32 * 120 + 8, {1: random_track(rng, position_bin)}), frame)

    # Store full: five muons eight crossings apart in one superlayer
    for index in range(5):
        tracks = {3: random_track(rng, 2 + 5 * index, low=850, high=1200, slope_range=20)}
        c.muon(Muon(32 * (200 + 8 * index) + 6, tracks, superlayers=(1,)), frame)

    # Burst: four muons in seven superlayers, which overflows the queues
    burst = 400
    for index in range(4):
        tracks = {s: random_track(rng, 2 + 6 * index, low=500, high=1500) for s in range(4)}
        muon = Muon(32 * (burst + 2 * index) + 10, tracks)
        for hit in muon.hits():
            if (hit.station, hit.superlayer) != (0, 1):
                hit.frame = frame
                c.hits.append(hit)

    # Late muon behind the burst, its hits delivered about 21 crossings late
    wire = 8 * 9 + 4
    late = Muon(32 * (burst + late_shift) + 15, {0: (HALF_CELL * wire + 1000, 0)}, superlayers=(1,))
    for hit in late.hits():
        hit.frame = frame
        hit.delay = late_delay
        c.hits.append(hit)
    return c


@case
def drops(rng):
    """Buffer overflow, builder queue full, deadline and segment store drops."""
    state = rng.getstate()
    for late_shift in range(-20, -8):
        for late_delay in range(60, 67):
            rng.setstate(state)
            c = drops_case(rng, late_shift, late_delay)
            result = build(c)
            if result.core.store_drops["late"]:
                rng.setstate(state)
                return drops_case(rng, late_shift, late_delay)
    raise ValueError("drops: no late segment found")


def check_drops(c, result):
    core = result.core
    print(f"  drops: store drops {core.store_drops}, counters {result.counters}")
    for name in ("buffer_full", "queue_full", "deadline", "store_drop"):
        assert result.counters[name] > 0, name
    assert all(core.store_drops[reason] for reason in ("late", "full", "readout"))


def sync_muon(rng, c, crossing, frame, position_bin, stations):
    tracks = {s: random_track(rng, position_bin) for s in stations}
    c.muon(Muon(32 * crossing + rng.randint(-8, 8), tracks), frame)
    c.expected.append((crossing % ORBIT_CROSSINGS, min(stations)))


@case
def sync_errors(rng):
    """Tracks across an orbit boundary with bx_sync in place, a misplaced
    bx_sync, and tracks across a boundary with bx_sync missing."""
    c = Case("sync_errors")
    c.expected = []
    first = 20
    c.sync(first)
    c.sync(first + ORBIT_CYCLES)
    pairs = [(0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2)]
    for index, crossing in enumerate(range(3550, 3576, 5)):
        sync_muon(rng, c, crossing, first, 2 + (index * 7) % 20, pairs[index % 6])

    # Misplaced pulse, in phase 1 of a crossing
    second = first + ORBIT_CYCLES + 601
    c.sync(second)
    for index, crossing in enumerate(range(20, 70, 10)):
        sync_muon(rng, c, crossing, second, 3 + (index * 7) % 18, (0, 1 + index % 3))

    # Missing pulse at the next orbit boundary
    for index, crossing in enumerate(range(3551, 3577, 5)):
        sync_muon(rng, c, crossing, second, 4 + (index * 7) % 18, pairs[(index + 3) % 6])
    return c


def check_sync_errors(c, result):
    for crossing, station in c.expected:
        words = track_of(result, crossing)
        assert len(words) >= 1 and track_fields(words[0])["station"] == station, (crossing, words)
    assert result.status == 7


@case
def malformed(rng):
    """Malformed words, words outside the 22-crossing window, and words
    before alignment."""
    c = Case("malformed")
    frame = 40
    c.sync(frame)

    # Before alignment and in the aligning cycle: discarded, not counted
    for cycle in (3, 11, 25, frame):
        c.word(cycle, cycle % 4, (1 << 24) | (10 << 17) | 100)

    # Format errors
    good = (0 << 26) | (2 << 24) | (30 << 17)
    bad = []
    for bit in range(27, 32):
        bad.append(good | (1 << bit) | 1000)
    bad.append((1 << 24) | (96 << 17) | 1000)
    bad.append((1 << 24) | (127 << 17) | 1000)
    bad.append(good | 114048)
    bad.append(good | 131071)
    bad.append(good | (1 << 30) | 114050)
    for index, word in enumerate(bad):
        c.word(frame + 100 + 5 * index, index % 4, word)
    c.malformed_words = len(bad)

    # Window errors and the window edges, by age in crossings
    ages = [23, 24, 40, 1000, -1, -5, -300, 22, 0, 21, 1]
    c.window_words = sum(1 for age in ages if not 0 <= age <= 22)
    for index, age in enumerate(ages):
        cycle = frame + 200 + 7 * index
        crossing = (cycle - frame) // 3
        tdc = (32 * (crossing - age) + 17) % 114048
        c.word(cycle, index % 4, (1 << 26) | (3 << 24) | ((60 + index) << 17) | tdc)

    # Normal operation alongside
    for index in range(3):
        crossing = 60 + 30 * index
        tracks = {s: random_track(rng, 3 + 6 * index) for s in (index, 3)}
        c.muon(Muon(32 * crossing + 2, tracks), frame)
    c.track_crossings = [60, 90, 120]
    return c


def check_malformed(c, result):
    assert result.counters["malformed"] == c.malformed_words
    assert result.counters["window"] == c.window_words
    for crossing in c.track_crossings:
        assert len(track_of(result, crossing)) == 1, crossing


def late_layers(muon, frame, late, rng):
    """Hits of a muon with the given layers moved later than the drift limit."""
    hits = muon.hits()
    for station in muon.tracks:
        for superlayer in muon.superlayers:
            layers = late.get((station, superlayer), ())
            group = [h for h in hits if (h.station, h.superlayer) == (station, superlayer)]
            first = min(h.tdc for h in group if h.layer not in layers)
            for index, layer in enumerate(layers):
                for hit in group:
                    if hit.layer == layer:
                        hit.tdc = first + rng.randint(525, 560) - 40 * index - rng.randint(0, 20) * index
    for hit in hits:
        hit.frame = frame
    return hits


@case
def fit_limits(rng):
    """Groups whose latest hit lies beyond the drift limit, in bursts that
    fill every fit unit, and steep tracks of mixed 3-hit and 4-hit
    superlayers whose segments reach the store together."""
    c = Case("fit_limits", vdrift=266, vinv=246, phase=3)
    velocity = 266 / 64
    frame = 18
    c.sync(frame)

    # Late layer 3, or late layers 0 and 1, in every superlayer of a burst
    c.rejects = 0
    for index in range(12):
        crossing = 30 + 45 * index
        tracks = {s: random_track(rng, 2 + (index * 5 + 3 * s) % 20) for s in range(4)}
        muon = Muon(32 * crossing + rng.randint(0, 31), tracks, velocity=velocity)
        late = {}
        for s in range(4):
            for superlayer in range(2):
                late[(s, superlayer)] = (3,) if (index + s + superlayer) % 2 == 0 else (0, 1)
        c.hits.extend(late_layers(muon, frame, late, rng))
        c.rejects += 8

    # A 3-hit group anchored 8 cycles after a 4-hit one in the same station
    # finishes its fit in the same cycle, so both segments reach the store
    # together, the 3-hit one on the higher fit unit.
    c.expected = []
    for index in range(24):
        crossing = 600 + 40 * index
        station = index % 3
        partner = station + 1 + index % (3 - station)
        position_bin = 3 + (index * 3) % 17
        slope = 4 * rng.randint(-300, -40) if index % 4 else 4 * rng.randint(40, 300)
        track = random_track(rng, position_bin, slope=slope)
        other = random_track(rng, position_bin)
        time = 32 * crossing + rng.randint(0, 31)
        missing = {(station, 1): rng.randint(0, 3)}
        four = Muon(time, {station: track}, superlayers=(0,), velocity=velocity)
        three = Muon(time, {station: track}, superlayers=(1,), missing=missing, velocity=velocity)
        shift = min(h.tdc for h in four.hits()) + 85 + rng.randint(0, 2) - min(h.tdc for h in three.hits())
        three = Muon(time + shift, {station: track}, superlayers=(1,), missing=missing, velocity=velocity)
        c.muon(four, frame)
        c.muon(three, frame)
        c.muon(Muon(time + shift, {partner: other}, superlayers=(1,), velocity=velocity), frame)
        c.expected.append(rounded(time + shift, c.phase))
    return c


def check_fit_limits(c, result):
    core = result.core
    offers = {}
    for cycle, unit, hits in core.issued:
        offers.setdefault(cycle + 16 + (16 if hits == 4 else 8), []).append(unit)
    together = sum(1 for units in offers.values() if len(units) > 1)
    units = sorted({unit for _, unit, _ in core.issued})
    print(f"  fit_limits: {result.counters['fit_reject']} rejected, {together} cycles with two segments offered, "
          f"units used {units}")
    assert result.counters["fit_reject"] >= c.rejects // 2
    assert together >= 4 and units == [0, 1, 2, 3]
    assert sum(1 for crossing in c.expected if track_of(result, crossing)) >= len(c.expected) // 2


# ----------------------------------------------------------------------------
# Buffer entries and link edges
# ----------------------------------------------------------------------------

def lone_word(c, frame, cycle, station, superlayer, layer, cell):
    """Hit word on its own, sent about four cycles after its TDC time."""
    tdc = 32 * (cycle - frame - 4) // 3 % ORBIT_COUNTS
    c.word(cycle, station, (superlayer << 26) | (layer << 24) | (cell << 17) | tdc)


@case
def partner_edges(rng):
    """Partners sent in the last cycle of their anchor's window, one into an
    entry freed below a stored hit of the same layer, and anchors in entry 9
    behind nine lone hits."""
    c = Case("partner_edges")
    frame = 19
    c.sync(frame)
    c.expected = []
    c.late = []

    # Late layer 3 in a freed entry below a stored layer-3 hit
    for index in range(4):
        crossing = 40 + 80 * index
        time = 32 * crossing + 5 + 7 * index
        anchor = frame + (3 * time) // 32
        position_bin = 4 + 5 * index
        wire = 8 * position_bin + 4
        lone_word(c, frame, anchor - 70, 0, 1, 1, (wire // 2 + 40) % 96)
        lone_word(c, frame, anchor - 8, 0, 1, 1, (wire // 2 + 50) % 96)
        delays = {(0, 1, 2): 4, (0, 1, 3): -1}
        muon = Muon(time, {0: (HALF_CELL * wire, 0)}, superlayers=(1,), delays=delays)
        c.muon(muon, frame)
        stored = [hit for hit in muon.hits() if hit.layer == 3][0]
        stored.tdc = time + 11
        stored.delay = 0
        stored.frame = frame
        c.hits.append(stored)
        c.muon(Muon(time, {1: random_track(rng, position_bin)}), frame)
        c.expected.append((rounded(time, c.phase), 0))
        c.late.append((0, 1, anchor))

    # Late layer 0 behind an anchor in layer 1
    for index, fine in enumerate((10, 21, 31, 20)):
        crossing = 380 + 80 * index
        time = 32 * crossing + fine
        anchor = frame + (3 * time) // 32
        position_bin = 3 + 6 * index
        wire = 8 * position_bin + 5
        line = (HALF_CELL * wire - 16, 16)
        c.muon(Muon(time, {1: line}, superlayers=(0,), delays={(1, 0, 0): -1}), frame)
        c.muon(Muon(time, {2: random_track(rng, position_bin)}), frame)
        c.expected.append((rounded(time, c.phase), 1))
        c.late.append((1, 0, anchor))

    # Anchor in entry 9 behind nine lone hits
    for index in range(4):
        crossing = 720 + 80 * index
        time = 32 * crossing + 3 + 8 * index
        anchor = frame + (3 * time) // 32
        position_bin = 5 + 4 * index
        while True:
            line = random_track(rng, position_bin)
            drifts, wires = layer_drifts(*line)
            if drifts[0] + 40 < min(drifts[1:]):
                break
        cells = [cell for cell in range(2, 96, 9) if abs(2 * cell - wires[0]) > 8]
        for k in range(9):
            lone_word(c, frame, anchor - 20 + k, 0, 1, (k + index) % 3, cells[k])
        c.muon(Muon(time, {0: line}, superlayers=(1,)), frame)
        c.muon(Muon(time, {2: random_track(rng, position_bin)}), frame)
        c.expected.append((rounded(time, c.phase), 0))
    return c


def check_partner_edges(c, result):
    for crossing, station in c.expected:
        words = track_of(result, crossing)
        assert len(words) == 1 and track_fields(words[0])["station"] == station, (crossing, words)
    spans = {
        (station, superlayer, ports[0]): ports[-1] - ports[0]
        for station, superlayer, _, ports in result.core.groups
    }
    for key in c.late:
        assert spans.get(key) == 65, (key, spans.get(key))
    assert result.counters["fits"] == 3 * len(c.expected)

    # Entries taken in station 0, superlayer 1
    traced = build(c, trace=True)
    for entry, layer in ((1, 3), (2, 3), (9, 0)):
        label = f"hitbuf 1 entry {entry} layer {layer} "
        assert sum(1 for line in traced.core.trace if label in line) == 4, label


@case
def inverse_velocity(rng):
    """INVERSE_VELOCITY well above nominal, so that segments reach the store
    less than 32 crossings after their fitted crossing. Both stations of a
    muon see the same line, so that their fits agree."""
    c = Case("inverse_velocity", vinv=360)
    frame = 21
    c.sync(frame)
    c.pairs = []
    for index in range(24):
        crossing = 30 + 17 * index
        station = index % 3
        partner = station + 1 + (index // 3) % (3 - station)
        position_bin = 2 + (index * 5) % 20
        line = (HALF_CELL * (8 * position_bin + 4) + rng.randint(200, 1800), 0)
        c.muon(Muon(32 * crossing + rng.randint(0, 31), {station: line, partner: line}), frame)
        c.pairs.append((station, partner))
    return c


def check_inverse_velocity(c, result):
    traced = build(c, trace=True)
    ages = []
    for line in traced.core.trace:
        fields = line.split()
        if fields[2] == "segstore" and fields[5] == "slot":
            crossing = int(fields[1][1:5])
            ages.append((crossing, (crossing - int(fields[7][1:])) % ORBIT_CROSSINGS))
    close = [crossing for crossing, age in ages if age < 32 and crossing & 32]
    print(f"  inverse_velocity: {len(ages)} segments stored, {len(close)} under 32 crossings old "
          f"in a crossing with bit 5 set")
    assert len(close) >= 8 and len(result.tracks) >= len(c.pairs) // 2


# ----------------------------------------------------------------------------
# Segment store and fit sequences
# ----------------------------------------------------------------------------

# Each scenario is searched alone at SCENARIO_CROSSING and then moved to its
# own slot of SCENARIO_SPACING crossings, which holds its oldest hits (60
# crossings before) to its last readout (120 after). A scenario ends with a
# lone candidate of station 3, the last that the dispatcher serves, so that
# every slot starts from the state that reset gives. No slot spans the end
# of an orbit.
SCENARIO_FRAME = 15
SCENARIO_CROSSING = 70
SCENARIO_SPACING = 180
SCENARIO_ATTEMPTS = 2500


def spread_bins(rng, count):
    """Position bins two or more apart, so that no two muons share a window."""
    chosen = sorted(rng.sample(range(2, 22 - (count - 1)), count))
    bins = [value + index for index, value in enumerate(chosen)]
    rng.shuffle(bins)
    return bins


def first_port_cycle(muon, station, superlayer, frame):
    cycles = []
    for hit in muon.hits():
        if (hit.station, hit.superlayer) == (station, superlayer):
            hit.frame = frame
            cycles.append(Case.limits(hit)[0])
    return min(cycles)


def delay_superlayer(muon, station, superlayer, delay):
    for layer in range(4):
        muon.delays[(station, superlayer, layer)] = delay


def marker_muon(rng, crossing):
    """Lone superlayer crossing of station 3, which gives no track."""
    track = random_track(rng, rng.randint(2, 21))
    return Muon(32 * crossing + rng.randint(0, 31), {3: track}, superlayers=(rng.randrange(2),))


def shifted(muon, crossings):
    return Muon(
        muon.time + 32 * crossings,
        dict(muon.tracks),
        superlayers=muon.superlayers,
        missing=dict(muon.missing),
        offsets=dict(muon.offsets),
        delays=dict(muon.delays),
        priority=muon.priority,
        velocity=muon.velocity,
    )


def trace_records(line):
    cycle, _, text = line.split(None, 2)
    return int(cycle), text.split()


def store_history(core, frame):
    """Store writes from the model trace, each with its fit unit, port and
    readout cycle."""
    hits = {(cycle, unit): count for cycle, unit, count in core.issued}
    offers = {}
    writes = {}
    for line in core.trace:
        cycle, words = trace_records(line)
        if words[0] == "fit" and words[2] == "issue" and "pos" in words:
            unit = int(words[1])
            offer = cycle + FIT_LATENCY + (16 if hits[(cycle, unit)] == 4 else 8)
            offers.setdefault(offer, []).append((unit, int(words[words.index("pos") + 1])))
        elif words[0] == "segstore" and words[1] == "sl" and words[3] in ("slot", "drop"):
            slot = int(words[4]) if words[3] == "slot" else None
            writes.setdefault(cycle, []).append((int(words[2]), slot, int(words[-2 if slot is None else -1][1:])))

    records = []
    for cycle, entries in sorted(writes.items()):
        offered = sorted(offers[cycle])
        assert len(offered) == len(entries)
        for port, ((unit, position), (superlayer, slot, crossing)) in enumerate(zip(offered, entries)):
            others = [entry[0] for index, entry in enumerate(entries) if index != port]
            readout = frame + 3 * (crossing + READOUT_DELAY)
            while readout <= cycle:
                readout += ORBIT_CYCLES
            records.append({
                "cycle": cycle,
                "unit": unit,
                "port": port,
                "ports": len(entries),
                "superlayer": superlayer,
                "beside": superlayer in others,
                "slot": slot,
                "crossing": crossing,
                "position": position,
                "readout": readout,
            })
    return records


def store_bins(core, frame):
    """Write and readout situations of the segment store that a scenario reached."""
    records = store_history(core, frame)
    bins = set()
    for record in records:
        if record["slot"] is not None and record["port"] == 1:
            bins.add(("port 1", record["superlayer"], record["slot"], record["beside"]))

    readouts = {}
    for record in records:
        if record["slot"] is not None:
            key = (record["superlayer"], record["crossing"], record["readout"])
            readouts.setdefault(key, []).append(record)
    for (superlayer, crossing, readout), keyed in readouts.items():
        keyed.sort(key=lambda record: record["slot"])
        if len(keyed) < 2 or len(readouts.get((superlayer ^ 1, crossing, readout), [])) != 1:
            continue
        low, high = keyed[:2]
        slots = (low["slot"], high["slot"])
        if low["cycle"] == high["cycle"]:
            order = "port 0 lower" if low["position"] < high["position"] else "port 1 lower"
            bins.add(("together", slots, order))
        else:
            later = low if low["cycle"] > high["cycle"] else high
            earlier = high if later is low else low
            order = "later lower" if later["position"] < earlier["position"] else "later higher"
            bins.add(("apart", slots, order, "later in " + ("low" if later is low else "high"), later["port"]))
        if len(keyed) > 2:
            by_position = sorted(keyed, key=lambda record: record["position"])[:2]
            by_cycle = sorted(keyed, key=lambda record: (record["cycle"], record["port"]))[:2]
            chosen = {id(low), id(high)}
            if {id(record) for record in by_position} != chosen:
                bins.add(("three", "not the two lowest positions"))
            if {id(record) for record in by_cycle} != chosen:
                bins.add(("three", "not the two written first"))
    return bins


def store_targets():
    slot_pairs = [(a, b) for a in range(4) for b in range(a + 1, 4)]
    targets = set()
    for pair in slot_pairs:
        for order in ("port 0 lower", "port 1 lower"):
            targets.add(("together", pair, order))
        for order in ("later lower", "later higher"):
            for place in ("later in low", "later in high"):
                targets.add(("apart", pair, order, place, 0))
    for superlayer in range(8):
        targets.add(("port 1", superlayer, 0, False))
    targets.add(("three", "not the two lowest positions"))
    return targets


def partner_muon(rng, time, station, position_bin):
    """One superlayer of a partner station, with hits far from the wires so
    that its candidate tends to come after those of the paired station."""
    track = random_track(rng, position_bin, low=800, high=1250)
    return Muon(time, {station: track}, superlayers=(rng.randrange(2),))


def store_scenario(rng):
    """Two segments of one superlayer and crossing (or of two superlayers)
    whose anchors are 8 cycles apart, so that the 4-hit and the 3-hit fit
    reach the store together, with a third segment at times, older segments
    in the low slots, and muons that keep fit units busy. The other
    superlayer of the station holds one segment of the crossing, so that
    the position order of the pair decides both station segments."""
    crossing = SCENARIO_CROSSING
    time = 32 * crossing + rng.randint(-3, 3)
    third = rng.random() < 0.3
    prefill = rng.choice((0, 1, 1, 2)) if third else rng.choice((0, 1, 2, 2, 3, 3, 4))
    fillers = rng.choice((0, 0, 1))
    bins = spread_bins(rng, 2 + int(third) + prefill + fillers)

    station = rng.randrange(4)
    superlayer = rng.randrange(2)
    if rng.random() < 0.7:
        second_station, second_superlayer = station, superlayer
    else:
        second_station, second_superlayer = rng.choice(
            [(s, b) for s in range(4) for b in range(2) if (s, b) != (station, superlayer)]
        )
    partner = rng.choice([t for t in range(4) if t != station])
    second_partner = rng.choice([t for t in range(4) if t != second_station])

    # Pair: one of the two also crosses the other superlayer
    both = (0, 1)
    alone = (superlayer,)
    first_layers, second_layers = (both, alone) if rng.random() < 0.5 else (alone, both)
    if (second_station, second_superlayer) != (station, superlayer):
        second_layers = both if rng.random() < 0.5 else (second_superlayer,)
    position_bin = bins.pop()
    first = Muon(time, {station: random_track(rng, position_bin)}, superlayers=first_layers)
    muons = [first, partner_muon(rng, time, partner, position_bin)]
    position_bin = bins.pop()
    second_time = time + rng.randint(-2, 2)
    missing = {(second_station, second_superlayer): rng.randrange(4)}
    second = Muon(second_time, {second_station: random_track(rng, position_bin)}, superlayers=second_layers,
                  missing=missing)
    muons += [second, partner_muon(rng, second_time, second_partner, position_bin)]

    gap = 8 if rng.random() < 0.6 else rng.randint(0, 40)
    skew = (
        first_port_cycle(first, station, superlayer, SCENARIO_FRAME) + gap
        - first_port_cycle(second, second_station, second_superlayer, SCENARIO_FRAME)
    )
    if max(0, -skew) > min(14, 14 - skew):
        return None
    first_delay = rng.randint(max(0, -skew), min(14, 14 - skew))
    delay_superlayer(first, station, superlayer, first_delay)
    delay_superlayer(second, second_station, second_superlayer, first_delay + skew)

    if third:
        position_bin = bins.pop()
        third_time = time + rng.randint(-2, 2)
        missing = {(station, superlayer): rng.randrange(4)} if rng.random() < 0.5 else {}
        muon = Muon(third_time, {station: random_track(rng, position_bin)}, superlayers=alone, missing=missing)
        delay_superlayer(muon, station, superlayer, rng.randint(0, 12))
        other = rng.choice([t for t in range(4) if t != station])
        muons += [muon, partner_muon(rng, third_time, other, position_bin)]

    # Segments of other crossings in the same superlayer, some read out
    # before the pair arrives and some still stored. A slow one has hits far
    # from the wires and late on the link, so it can be written after a
    # younger one.
    for _ in range(prefill):
        age = rng.choice((rng.randint(-4, 28), rng.randint(34, 46), rng.randint(48, 60)))
        if rng.random() < 0.5:
            track = random_track(rng, bins.pop(), low=800, high=1250)
            muon = Muon(32 * (crossing - age) + rng.randint(-3, 3), {station: track}, superlayers=alone)
            delay_superlayer(muon, station, superlayer, rng.randint(0, 14))
        else:
            track = random_track(rng, bins.pop())
            muon = Muon(32 * (crossing - age) + rng.randint(-3, 3), {station: track}, superlayers=alone)
        muons.append(muon)

    # Work for the fit units around the pair
    for _ in range(fillers):
        other = rng.randrange(4)
        missing = {(other, 0): rng.randrange(4)} if rng.random() < 0.5 else {}
        offset = rng.choice((-6, -5, -4, -3, -2, -1, 1, 2, 3))
        muons.append(Muon(32 * (crossing + offset) + rng.randint(0, 31), {other: random_track(rng, bins.pop())},
                          superlayers=(0,), missing=missing))

    muons.append(marker_muon(rng, crossing + 40))
    return muons, rounded(time, 0)


def fit_scenario(rng):
    """Bursts of two or three muons through all stations, each superlayer a
    4-hit or a 3-hit group."""
    crossing = SCENARIO_CROSSING
    count = rng.choice((2, 2, 3))
    three_share = rng.choice((0.3, 0.5, 0.7))
    bins = spread_bins(rng, count)
    muons = []
    crossings = []
    for index in range(count):
        time = 32 * (crossing + rng.randint(0, 2) * index) + rng.randint(-3, 3)
        tracks = {s: random_track(rng, bins[index]) for s in range(4)}
        missing = {}
        for station in range(4):
            for superlayer in range(2):
                if rng.random() < three_share:
                    missing[(station, superlayer)] = rng.randrange(4)
        muon = Muon(time, tracks, missing=missing)
        for station in range(4):
            for superlayer in range(2):
                if rng.random() < 0.5:
                    delay_superlayer(muon, station, superlayer, rng.randint(0, 10))
        muons.append(muon)
        crossings.append(rounded(time, 0))
    muons.append(marker_muon(rng, crossing + 50))
    return muons, crossings[0]


def fit_bins(core):
    """Candidates issued to a fit unit in the first cycle that it is free."""
    bins = set()
    for unit in range(core.fit_units):
        issued = sorted((cycle, hits) for cycle, u, hits in core.issued if u == unit)
        for (cycle, hits), (following, following_hits) in zip(issued, issued[1:]):
            if following == cycle + (16 if hits == 4 else 8):
                bins.add((unit, hits, following_hits))
    return bins


def fit_targets():
    return {(unit, a, b) for unit in range(4) for a in (3, 4) for b in (3, 4)}


def scenario_case(name, muons, settings=None):
    c = Case(name, **(settings or {}))
    c.sync(SCENARIO_FRAME)
    for muon in muons:
        c.muon(muon, SCENARIO_FRAME)
    return c


def search_scenarios(name, rng, scenario, bins_of, targets, limit):
    """Keeps the scenarios that reach a situation not reached before."""
    reached = set()
    kept = []
    for _ in range(SCENARIO_ATTEMPTS):
        if targets <= reached or len(kept) == limit:
            break
        try:
            made = scenario(rng)
            if made is None:
                continue
            muons, crossing = made
            result = build(scenario_case(name, muons), trace=True)
        except ValueError:
            continue
        if result.core.last_served != 3 or not track_of(result, crossing):
            continue
        found = bins_of(result) - reached
        if found & targets:
            reached |= found
            kept.append((muons, crossing, found))
    return kept, reached


def scenario_sequence(name, kept, settings=None):
    c = Case(name, **(settings or {}))
    c.sync(SCENARIO_FRAME)
    c.expected = []
    per_orbit = (ORBIT_CROSSINGS - SCENARIO_SPACING) // SCENARIO_SPACING
    for index, (muons, crossing, _) in enumerate(kept):
        orbit = index // per_orbit
        if orbit and index % per_orbit == 0:
            c.sync(SCENARIO_FRAME + orbit * ORBIT_CYCLES)
        move = orbit * ORBIT_CROSSINGS + SCENARIO_SPACING * (index % per_orbit)
        for muon in muons:
            c.muon(shifted(muon, move), SCENARIO_FRAME)
        c.expected.append(crossing + move)
    return c


@case
def store_order(rng):
    """Segments of one superlayer and crossing written in one cycle from two
    fit units, or in two cycles, in either position order and into every pair
    of slots, three of them at readout, and second-port writes to every
    superlayer."""
    kept, reached = search_scenarios(
        "store_order", rng, store_scenario, lambda result: store_bins(result.core, SCENARIO_FRAME),
        store_targets(), 48,
    )
    c = scenario_sequence("store_order", kept)
    c.reached = reached
    return c


def check_store_order(c, result):
    traced = build(c, trace=True)
    bins = store_bins(traced.core, SCENARIO_FRAME)
    targets = store_targets()
    missed = sorted(targets - bins, key=str)
    print(f"  store_order: {len(c.expected)} scenarios, {len(targets & bins)} of {len(targets)} store situations, "
          f"{len(bins)} in all, missed {missed}")
    assert bins == c.reached
    assert all(track_of(result, crossing) for crossing in c.expected)


@case
def fit_sequence(rng):
    """3-hit and 4-hit candidates issued to every fit unit in the first cycle
    after its previous candidate, in all four orders, each order on each unit
    in two bursts."""
    kept = []
    reached = set()
    for _ in range(2):
        more, found = search_scenarios(
            "fit_sequence", rng, fit_scenario, lambda result: fit_bins(result.core), fit_targets(), 12,
        )
        kept += more
        reached |= found
    c = scenario_sequence("fit_sequence", kept)
    c.reached = reached
    return c


def check_fit_sequence(c, result):
    bins = fit_bins(result.core)
    targets = fit_targets()
    missed = sorted(targets - bins)
    print(f"  fit_sequence: {len(c.expected)} bursts, {len(targets & bins)} of {len(targets)} unit sequences, "
          f"missed {missed}")
    assert bins == c.reached
    assert all(track_of(result, crossing) for crossing in c.expected)


# ----------------------------------------------------------------------------
# Lanes, partners and copies
# ----------------------------------------------------------------------------

COPY_FRAME = 14


def copy_case(name, **settings):
    c = Case(name, **settings)
    c.sync(COPY_FRAME)
    c.expected = []
    return c


def clear_track(rng, position_bin, slope=None):
    """A line whose drifts mirror about the middle layers fits as well with
    other hit sides and another slope, so such lines are drawn again."""
    while True:
        position, line_slope = random_track(rng, position_bin, slope=slope)
        drifts, _ = layer_drifts(position, line_slope)
        if abs(drifts[0] - drifts[3]) + abs(drifts[1] - drifts[2]) > 300:
            return position, line_slope


def add_muon(c, rng, crossing, bins, slopes=None):
    """Muon with its segment of station s in bins[s], and the crossing that
    its fit rounds to."""
    slopes = slopes or {}
    tracks = {s: clear_track(rng, b, slope=slopes.get(s)) for s, b in bins.items()}
    time = 32 * crossing + rng.randint(-5, 5)
    c.muon(Muon(time, tracks), COPY_FRAME)
    return rounded(time, c.phase)


def bend_to(segments, track, partner):
    """Bend of a track against one matched station, outer minus inner."""
    own = segments[track.station][track.segment]
    other = segments[partner][track.index[partner]]
    difference = other.slope - own.slope if partner > track.station else own.slope - other.slope
    return max(-32, min(31, difference >> 8))


def single_word(result, crossing):
    words = track_of(result, crossing)
    assert len(words) == 1, (crossing, [f"{w:016X}" for w in words])
    return track_fields(words[0])


@case
def stations_2_3(rng):
    """Muons in stations 2 and 3 alone, found by lanes 2 and 3."""
    c = copy_case("stations_2_3")
    for index in range(6):
        position_bin = 3 + 3 * index
        c.expected.append(add_muon(c, rng, 30 + 30 * index, {2: position_bin, 3: position_bin}))
    return c


def check_stations_2_3(c, result):
    for crossing in c.expected:
        _, tracks, kept = selection(result, crossing)
        assert [(t.station, t.mask, t.partner) for t in tracks] == [(2, 0b1100, 3), (3, 0b1100, 2)], tracks
        assert kept == tracks[:1]
        f = single_word(result, crossing)
        assert f["station"] == 2 and f["mask"] == 0b1100 and f["pt"] & 3 == 2, f


@case
def station_pairs(rng):
    """A muon in every station pair, found by both lanes, twice over."""
    c = copy_case("station_pairs")
    pairs = [(s, t) for s in range(4) for t in range(s + 1, 4)]
    for index in range(12):
        pair = pairs[index % 6]
        position_bin = 2 + (index * 7) % 20
        crossing = add_muon(c, rng, 30 + 30 * index, {s: position_bin for s in pair})
        c.expected.append((crossing, pair))
    return c


def check_station_pairs(c, result):
    for crossing, (s, t) in c.expected:
        _, tracks, kept = selection(result, crossing)
        mask = station_mask((s, t))
        assert [(x.station, x.mask) for x in tracks] == [(s, mask), (t, mask)], tracks
        assert kept == tracks[:1]
        f = single_word(result, crossing)
        assert f["station"] == s and f["mask"] == mask and f["pt"] & 3 == s, f
    assert {pair for _, pair in c.expected} == {(s, t) for s in range(4) for t in range(s + 1, 4)}


# pT codes of 8, 9, 12 and 20 GeV in half GeV, lanes 0 to 3
LANE_PT = (16, 18, 24, 40)


def lane_pt_word(station, address):
    charge = address >> 5 & 1
    return LANE_PT[station] | charge << 9 | 12 << 10


@case
def lane_pt(rng):
    """Four-station muons whose lanes' tables give different pT at equal
    quality. The lane 0 copy, with the lowest pT, must leave."""
    c = copy_case("lane_pt", momentum_source=lane_pt_word)
    for index in range(6):
        position_bin = 3 + 3 * index
        c.expected.append(add_muon(c, rng, 30 + 30 * index, {s: position_bin for s in range(4)}))
    return c


def check_lane_pt(c, result):
    for crossing in c.expected:
        _, tracks, kept = selection(result, crossing)
        assert [(t.station, t.mask, t.pt) for t in tracks] == [(s, 0xF, LANE_PT[s]) for s in range(4)], tracks
        assert kept == tracks[:1]
        f = single_word(result, crossing)
        assert f["station"] == 0 and f["mask"] == 0xF and f["pt"] == LANE_PT[0], f


@case
def two_muons_apart(rng):
    """Two muons in one crossing, eleven bins apart, each found by every
    lane that it crosses. The copies of one must not remove the other."""
    c = copy_case("two_muons_apart")
    sets = [
        ((0, 1, 2, 3), (0, 1, 2, 3)),
        ((0, 1, 2), (1, 2, 3)),
        ((0, 2), (1, 3)),
        ((1, 2, 3), (0, 1, 3)),
        ((2, 3), (0, 1, 2, 3)),
        ((0, 3), (0, 3)),
        ((1, 3), (0, 2, 3)),
        ((0, 1), (2, 3)),
    ]
    for index, (first, second) in enumerate(sets):
        crossing = 30 + 30 * index
        time = 32 * crossing + rng.randint(-5, 5)
        for stations, position_bin in ((first, 3 + index), (second, 14 + index)):
            tracks = {s: clear_track(rng, position_bin) for s in stations}
            c.muon(Muon(time + rng.randint(-3, 3), tracks), COPY_FRAME)
        c.expected.append((rounded(time, c.phase), first, second))
    return c


def check_two_muons_apart(c, result):
    for crossing, first, second in c.expected:
        _, tracks, kept = selection(result, crossing)
        masks = sorted((station_mask(first), station_mask(second)))
        assert len(tracks) == len(first) + len(second), tracks
        assert sorted(t.mask for t in kept) == masks, kept
        words = track_of(result, crossing)
        assert sorted(track_fields(w)["mask"] for w in words) == masks, words
        for word in words:
            f = track_fields(word)
            assert f["station"] == min(s for s in range(4) if f["mask"] >> s & 1), f


@case
def pairing_chains(rng):
    """Chains of a wrong pairing between close muons, each twice.
    Chain 1: A = (0.0, 1.0), B = (0.1, 1.1), lane 0 pairs 0.1 with 1.0.
    Chain 2: A in stations 0 to 2, B in stations 2 and 3, lane 0 reaches
    two bins below and pairs B's station 2 segment. Chain 3: A in stations
    0 and 1, B in stations 2 and 3, lane 1 pairs B's station 2 segment, so
    that a removed copy makes the wrong pairing."""
    fields = {}
    c = copy_case("pairing_chains")
    for index, (low, high, third) in enumerate(((5, 10, 8), (14, 20, 17))):
        crossing = 30 + 90 * index
        time = 32 * crossing + rng.randint(-5, 5)
        c.muon(Muon(time, {s: clear_track(rng, low) for s in (0, 1)}), COPY_FRAME)
        c.muon(Muon(time + rng.randint(-2, 2), {0: clear_track(rng, low + 1), 1: clear_track(rng, low + 2)}),
               COPY_FRAME)
        c.expected.append((1, rounded(time, c.phase)))

        crossing += 30
        time = 32 * crossing + rng.randint(-5, 5)
        c.muon(Muon(time, {s: clear_track(rng, high) for s in (0, 1, 2)}), COPY_FRAME)
        c.muon(Muon(time + rng.randint(-2, 2), {2: clear_track(rng, high - 2), 3: clear_track(rng, high - 3)}),
               COPY_FRAME)
        fields[(0, high)] = {2: (high - 2, high + 1)}
        c.expected.append((2, rounded(time, c.phase)))

        crossing += 30
        time = 32 * crossing + rng.randint(-5, 5)
        c.muon(Muon(time, {s: clear_track(rng, third) for s in (0, 1)}), COPY_FRAME)
        c.muon(Muon(time + rng.randint(-2, 2), {2: clear_track(rng, third - 2), 3: clear_track(rng, third - 3)}),
               COPY_FRAME)
        fields[(1, third)] = {2: (third - 2, third + 1)}
        c.expected.append((3, rounded(time, c.phase)))
    c.window_source = window_table(fields)
    return c


def check_pairing_chains(c, result):
    for chain, crossing in c.expected:
        _, tracks, kept = selection(result, crossing)
        found = [(t.station, t.segment, t.mask, t.index) for t in tracks]
        if chain == 1:
            assert found == [
                (0, 0, 0b0011, (0, 0, 0, 0)),
                (0, 1, 0b0011, (1, 0, 0, 0)),
                (1, 0, 0b0011, (0, 0, 0, 0)),
                (1, 1, 0b0011, (1, 1, 0, 0)),
            ], found
            expected = [(0, 0), (0, 1)]
        elif chain == 3:
            assert found == [
                (0, 0, 0b0011, (0, 0, 0, 0)),
                (1, 0, 0b0111, (0, 0, 0, 0)),
                (2, 0, 0b1100, (0, 0, 0, 0)),
                (3, 0, 0b1100, (0, 0, 0, 0)),
            ], found
            expected = [(0, 0), (3, 0)]
        else:
            assert found == [
                (0, 0, 0b0111, (0, 0, 0, 0)),
                (1, 0, 0b0111, (0, 0, 1, 0)),
                (2, 0, 0b1100, (0, 0, 0, 0)),
                (2, 1, 0b0111, (0, 0, 1, 0)),
                (3, 0, 0b1100, (0, 0, 0, 0)),
            ], found
            expected = [(0, 0), (3, 0)]
        assert [(t.station, t.segment) for t in kept] == expected, kept
        words = sorted(track_of(result, crossing))
        assert words == sorted(t.word() for t in kept), words


# Crossing layout: bins of the lone muon C in station 1, of A in stations 1
# and 2, and of B in station 2, and whether lane 2's window for A's station 2
# segment is closed towards station 1. B lies below A in station 2 in the
# first four, so its lane 2 copy is T2.0, and above A in the last four, so
# that copy is T2.1. No bin with a changed window field holds a segment of
# another crossing in that station.
LANE1_PAIRINGS = [
    (3, 10, 10, 8, False),
    (13, 20, 21, 18, False),
    (2, 8, 9, 5, True),
    (9, 16, 16, 13, False),
    (3, 7, 7, 10, False),
    (11, 15, 16, 18, False),
    (1, 4, 4, 6, True),
    (6, 12, 13, 15, False),
]


@case
def lane1_wrong_pairing(rng):
    """Wrong pairings by segment 1 of lane 1. Muon A crosses stations 1 and
    2, muon B stations 2 and 3, and a muon C seen in station 1 alone lies
    below A, so that A's station 1 segment is 1.1. Lane 1's window for 1.1
    takes B's station 2 segment. The lane 2 tracks are then related one
    way to T1.1 and removed by it, and B's lane 2 copy must not remove
    T3.0, so A and B both leave."""
    fields = {}
    c = copy_case("lane1_wrong_pairing")
    for index, (lone, first, second, other, closed) in enumerate(LANE1_PAIRINGS):
        crossing = 30 + 30 * index
        time = 32 * crossing + rng.randint(-5, 5)
        below = other < second
        outer = other - 1 if below else other + 1
        c.muon(Muon(time, {1: clear_track(rng, first), 2: clear_track(rng, second)}), COPY_FRAME)
        c.muon(Muon(time + rng.randint(-2, 2), {2: clear_track(rng, other), 3: clear_track(rng, outer)}), COPY_FRAME)
        c.muon(Muon(time + rng.randint(-2, 2), {1: clear_track(rng, lone)}), COPY_FRAME)
        fields[(1, first)] = {2: (other, max(other, first) + 1)}
        if closed:
            fields[(2, second)] = {1: CLOSED}
        c.expected.append((rounded(time, c.phase), below, closed))
    c.window_source = window_table(fields)
    return c


def check_lane1_wrong_pairing(c, result):
    for crossing, below, closed in c.expected:
        _, tracks, kept = selection(result, crossing)
        found = [(t.station, t.segment, t.mask, t.index) for t in tracks]
        if below:
            expected = [
                (1, 1, 0b0110, (0, 1, 0, 0)),
                (2, 0, 0b1100, (0, 0, 0, 0)),
                (2, 1, 0b0110, (0, 1, 1, 0)),
                (3, 0, 0b1100, (0, 0, 0, 0)),
            ]
        else:
            expected = [
                (1, 1, 0b0110, (0, 1, 1, 0)),
                (2, 0, 0b0110, (0, 1, 0, 0)),
                (2, 1, 0b1100, (0, 0, 1, 0)),
                (3, 0, 0b1100, (0, 0, 1, 0)),
            ]
        copy_segment = 0 if below else 1
        if closed:
            expected = [e for e in expected if e[0] != 2 or e[1] == copy_segment]
        assert found == expected, found

        # T1.1 (entry 3) is the only earlier track related one way to B's
        # lane 2 copy, which alone would remove T3.0
        wrong, outer = tracks[0], tracks[-1]
        copy = next(t for t in tracks if t.station == 2 and t.segment == copy_segment)
        assert 2 * wrong.station + wrong.segment == 3
        assert wrong.holds(copy) and not copy.holds(wrong)
        assert copy.holds(outer) and outer.holds(copy)
        assert not wrong.holds(outer) and not outer.holds(wrong)

        assert [(t.station, t.segment) for t in kept] == [(1, 1), (3, 0)], kept
        words = sorted(track_of(result, crossing))
        assert words == sorted(t.word() for t in kept), words
    layouts = {(below, closed) for _, below, closed in c.expected}
    assert layouts == {(b, s) for b in (True, False) for s in (True, False)}


@case
def one_way_match(rng):
    """Station pairs whose windows match in one direction only: one lane's
    field for the other station is closed, so the other lane reports."""
    pairs = [
        ((0, 1), 1), ((0, 1), 0), ((1, 2), 1), ((2, 3), 2),
        ((0, 3), 0), ((1, 3), 3), ((0, 2), 2), ((1, 3), 1),
    ]
    fields = {}
    c = copy_case("one_way_match")
    for index, ((s, t), closed) in enumerate(pairs):
        position_bin = 2 + 2 * index
        crossing = add_muon(c, rng, 30 + 30 * index, {s: position_bin, t: position_bin})
        fields[(closed, position_bin)] = {t if closed == s else s: CLOSED}
        c.expected.append((crossing, (s, t), t if closed == s else s))
    c.window_source = window_table(fields)
    return c


def check_one_way_match(c, result):
    for crossing, pair, lane in c.expected:
        _, tracks, kept = selection(result, crossing)
        assert [t.station for t in tracks] == [lane] and kept == tracks, tracks
        f = single_word(result, crossing)
        assert f["station"] == lane and f["mask"] == station_mask(pair) and f["pt"] & 3 == lane, f
    assert any(lane == 3 for _, _, lane in c.expected)


@case
def partner_below(rng):
    """Tracks whose partner lies below the lane, found alone by the upper
    lane, and tracks with matches on both sides of the lane. Slopes are
    chosen so that the other candidate partner gives another bend."""
    entries = [
        # stations, closed windows, reporting lane, partner, slopes
        ((1, 2), {(1, 2)}, 2, 1, {1: -200, 2: 200}),
        ((0, 3), {(0, 3)}, 3, 0, {0: -300, 3: 100}),
        ((0, 1, 3), {(0, 1), (0, 3)}, 1, 3, {0: 300, 1: 120, 3: 300}),
        ((1, 2, 3), {(1, 2), (1, 3), (2, 1), (2, 3)}, 3, 2, {1: -300, 2: 120, 3: 300}),
        ((1, 2, 3), {(1, 2), (1, 3)}, 2, 3, {1: 300, 2: 120, 3: 300}),
        ((0, 1, 2), {(0, 1), (0, 2), (1, 0), (1, 2)}, 2, 1, {0: 300, 1: 120, 2: -300}),
    ]
    fields = {}
    c = copy_case("partner_below")
    for index, (stations, closed, lane, partner, slopes) in enumerate(entries):
        position_bin = 3 + 3 * index
        crossing = add_muon(c, rng, 30 + 30 * index, {s: position_bin for s in stations}, slopes)
        for own, other in closed:
            fields.setdefault((own, position_bin), {})[other] = CLOSED
        c.expected.append((crossing, stations, lane, partner))
    c.window_source = window_table(fields)
    return c


def check_partner_below(c, result):
    both_sides = 0
    for crossing, stations, lane, partner in c.expected:
        segments, tracks, kept = selection(result, crossing)
        assert [t.station for t in kept] == [lane], kept
        track = kept[0]
        assert track.partner == partner and track.mask == station_mask(stations), track
        f = single_word(result, crossing)
        assert f["station"] == lane and f["mask"] == track.mask, f

        # Every other matched station would read another word
        track_class = track.address >> 6
        for other in stations:
            if other in (lane, partner):
                continue
            address = track_class << 6 | (bend_to(segments, track, other) & 0x3F)
            assert momentum_word(lane, address) != momentum_word(lane, track.address), (crossing, other)
        assert track.address & 0x3F == bend_to(segments, track, partner) & 0x3F
        others = [t for t in range(4) if t != lane]
        assert track_class == sum(1 << f for f, t in enumerate(others) if t in stations)
        below = [s for s in stations if s < lane]
        above = [s for s in stations if s > lane]
        both_sides += bool(below and above)
        assert partner == (min(above) if above else max(below))
    assert both_sides >= 2
    assert any(partner < lane for _, _, lane, partner in c.expected)


# ----------------------------------------------------------------------------
# Candidate records
# ----------------------------------------------------------------------------

@dataclass
class CandidateRecord:
    candidate: object
    anchor: tuple = None
    shift: int = None
    leave: int = None
    issue: int = None


class Watch:
    """Follows every candidate of a model run: the entry, layer and position
    of its anchor, the pop that moved it from the second slot of its builder
    queue to the head, its move to the dispatch queue and its issue."""

    def __init__(self):
        self.anchors = {}
        self.records = {}
        self.queues = []

    def record(self, candidate):
        if id(candidate) not in self.records:
            index = 2 * candidate.station + candidate.superlayer
            self.records[id(candidate)] = CandidateRecord(
                candidate, anchor=self.anchors.get((index, candidate.anchor_cycle)))
        return self.records[id(candidate)]

    def attach(self, core):
        issue = core.fit_issue

        def fit_issue(cycle, unit, candidate):
            self.record(candidate).issue = cycle
            issue(cycle, unit, candidate)

        core.fit_issue = fit_issue

    def before(self, core, cycle):
        for index, entry in core.anchor_due.get(cycle, []):
            hit = core.hitbuf[index][entry]
            self.anchors[(index, cycle)] = (entry, hit.layer, hit.position)
        self.queues = [list(queue) for queue in core.builder_queues]

    def after(self, core, cycle):
        for old, new in zip(self.queues, core.builder_queues):
            if old and all(candidate is not old[0] for candidate in new):
                self.record(old[0]).leave = cycle
                if len(old) > 1:
                    self.record(old[1]).shift = cycle


# ----------------------------------------------------------------------------
# Consecutive crossings
# ----------------------------------------------------------------------------

@case
def consecutive_crossings(rng):
    """Two muons of one station in each of two consecutive crossings, for
    every lane. The lane's partner station differs between the crossings,
    so its tracks of the second crossing have other masks, and they are
    matched before the words of the first crossing leave. Each muon crosses
    one superlayer a station to keep the link and the builder queue within
    their limits."""
    plan = [
        # lane, partner in the first crossing, partner in the second
        (0, 1, 2), (0, 3, 1), (1, 2, 3), (1, 3, 0),
        (2, 3, 1), (2, 3, 0), (3, 2, 1), (3, 2, 0),
    ]
    fields = {}
    c = copy_case("consecutive_crossings")
    for index, (lane, first, second) in enumerate(plan):
        crossing = 30 + 40 * index
        bins = [(3 + index % 4, 13 + index % 4), (7 + index % 4, 18 + index % 4)]
        crossings = []
        for step, partner in enumerate((first, second)):
            time = 32 * (crossing + step) + rng.randint(-5, 5)
            superlayer = (index + step) % 2
            for position_bin in bins[step]:
                tracks = {s: clear_track(rng, position_bin) for s in (lane, partner)}
                c.muon(Muon(time + rng.randint(-2, 2), tracks, superlayers=(superlayer,)), COPY_FRAME)
                if step == 0 and partner < lane:
                    fields[(partner, position_bin)] = {lane: CLOSED}
            crossings.append(rounded(time, c.phase))
        c.expected.append((lane, first, second, crossings))
    c.window_source = window_table(fields)
    return c


def check_consecutive_crossings(c, result):
    for lane, first, second, (crossing, following) in c.expected:
        assert following == crossing + 1, (crossing, following)
        _, tracks, kept = selection(result, crossing)
        own = [t for t in tracks if t.station == lane]
        assert [(t.segment, t.mask) for t in own] == [(j, station_mask((lane, first))) for j in range(2)], tracks
        assert kept == own, kept
        assert sorted(track_of(result, crossing)) == sorted(t.word() for t in own)

        # The lane's tracks of the next crossing, read out three cycles later
        _, later, _ = selection(result, following)
        after = [t for t in later if t.station == lane]
        assert [(t.segment, t.mask) for t in after] == [(j, station_mask((lane, second))) for j in range(2)], later


# ----------------------------------------------------------------------------
# Segments in the last crossing before their readout
# ----------------------------------------------------------------------------

# INVERSE_VELOCITY at an eighth of nominal puts the fitted crossing about 30
# crossings ahead of the muon, so a segment reaches the store about 30
# cycles before its readout, and a backlog of fits closes that gap.
LAST_CROSSING_SETTINGS = {"vinv": 32}


def aimed_muon(rng, muon, station, superlayer, port):
    """The muon moved so that its first hit in one superlayer reaches the
    link in the given cycle, or None."""
    for _ in range(40):
        now = first_port_cycle(muon, station, superlayer, SCENARIO_FRAME)
        if now == port:
            return muon
        muon = shifted(muon, 0)
        muon.time += (32 * (port - now)) // 3 + rng.randint(-1, 1)
    return None


def last_crossing_scenario(rng):
    """A muon in two stations and one superlayer, the same line in both, and
    a stream of single-station candidates anchored in the 45 cycles before
    it, which keeps the fit units behind."""
    crossing = SCENARIO_CROSSING
    muon_bin = rng.randint(2, 21)
    bins = [b for b in range(2, 22) if abs(b - muon_bin) > 2]
    stations = sorted(rng.sample(range(4), 2))
    line = clear_track(rng, muon_bin)
    superlayer = rng.randrange(2)
    muon = Muon(32 * crossing + rng.randint(0, 31), {s: line for s in stations}, superlayers=(superlayer,))
    port = first_port_cycle(muon, stations[0], superlayer, SCENARIO_FRAME)
    muons = [muon]
    for _ in range(rng.randint(20, 28)):
        station = rng.randrange(4)
        other = rng.randrange(2)
        missing = {(station, other): rng.randrange(4)} if rng.random() < 0.3 else {}
        filler = Muon(muon.time, {station: random_track(rng, rng.choice(bins))}, superlayers=(other,),
                      missing=missing)
        filler = aimed_muon(rng, filler, station, other, port + rng.randint(-45, 0))
        if filler is None:
            return None
        muons.append(filler)
    muons.append(marker_muon(rng, crossing + 40))
    return muons


def last_crossing_bins(result):
    """Segments offered in the crossing before their readout that reach a
    track word, by fit unit, phase of the offer and bit 1 of the crossing."""
    bins = set()
    for record in store_history(result.core, SCENARIO_FRAME):
        margin = record["readout"] - record["cycle"]
        if record["slot"] is None or not 1 <= margin <= 3:
            continue
        station = record["superlayer"] // 2
        for word in track_of(result, record["crossing"]):
            mask = track_fields(word)["mask"]
            if mask >> station & 1 and mask != 1 << station:
                bins.add((record["unit"], 3 - margin, record["crossing"] >> 1 & 1))
    return bins


def last_crossing_targets():
    return {(unit, phase, bit) for unit in range(4) for phase in range(3) for bit in range(2)}


@case
def store_last_crossing(rng):
    """Segments that reach the store in the last crossing before their
    readout, from every fit unit in every phase, with fitted crossings of
    either value of bit 1, each paired into a track word."""
    targets = last_crossing_targets()
    reached = set()
    kept = []
    for _ in range(SCENARIO_ATTEMPTS):
        if targets <= reached:
            break
        muons = last_crossing_scenario(rng)
        if muons is None:
            continue
        try:
            result = build(scenario_case("store_last_crossing", muons, LAST_CROSSING_SETTINGS), trace=True)
        except ValueError:
            continue
        found = last_crossing_bins(result) - reached
        if result.core.last_served != 3 or not found & targets:
            continue
        reached |= found
        crossing = min(word >> 52 for _, word in result.tracks)
        kept.append((muons, crossing, found))
    c = scenario_sequence("store_last_crossing", kept, LAST_CROSSING_SETTINGS)
    c.reached = reached
    return c


def check_store_last_crossing(c, result):
    traced = build(c, trace=True)
    bins = last_crossing_bins(traced)
    targets = last_crossing_targets()
    print(f"  store_last_crossing: {len(c.expected)} scenarios, {len(targets & bins)} of {len(targets)} "
          f"unit, phase and crossing bins, missed {sorted(targets - bins)}")
    assert bins == c.reached and targets <= bins
    assert all(track_of(result, crossing) for crossing in c.expected)


# ----------------------------------------------------------------------------
# Builder queue heads at their deadline
# ----------------------------------------------------------------------------

# A builder keeps the stamp at which each entry expires. A head that leaves
# its queue 44 to 59 cycles after its anchor slot goes on to a fit, so an
# expiry stamp 16 cycles early at the head would drop it instead, and that
# shows where its segment reaches a track word. Whether bit 4 of the stamp
# makes the error early or late depends on the stamp at the start of the
# case, which the model does not know, so every station needs such heads for
# every stamp offset modulo 32.
STAMP_SPAN = 32


def overload_scenario(rng):
    """Eight candidates a station within seven crossings, each muon in two
    stations and one superlayer, which keeps every builder queue full."""
    crossing = SCENARIO_CROSSING
    muons = []
    for k in range(8):
        for stations in ((0, 1), (2, 3)) if k % 2 == 0 else ((1, 2), (3, 0)):
            line = random_track(rng, rng.randint(2, 21), low=200, high=1800)
            superlayer = k // 2 % 2
            missing = {(s, superlayer): rng.randrange(4) for s in stations if rng.random() < 0.15}
            muons.append(Muon(32 * crossing + rng.randint(0, 192), {s: line for s in stations},
                              superlayers=(superlayer,), missing=missing))
    muons.append(marker_muon(rng, crossing + 60))
    return muons


def deadline_heads(watch, result, shift=0):
    """Heads that came to the front of a builder queue by a shift at most 42
    cycles after their anchor slot, left it 44 to 59 cycles after it and
    were issued, and whose station is in a track word of their segment's
    crossing, as (station, anchor cycle)."""
    heads = []
    for record in watch.records.values():
        candidate = record.candidate
        anchor = candidate.anchor_cycle
        if record.shift is None or record.leave is None or record.issue is None:
            continue
        if record.shift > anchor + 42 or not 44 <= record.leave - anchor <= 59:
            continue
        segment = result.core.fit(candidate)
        if segment is None:
            continue
        if any(track_fields(word)["mask"] >> candidate.station & 1 for word in track_of(result, segment.crossing)):
            heads.append((candidate.station, anchor + shift))
    return heads


def stamp_offsets(heads):
    """Stamp offsets at which some head of each station has bit 4 of its
    expiry stamp set, so that the error makes it expire early."""
    offsets = {station: set() for station in range(4)}
    for station, anchor in heads:
        for offset in range(STAMP_SPAN):
            if (anchor + offset + FIT_DEADLINE - 1) >> 4 & 1:
                offsets[station].add(offset)
    return offsets


def slot_shift(index):
    per_orbit = (ORBIT_CROSSINGS - SCENARIO_SPACING) // SCENARIO_SPACING
    return 3 * (index // per_orbit * ORBIT_CROSSINGS + SCENARIO_SPACING * (index % per_orbit))


@case
def builder_deadline(rng):
    """Bursts that fill every builder queue, so that heads moved up by a
    shift leave their queue just before their deadline and reach a track
    word, in every station and for every stamp offset."""
    heads = []
    kept = []
    for _ in range(SCENARIO_ATTEMPTS):
        reached = stamp_offsets(heads)
        if all(len(offsets) == STAMP_SPAN for offsets in reached.values()):
            break
        muons = overload_scenario(rng)
        watch = Watch()
        try:
            result = build(scenario_case("builder_deadline", muons), watch=watch)
        except ValueError:
            continue
        found = deadline_heads(watch, result, slot_shift(len(kept)))
        more = stamp_offsets(heads + found)
        if result.core.last_served != 3 or all(more[s] == reached[s] for s in range(4)):
            continue
        heads += found
        kept.append((muons, SCENARIO_CROSSING, found))
    c = scenario_sequence("builder_deadline", kept)
    c.heads = sorted(heads)
    return c


def check_builder_deadline(c, result):
    watch = Watch()
    watched = build(c, watch=watch)
    assert watched.tracks == result.tracks
    heads = deadline_heads(watch, watched)
    offsets = stamp_offsets(heads)
    print(f"  builder_deadline: {len(c.expected)} bursts, {len(heads)} heads issued just before their deadline, "
          f"stamp offsets reached by station {[len(offsets[s]) for s in range(4)]} of {STAMP_SPAN}")
    assert sorted(heads) == c.heads
    assert all(len(offsets[s]) == STAMP_SPAN for s in range(4))
    assert result.counters["deadline"] > 0 and result.counters["queue_full"] > 0


# ----------------------------------------------------------------------------
# Anchors of lanes 1 to 3 in every buffer entry
# ----------------------------------------------------------------------------

# Each scenario is a muon in one superlayer of the lane's station and of its
# partner, behind lone hits that hold the lower entries of the lane's buffer.
# Lane 1 pairs with station 2, lane 2 with station 3 and lane 3 with station
# 1, whose window towards station 3 is closed, so the lane's own word leaves
# with its own segment in it.
ENTRY_PARTNER = {1: 2, 2: 3, 3: 1}
ENTRY_SPACING = 70
ENTRY_FIELDS = {(1, position_bin): {3: CLOSED} for position_bin in range(32)}


def entry_scenario(rng, station, superlayer, entry):
    """Muon whose anchor in the given superlayer of the station should land
    in the given entry, and the lone hits in front of it, as (cycle, cell)."""
    partner = ENTRY_PARTNER[station]
    position_bin = rng.randint(2, 21)
    tracks = {s: clear_track(rng, position_bin) for s in (station, partner)}
    muon = Muon(32 * SCENARIO_CROSSING + rng.randint(0, 31), tracks, superlayers=(superlayer,))
    port = first_port_cycle(muon, station, superlayer, SCENARIO_FRAME)
    wires = layer_drifts(*tracks[station])[1]
    cells = [cell for cell in range(96) if min(abs(2 * cell - wire) for wire in wires) > 8]
    return muon, [(port - 66 + k, cell) for k, cell in enumerate(rng.sample(cells, entry))]


def entry_case(name, scenarios):
    c = Case(name, window_source=window_table(ENTRY_FIELDS))
    c.sync(SCENARIO_FRAME)
    per_orbit = (ORBIT_CROSSINGS - ENTRY_SPACING) // ENTRY_SPACING
    for index, (station, superlayer, muon, lone) in enumerate(scenarios):
        orbit = index // per_orbit
        if orbit and index % per_orbit == 0:
            c.sync(SCENARIO_FRAME + orbit * ORBIT_CYCLES)
        move = orbit * ORBIT_CROSSINGS + ENTRY_SPACING * (index % per_orbit)
        c.muon(shifted(muon, move), SCENARIO_FRAME)
        for cycle, cell in lone:
            lone_word(c, SCENARIO_FRAME, cycle + 3 * move, station, superlayer, 0, cell)
    return c


def entry_bins(watch, result):
    """Buffer entry and position bit 4 of every anchor of lanes 1 to 3 whose
    segment leaves in a word of its own lane, where a change of that bit
    changes the segment."""
    core = result.core
    bins = set()
    for record in watch.records.values():
        candidate = record.candidate
        if candidate.station == 0 or record.issue is None:
            continue
        entry, layer, position = record.anchor
        assert candidate.position[layer] == position
        segment = core.fit(candidate)
        positions = list(candidate.position)
        positions[layer] ^= 16
        changed = core.fit(replace(candidate, position=positions))
        if segment is None or changed is None:
            continue
        shown = [(s.crossing, s.position, clamp(s.slope, -4096, 4095)) for s in (segment, changed)]
        if shown[0] == shown[1]:
            continue
        for word in track_of(result, segment.crossing):
            if track_fields(word)["station"] == candidate.station and (word >> 13) & 0x7FFFF == segment.position:
                bins.add((candidate.station, candidate.superlayer, entry, position >> 4 & 1))
    return bins


def entry_targets():
    return {(s, b, e, v) for s in range(1, 4) for b in range(2) for e in range(HITBUF_ENTRIES) for v in range(2)}


@case
def lane_entries(rng):
    """Track words of lanes 1 to 3 whose own segment was anchored in every
    entry of both buffers of the lane's station, with bit 4 of the anchor's
    drift position at 0 and at 1."""
    reached = set()
    scenarios = []
    for station, superlayer, entry, bit in sorted(entry_targets()):
        if (station, superlayer, entry, bit) in reached:
            continue
        for _ in range(200):
            muon, lone = entry_scenario(rng, station, superlayer, entry)
            c = entry_case("lane_entries", [(station, superlayer, muon, lone)])
            watch = Watch()
            try:
                result = build(c, watch=watch)
            except ValueError:
                continue
            found = entry_bins(watch, result)
            if (station, superlayer, entry, bit) in found:
                reached |= found
                scenarios.append((station, superlayer, muon, lone))
                break
    c = entry_case("lane_entries", scenarios)
    c.reached = reached
    return c


def check_lane_entries(c, result):
    watch = Watch()
    watched = build(c, watch=watch)
    assert watched.tracks == result.tracks
    bins = entry_bins(watch, watched)
    targets = entry_targets()
    print(f"  lane_entries: {len(bins & targets)} of {len(targets)} lane, superlayer, entry and bit bins, "
          f"missed {sorted(targets - bins)}")
    assert bins == c.reached and targets <= bins


# ----------------------------------------------------------------------------
# Station segments of two muons
# ----------------------------------------------------------------------------

WIDE = (0, 31)

# Crossing layout: the station whose superlayers hold two segments and one,
# the superlayer with two, the muon seen in both superlayers, the partner
# station, the bins of muons A and B, and whether the windows of both
# stations take every bin. In the first two the single segment is B's, and
# pairing by index would combine it with A's.
STATION_PAIRINGS = [
    (0, 0, "B", 1, 4, 14, True),
    (2, 1, "B", 3, 6, 16, False),
    (1, 0, "A", 0, 8, 19, False),
    (3, 1, "A", 2, 10, 20, False),
]


@case
def station_pairing(rng):
    """Two muons A and B in one crossing. One station has both muons in one
    superlayer and a single muon in the other, and the partner station has
    both in each superlayer. The single segment must be combined with the
    segment of its own muon, and the other muon's segment stands alone."""
    fields = {}
    c = copy_case("station_pairing")
    for index, (station, double, single, partner, low, high, wide) in enumerate(STATION_PAIRINGS):
        crossing = 30 + 30 * index
        time = 32 * crossing + rng.randint(-4, 4)
        for muon, position_bin in (("A", low), ("B", high)):
            superlayers = (0, 1) if muon == single else (double,)
            c.muon(Muon(time, {station: clear_track(rng, position_bin)}, superlayers=superlayers), COPY_FRAME)
            c.muon(Muon(time, {partner: clear_track(rng, position_bin)}), COPY_FRAME)
            if wide:
                for s in (station, partner):
                    fields[(s, position_bin)] = {t: WIDE for t in range(4) if t != s}
        c.expected.append((rounded(time, c.phase), station, single, partner, low, high))
    c.window_source = window_table(fields)
    return c


def check_station_pairing(c, result):
    for crossing, station, single, partner, low, high in c.expected:
        segments, _, _ = selection(result, crossing)
        assert [g.position >> 14 for g in segments[station]] == [low, high], segments[station]
        assert [g.quality for g in segments[station]] == ([4, 8] if single == "B" else [8, 4]), segments[station]
        assert [g.quality for g in segments[partner]] == [8, 8], segments[partner]
        words = track_of(result, crossing)
        assert len(words) == 2, words
        assert sorted((word >> 13 & 0x7FFFF) >> 14 for word in words) == [low, high], words
        for word in words:
            assert track_fields(word)["mask"] == station_mask((station, partner)), track_fields(word)


# ----------------------------------------------------------------------------
# Superlayer segments two bins or more apart
# ----------------------------------------------------------------------------

# Crossing layout: the station with one segment in each superlayer, the
# partner station with both muons in both superlayers, and the position
# bins of the superlayer-0 and superlayer-1 segments. Where superlayer 1
# lies lower, station segment 0 still holds the superlayer-0 segment.
SPLIT_SINGLES = [
    (0, 1, 4, 17),
    (2, 3, 18, 5),
    (3, 1, 7, 20),
    (1, 2, 21, 3),
]

# Line slopes a layer of the superlayer-0 and superlayer-1 muons, both in
# slope bin 8. They differ by over one bend step, so that a segment
# averaged from both muons changes the momentum word even where the
# partner's lane reports the track.
SPLIT_SLOPES = (40, 300)


@case
def pairing_split_single(rng):
    """Muon A alone in one superlayer of a station and muon B alone in the
    other, both muons in both superlayers of a partner station, and every
    window field taking every bin. The two segments are too far apart to
    be averaged, so each stands alone and both muons leave, each with its
    own position."""
    c = copy_case("pairing_split_single", window_source=wide_window)
    for index, (station, partner, first, second) in enumerate(SPLIT_SINGLES):
        crossing = 30 + 30 * index
        time = 32 * crossing + rng.randint(-4, 4)
        for superlayer, position_bin in enumerate((first, second)):
            slope = SPLIT_SLOPES[superlayer]
            line = clear_track(rng, position_bin, slope=slope)
            c.muon(Muon(time, {station: line}, superlayers=(superlayer,)), COPY_FRAME)
            c.muon(Muon(time, {partner: clear_track(rng, position_bin, slope=slope)}), COPY_FRAME)
        c.expected.append((rounded(time, c.phase), station, partner, first, second))
    return c


def check_pairing_split_single(c, result):
    for crossing, station, partner, first, second in c.expected:
        segments, _, _ = selection(result, crossing)
        assert [(g.position >> 14, g.quality) for g in segments[station]] == [(first, 4), (second, 4)], segments
        assert [(g.position >> 14, g.quality) for g in segments[partner]] == sorted([(first, 8), (second, 8)])
        lane = min(station, partner)
        words = track_of(result, crossing)
        assert sorted(word >> 13 & 0x7FFFF for word in words) == sorted(g.position for g in segments[lane]), words
        for word in words:
            fields = track_fields(word)
            assert fields["mask"] == station_mask((station, partner)) and fields["station"] == lane, fields
    assert result.counters["store_drop"] == 0 and result.core.store_drops["pairing"] == 0


# Crossing layout: the station with two segments in each superlayer, the
# partner station that muons A and B cross in both superlayers, the station
# that muon C crosses in both, the bins of A, B and C, the muons of
# superlayers 0 and 1, the bins and qualities of the station's two
# segments, and the number of superlayer-1 segments dropped.
SPLIT_DOUBLES = [
    (0, 1, 2, {"A": 4, "B": 10, "C": 18}, "AB", "AC", [(4, 8), (10, 4)], 1),
    (2, 3, 0, {"A": 8, "B": 16, "C": 2}, "AB", "BC", [(8, 4), (16, 8)], 1),
    (1, 0, 3, {"A": 6, "B": 20, "C": 12}, "AC", "AB", [(6, 8), (12, 4)], 1),
    (3, 2, 1, {"A": 9, "B": 15, "C": 3}, "AB", "AC", [(9, 4), (15, 4)], 2),
]


def split_case(name, rng, layouts):
    c = copy_case(name)
    for index, (station, partner, third, bins, first, second, _, _) in enumerate(layouts):
        crossing = 30 + 30 * index
        time = 32 * crossing + rng.randint(-4, 4)
        for muon, position_bin in bins.items():
            superlayers = tuple(b for b, held in enumerate((first, second)) if muon in held)
            other = third if muon == "C" else partner
            c.muon(Muon(time, {station: clear_track(rng, position_bin)}, superlayers=superlayers), COPY_FRAME)
            c.muon(Muon(time, {other: clear_track(rng, position_bin)}), COPY_FRAME)
        c.expected.append(rounded(time, c.phase))
    return c


def check_split(c, result, layouts):
    """Station segments, drops and track words of the split layouts. Every
    muon that keeps a segment of its own in the station leaves once, with
    the position of its segment in the lower of its two stations."""
    dropped = 0
    for crossing, (station, partner, third, bins, _, _, kept, drops) in zip(c.expected, layouts):
        segments, _, _ = selection(result, crossing)
        assert [(g.position >> 14, g.quality) for g in segments[station]] == kept, segments[station]
        assert [(g.position >> 14, g.quality) for g in segments[partner]] == [(bins["A"], 8), (bins["B"], 8)]
        assert [(g.position >> 14, g.quality) for g in segments[third] if g] == [(bins["C"], 8)]

        expected = []
        for muon, position_bin in bins.items():
            other = third if muon == "C" else partner
            lane = min(station, other)
            if position_bin in [b for b, _ in kept]:
                position = next(g.position for g in segments[lane] if g.position >> 14 == position_bin)
                expected.append((lane, station_mask((station, other)), position))
        seen = []
        for word in track_of(result, crossing):
            fields = track_fields(word)
            seen.append((fields["station"], fields["mask"], word >> 13 & 0x7FFFF))
        assert sorted(seen) == sorted(expected), (seen, expected)
        dropped += drops
    assert result.counters["store_drop"] == dropped == result.core.store_drops["pairing"], result.counters


@case
def pairing_split_double(rng):
    """Two segments in each superlayer of a station, where each superlayer
    lacks a different one of three muons. Pairs by index that fall two
    bins or more apart are split: the superlayer-0 segment stands alone
    and the superlayer-1 segment is dropped and counted."""
    return split_case("pairing_split_double", rng, SPLIT_DOUBLES)


def check_pairing_split_double(c, result):
    check_split(c, result, SPLIT_DOUBLES)


# Crossing layout as above, with muons A and B in one superlayer and the
# lone segment of muon C in the other, at least three bins from both. C is
# taken with the nearer of A and B. Where C is in superlayer 0, it stands
# alone and the segment of A or B that it was taken with is dropped.
SPLIT_LONES = [
    (0, 1, 3, {"A": 4, "B": 10, "C": 20}, "AB", "C", [(4, 4), (10, 4)], 1),
    (2, 3, 1, {"A": 8, "B": 14, "C": 2}, "C", "AB", [(2, 4), (14, 4)], 1),
    (1, 0, 2, {"A": 5, "B": 11, "C": 19}, "C", "AB", [(5, 4), (19, 4)], 1),
    (3, 2, 0, {"A": 12, "B": 18, "C": 3}, "AB", "C", [(12, 4), (18, 4)], 1),
]


@case
def pairing_split_lone(rng):
    """Muons A and B in one superlayer of a station and the lone segment of
    a third muon C in the other. The pair that the nearer choice forms is
    split."""
    return split_case("pairing_split_lone", rng, SPLIT_LONES)


def check_pairing_split_lone(c, result):
    check_split(c, result, SPLIT_LONES)


# ----------------------------------------------------------------------------
# Copies whose relations lead only to a removed copy
# ----------------------------------------------------------------------------

# Line slopes a layer that put a segment in slope bin 8 and slope bin 10
SLOPE_BIN_8 = 160
SLOPE_BIN_10 = 848


def chosen_window(station, address, fields):
    """Window word with the fields given by (station, slope bin, position
    bin) and other station, every other field closed."""
    changed = fields.get((station, address >> 5, address & 0x1F), {})
    others = [t for t in range(4) if t != station]
    word = 0
    for index, other in enumerate(others):
        low, high = changed.get(other, CLOSED)
        word |= (low | (high << 5)) << (10 * index)
    return word


def chain_momentum(station, address):
    """pT 100, quality 15 in table 2, 10 in table 0 at bends of -4 and
    below, and 1 elsewhere."""
    bend = address & 0x3F
    if bend >= 32:
        bend -= 64
    quality = 15 if station == 2 else 10 if station == 0 and bend <= -4 else 1
    return 100 | (quality << 10)


@case
def copies_lane_chain(rng):
    """Muons A (0.0, 1.0) and B (0.1, 1.1, 2.0). Lane 0's windows take A's
    station 1 segment alone, lane 1's window for 1.1 takes 0.1 and 2.0, and
    lane 2's takes 1.1. T0.1 removes T1.1 one way, and B's lane 2 copy,
    related both ways to T1.1 alone, must go with it, so A and B leave
    once each."""
    fields = {}
    c = copy_case("copies_lane_chain", momentum_source=chain_momentum)
    for index, shift in enumerate((0, 6)):
        crossing = 30 + 30 * index
        a = {0: 3 + shift, 1: 5 + shift}
        b = {0: 10 + shift, 1: 12 + shift, 2: 14 + shift}
        fields[(0, 8, a[0])] = {1: (a[1], a[1])}
        fields[(0, 10, b[0])] = {1: (a[1], a[1])}
        fields[(1, 8, a[1])] = {0: (a[0], a[0])}
        fields[(1, 10, b[1])] = {0: (b[0], b[0]), 2: (b[2], b[2])}
        fields[(2, 10, b[2])] = {1: (b[1], b[1])}
        time = 32 * crossing + rng.randint(-4, 4)
        c.muon(Muon(time, {s: clear_track(rng, a[s], slope=SLOPE_BIN_8) for s in a}), COPY_FRAME)
        c.muon(Muon(time, {s: clear_track(rng, b[s], slope=SLOPE_BIN_10) for s in b}), COPY_FRAME)
        c.expected.append(rounded(time, c.phase))
    c.window_source = lambda station, address: chosen_window(station, address, fields)
    return c


def check_copies_lane_chain(c, result):
    for crossing in c.expected:
        _, tracks, kept = selection(result, crossing)
        found = [(t.station, t.segment, t.mask, t.index) for t in tracks]
        assert found == [
            (0, 0, 0b0011, (0, 0, 0, 0)),
            (0, 1, 0b0011, (1, 0, 0, 0)),
            (1, 0, 0b0011, (0, 0, 0, 0)),
            (1, 1, 0b0111, (1, 1, 0, 0)),
            (2, 0, 0b0110, (0, 1, 0, 0)),
        ], found

        # B's lane 2 copy is related both ways to T1.1 and to no other track
        removed, copy = tracks[3], tracks[4]
        assert copy.holds(removed) and removed.holds(copy)
        assert not any(copy.holds(t) or t.holds(copy) for t in tracks[:3])
        assert removed.holds(tracks[1]) and not tracks[1].holds(removed)

        assert [(t.station, t.segment) for t in kept] == [(0, 0), (0, 1)], kept
        words = track_of(result, crossing)
        assert [(track_fields(w)["station"], track_fields(w)["mask"], track_fields(w)["quality"]) for w in words] == [
            (0, 0b0011, 10), (0, 0b0011, 1)], words


@case
def copies_one_muon(rng):
    """One muon in stations 0 to 2. Lane 0's window takes station 1 alone,
    lane 1's station 2 alone and lane 2's station 1 alone. T0.0 removes
    T1.0 one way, and T2.0, related both ways to T1.0 alone, must go with
    it. Then one muon in all four stations whose lane 0 window takes
    stations 1 and 2, lane 1's station 0, lane 2's station 3 and lane 3's
    nothing, which also leaves once."""
    fields = {}
    c = copy_case("copies_one_muon")
    for index, shift in enumerate((0, 3)):
        crossing = 30 + 30 * index
        bins = {0: 5 + shift, 1: 11 + shift, 2: 18 + shift}
        fields[(0, 8, bins[0])] = {1: (bins[1] - 1, bins[1] + 1)}
        fields[(1, 8, bins[1])] = {2: (bins[2] - 1, bins[2] + 1)}
        fields[(2, 8, bins[2])] = {1: (bins[1] - 1, bins[1] + 1)}
        time = 32 * crossing + rng.randint(-4, 4)
        c.muon(Muon(time, {s: clear_track(rng, bins[s], slope=SLOPE_BIN_8) for s in bins}), COPY_FRAME)
        c.expected.append((rounded(time, c.phase), 3))

    crossing = 90
    bins = {0: 3, 1: 7, 2: 12, 3: 16}
    fields[(0, 8, bins[0])] = {1: (bins[1], bins[1]), 2: (bins[2], bins[2])}
    fields[(1, 8, bins[1])] = {0: (bins[0], bins[0])}
    fields[(2, 8, bins[2])] = {3: (bins[3], bins[3])}
    time = 32 * crossing + rng.randint(-4, 4)
    c.muon(Muon(time, {s: clear_track(rng, bins[s], slope=SLOPE_BIN_8) for s in bins}), COPY_FRAME)
    c.expected.append((rounded(time, c.phase), 4))
    c.window_source = lambda station, address: chosen_window(station, address, fields)
    return c


def check_copies_one_muon(c, result):
    for crossing, stations in c.expected:
        _, tracks, kept = selection(result, crossing)
        found = [(t.station, t.mask) for t in tracks]
        if stations == 3:
            assert found == [(0, 0b0011), (1, 0b0110), (2, 0b0110)], found
            copy, removed = tracks[2], tracks[1]
            assert copy.holds(removed) and removed.holds(copy)
            assert not copy.holds(tracks[0]) and not tracks[0].holds(copy)
        else:
            assert found == [(0, 0b0111), (1, 0b0011), (2, 0b1100)], found
        assert kept == tracks[:1], kept
        f = single_word(result, crossing)
        assert f["station"] == 0 and f["mask"] == tracks[0].mask, f


def lane_quality(station, address):
    """pT 100, quality 12 in table 3 and 6 elsewhere."""
    return 100 | ((12 if station == 3 else 6) << 10)


@case
def copies_chain_kept(rng):
    """One muon in all four stations. Lane 0's window takes station 1
    alone, lane 1's station 2, lane 2's station 3 and lane 3's station 2.
    T1.0 holds 2.0 one way, so T2.0 can remove nothing, and no track that
    can remove is related to it. Its copy T3.0, which has the highest
    quality, must be removed, and T0.0 and T2.0 leave."""
    fields = {}
    c = copy_case("copies_chain_kept", momentum_source=lane_quality)
    for index, shift in enumerate((0, 4)):
        crossing = 30 + 30 * index
        bins = {s: 3 + 5 * s + shift for s in range(4)}
        fields[(0, 8, bins[0])] = {1: (bins[1], bins[1])}
        fields[(1, 8, bins[1])] = {2: (bins[2], bins[2])}
        fields[(2, 8, bins[2])] = {3: (bins[3], bins[3])}
        fields[(3, 8, bins[3])] = {2: (bins[2], bins[2])}
        time = 32 * crossing + rng.randint(-4, 4)
        c.muon(Muon(time, {s: clear_track(rng, bins[s], slope=SLOPE_BIN_8) for s in bins}), COPY_FRAME)
        c.expected.append(rounded(time, c.phase))
    c.window_source = lambda station, address: chosen_window(station, address, fields)
    return c


def check_copies_chain_kept(c, result):
    for crossing in c.expected:
        _, tracks, kept = selection(result, crossing)
        found = [(t.station, t.mask) for t in tracks]
        assert found == [(0, 0b0011), (1, 0b0110), (2, 0b1100), (3, 0b1100)], found
        first, wrong, lone, copy = tracks
        assert copy.holds(lone) and lone.holds(copy)
        assert wrong.holds(lone) and not lone.holds(wrong)
        assert first.holds(wrong) and not wrong.holds(first)
        assert not first.holds(lone) and not lone.holds(first)
        assert [(t.station, t.segment) for t in kept] == [(0, 0), (2, 0)], kept
        words = track_of(result, crossing)
        assert [(track_fields(w)["station"], track_fields(w)["quality"]) for w in words] == [(0, 6), (2, 6)], words
        assert copy.quality == 12


# ----------------------------------------------------------------------------
# Misplaced bx_sync
# ----------------------------------------------------------------------------

REALIGN_FRAME = 15


def wide_window(station, address):
    return sum((WIDE[0] | (WIDE[1] << 5)) << (10 * field) for field in range(3))


def frame_muon(c, rng, frame, crossing, bins):
    """Muon in the stations of bins, timed in the alignment that starts at
    frame, and the crossing that its fit rounds to."""
    tracks = {s: clear_track(rng, b) for s, b in bins.items()}
    time = 32 * crossing + rng.randint(-4, 4)
    c.muon(Muon(time, tracks), frame)
    return rounded(time, c.phase)


def in_flight(core):
    """Work of each stage up to the store, by count."""
    cycle = core.cycle
    return {
        "link": sum(len(hits) for hits in core.pending_writes.values()),
        "buffer": sum(
            1 for buffer in core.hitbuf for entry in buffer
            if entry is not None and (entry.free_from is None or entry.free_from > cycle)
        ),
        "builder": sum(len(due) for due in core.pending_candidates.values()) + sum(map(len, core.builder_queues)),
        "dispatch": len(core.dispatch_queue),
        "fit": sum(1 for free in core.fit_free_from if free > cycle) + sum(map(len, core.pending_segments.values())),
        "store": sum(1 for slots in core.store for slot in slots if slot is not None and slot.free_from is None),
    }


class PulseWatch:
    """Pipeline state in the cycle of one bx_sync pulse, before it and
    after it, and the counts and words standing after it."""

    def __init__(self, pulse):
        self.pulse = pulse

    def attach(self, core):
        pass

    def before(self, core, cycle):
        if cycle == self.pulse:
            self.flight = in_flight(core)

    def after(self, core, cycle):
        if cycle == self.pulse:
            self.counters = dict(zip(COUNTER_NAMES, core.counters()))
            self.cleared = in_flight(core)
            self.pending = dict(core.pending_tracks)


def old_word_number(pulse, readout_crossing, best):
    """Number of a word read out before a misplaced pulse: the output
    crossing counter in the cycle before its best word. The counter holds
    the readout crossing up to the pulse and restarts at 3481, which is
    0 - 83, in the cycle after it."""
    load = best - 1
    if load <= pulse:
        return readout_crossing
    return ((load - pulse) // 3 - (TRACK_CROSSINGS - 1)) % ORBIT_CROSSINGS


def realign_reference(c, result):
    """Words after the pulse against a run without the hits sampled up to
    the pulse: the same words once the old readouts have left, and the
    same counts apart from the old words sent. Returns the old words sent
    and dropped after the pulse."""
    watch = PulseWatch(c.pulse)
    watched = run_model(c, result.writes, result.events, watch=watch)
    assert watched.tracks == result.tracks
    assert not any(watch.cleared.values()), watch.cleared

    # Readouts of the old alignment fall in its phase 0
    previous = max(s for s in c.syncs if s < c.pulse)

    def numbered(cycle, word):
        best = cycle if (cycle - TRACK_DELAY - previous) % 3 == 0 else cycle - 1
        number = old_word_number(c.pulse, word >> 52, best)
        return word & ((1 << 52) - 1) | number << 52

    last_old = c.pulse + TRACK_DELAY + 1
    sent = [(cycle, word) for cycle, word in result.tracks if c.pulse < cycle <= last_old]
    assert sorted(sent) == sorted(
        (cycle, numbered(cycle, word))
        for cycle, word in watch.pending.items() if (cycle - c.pulse) % 3 != 2
    ), sent
    dropped = [cycle for cycle in watch.pending if (cycle - c.pulse) % 3 == 2]

    events = {key: data for key, data in result.events.items() if key[0] > c.pulse}
    reference = run_model(c, result.writes, events)
    assert [track for track in result.tracks if track[0] > last_old] == reference.tracks
    for name in COUNTER_NAMES:
        after = result.counters[name] - watch.counters[name] - (len(sent) if name == "tracks" else 0)
        assert after == reference.counters[name], (name, after, reference.counters[name])
    return watch, sent, dropped


@case
def realign_backward(rng):
    """Muons of crossings 100 to 102 in the segment store when a misplaced
    bx_sync in crossing 160 takes the counters back to crossing 0, then
    muons of the new alignment in crossings 30, 100 and 101, whose
    readouts would otherwise find the old segments. Every window field
    takes every bin. The old muons give 3-hit groups, so that all 24 fits
    meet their deadline."""
    c = Case("realign_backward", window_source=wide_window)
    c.sync(REALIGN_FRAME)
    for index, (crossing, position_bin) in enumerate(((100, 4), (101, 11), (102, 18))):
        tracks = {s: clear_track(rng, position_bin) for s in range(4)}
        missing = {(s, b): (index + s + b) % 4 for s in range(4) for b in range(2)}
        c.muon(Muon(32 * crossing + rng.randint(-4, 4), tracks, missing=missing), REALIGN_FRAME)
    c.pulse = REALIGN_FRAME + 3 * 160 + 1
    c.sync(c.pulse)
    c.expected = []
    for crossing, position_bin in ((30, 8), (100, 15), (101, 6)):
        c.expected.append((frame_muon(c, rng, c.pulse, crossing, {s: position_bin for s in range(4)}), position_bin))
    return c


def check_realign_muons(c, result, stored):
    watch, sent, dropped = realign_reference(c, result)
    print(f"  {c.name}: in flight at the pulse {watch.flight}")
    assert watch.flight["store"] == stored and not sent and not dropped
    assert not any(count for stage, count in watch.flight.items() if stage != "store"), watch.flight
    for crossing, position_bin in c.expected:
        f = single_word(result, crossing)
        assert f["station"] == 0 and f["mask"] == 0xF, f
    assert sorted((word >> 13 & 0x7FFFF) >> 14 for _, word in result.tracks) == sorted(b for _, b in c.expected)
    assert result.counters["store_drop"] == 0 and result.status == 3


def check_realign_backward(c, result):
    check_realign_muons(c, result, 24)


@case
def realign_forward(rng):
    """Four muons in crossings 3400 to 3409 fill every slot of the segment
    store when a misplaced bx_sync in crossing 3475 takes the counters to
    crossing 0, almost an orbit before their keys come round. Muons of the
    new alignment must find every slot free. The old muons give 3-hit
    groups, so that all 32 fits meet their deadline."""
    c = Case("realign_forward")
    c.sync(REALIGN_FRAME)
    for index, (crossing, position_bin) in enumerate(((3400, 3), (3403, 8), (3406, 13), (3409, 18))):
        tracks = {s: clear_track(rng, position_bin) for s in range(4)}
        missing = {(s, b): (index + s + b) % 4 for s in range(4) for b in range(2)}
        c.muon(Muon(32 * crossing + rng.randint(-4, 4), tracks, missing=missing), REALIGN_FRAME)
    c.pulse = REALIGN_FRAME + 3 * 3475
    c.sync(c.pulse)
    c.expected = []
    for crossing, position_bin in ((30, 5), (31, 16), (60, 10)):
        c.expected.append((frame_muon(c, rng, c.pulse, crossing, {s: position_bin for s in range(4)}), position_bin))
    return c


def check_realign_forward(c, result):
    check_realign_muons(c, result, 32)


def traffic_case(rng, pulse_crossing):
    """Muons of two stations every 14 crossings, one in the crossing read
    out four cycles before the pulse, two through all stations whose
    candidates still wait for a fit at the pulse, one whose hits arrive on
    both sides of it, and muons of the new alignment from crossing 2 on.
    The station pairs rotate and the bins step by 5, so that no two muons
    meet in a hit buffer and no superlayer holds more than four segments
    at once."""
    c = Case("realign_traffic")
    c.sync(REALIGN_FRAME)
    c.pulse = REALIGN_FRAME + 3 * pulse_crossing + 1
    read = pulse_crossing - READOUT_DELAY - 1
    burst = pulse_crossing - 30
    for index, crossing in enumerate(range(4, burst - 14, 14)):
        if abs(crossing - read) > 7:
            pair = REALIGN_PAIRS[index % len(REALIGN_PAIRS)]
            frame_muon(c, rng, REALIGN_FRAME, crossing, {s: 2 + (5 * index) % 20 for s in pair})
    frame_muon(c, rng, REALIGN_FRAME, read, {1: 5, 3: 5})
    for position_bin in (7, 18):
        frame_muon(c, rng, REALIGN_FRAME, burst, {s: position_bin for s in range(4)})
    frame_muon(c, rng, REALIGN_FRAME, pulse_crossing - 6, {0: 11, 2: 11})
    c.sync(c.pulse)
    for index, crossing in enumerate(range(2, pulse_crossing, 14)):
        pair = REALIGN_PAIRS[(index + 3) % len(REALIGN_PAIRS)]
        frame_muon(c, rng, c.pulse, crossing, {s: 4 + (5 * index) % 18 for s in pair})
    return c


def traffic_reaches(c):
    """Work in every stage at the pulse, and an old word to be dropped
    after it."""
    result = build(c)
    watch = PulseWatch(c.pulse)
    run_model(c, result.writes, result.events, watch=watch)
    return all(watch.flight.values()) and watch.pending


@case
def realign_traffic(rng):
    """A misplaced bx_sync in phase 1 while hits, candidates, fits and
    segments of the old alignment are in flight and the word of an old
    readout, due in phase 2 of the new alignment, is still to leave."""
    state = rng.getstate()
    for pulse_crossing in range(100, 130):
        rng.setstate(state)
        c = traffic_case(rng, pulse_crossing)
        try:
            if traffic_reaches(c):
                rng.setstate(state)
                return traffic_case(rng, pulse_crossing)
        except ValueError:
            continue
    raise ValueError("realign_traffic: no pulse crossing reaches every stage")


def check_realign_traffic(c, result):
    watch, sent, dropped = realign_reference(c, result)
    window = result.counters["window"] - watch.counters["window"]
    print(f"  realign_traffic: pulse in cycle {c.pulse}, in flight {watch.flight}, old words dropped in phase 2 "
          f"{len(dropped)}, old hits outside the window after it {window}")
    assert all(watch.flight.values()) and dropped and not sent
    assert window > 0 and result.status == 3


# Cycles from the readout of a crossing to the misplaced bx_sync, the
# stations of its muons and their number. The best word would leave 12
# cycles after the readout and the second 13, and a word whose cycle falls
# in phase 2 of the new alignment is dropped. After a pulse 2, 5, 8 or 11
# cycles after the readout the best word leaves in phase 1 and its number
# is not the crossing of its own cycle less 84. A muon read out ten
# crossings earlier leaves before each pulse. The hits of its second
# station come about a cycle after those of the first, and it is drawn
# again until the first hits of the two stations reach the port in
# different cycles, so that the first dispatch move after a pulse does not
# depend on the station last served.
REALIGN_OFFSETS = [
    (1,  (0, 1), 1),
    (4,  (1, 2), 2),
    (7,  (2, 3), 1),
    (10, (0, 3), 2),
    (3,  (0, 2), 2),
    (9,  (1, 3), 2),
    (2,  (0, 1), 2),
    (5,  (1, 2), 2),
    (8,  (2, 3), 2),
    (11, (0, 3), 2),
]
REALIGN_PAIRS = [(0, 1), (1, 2), (2, 3), (0, 3), (0, 2), (1, 3)]


@case
def realign_phase(rng):
    """A misplaced bx_sync 1 to 5 and 7 to 11 cycles after the readout of
    a crossing. A word whose cycle falls in phase 2 of the new alignment is
    dropped there and not counted. A word in phase 0 or 1 is sent and
    carries the output crossing counter of the cycle before its best word,
    which restarts with the timebase at the pulse."""
    c = Case("realign_phase")
    c.sync(REALIGN_FRAME)
    c.expected = []
    frame = REALIGN_FRAME
    for index, (offset, pair, count) in enumerate(REALIGN_OFFSETS):
        later = {(pair[1], superlayer): 10 for superlayer in range(2)}
        while True:
            early = 32 * 20 + rng.randint(-4, 4)
            late = 32 * 30 + rng.randint(-4, 4)
            first = Muon(early, {s: clear_track(rng, 4 + index) for s in pair}, offsets=later)
            ports = [min(first_port_cycle(first, s, superlayer, frame) for superlayer in range(2)) for s in pair]
            if ports[0] != ports[1]:
                break
        c.muon(first, frame)
        for position_bin in (15 + index % 6, 10 + index % 6)[:count]:
            c.muon(Muon(late, {s: clear_track(rng, position_bin) for s in pair}, offsets=later), frame)
        crossing = rounded(late, c.phase)
        readout = frame + 3 * (crossing + READOUT_DELAY)
        c.sync(readout + offset)
        c.expected.append((frame + 3 * (rounded(early, c.phase) + READOUT_DELAY), readout, crossing, offset, count))
        frame = readout + offset
    return c


def check_realign_phase(c, result):
    sent = []
    dropped = 0
    for early, readout, crossing, offset, count in c.expected:
        sent.append((early + TRACK_DELAY, None, None))
        pulse = readout + offset
        number = old_word_number(pulse, crossing, readout + TRACK_DELAY)
        for cycle in range(readout + TRACK_DELAY, readout + TRACK_DELAY + count):
            if (cycle - pulse) % 3 == 2:
                dropped += 1
            else:
                sent.append((cycle, number, offset))
    assert [cycle for cycle, _ in result.tracks] == [cycle for cycle, _, _ in sent], result.tracks

    # Numbers of the old words. A best word sent in phase 1 after the pulse
    # is the one whose number is not the crossing of its own cycle less 84
    old = 0
    apart = set()
    for (cycle, number, offset), (_, word) in zip(sent, result.tracks):
        if number is None:
            continue
        assert word >> 52 == number, (cycle, f"{word:016X}")
        old += 1
        pulse = max(s for s in c.syncs if s < cycle)
        if number != ((cycle - pulse) // 3 - TRACK_CROSSINGS) % ORBIT_CROSSINGS:
            apart.add(offset)
    assert old >= 4 and dropped >= 4
    assert apart == {offset for _, _, _, offset, _ in c.expected if (TRACK_DELAY - offset) % 3 == 1}, apart

    # Fields against the kept tracks
    for index, (early, readout, crossing, offset, count) in enumerate(c.expected):
        _, _, _, kept = result.core.selections[2 * index + 1]
        assert len(kept) == count
        words = [word for cycle, word in result.tracks if readout < cycle <= readout + TRACK_DELAY + 1]
        fields = {t.word() & ((1 << 52) - 1) for t in kept}
        assert all(word & ((1 << 52) - 1) in fields for word in words), words
    assert all((TRACK_DELAY - offset) % 3 == 2 for _, _, _, offset, count in c.expected if count == 1)
    assert result.counters["tracks"] == len(sent) and result.status == 3
    for cycle, _ in result.tracks:
        pulse = max(s for s in c.syncs if s < cycle)
        assert (cycle - pulse) % 3 != 2, cycle
    print(f"  realign_phase: {len(c.expected)} words sent before the pulses, {old} old words sent after them "
          f"in phase 0 or 1, {dropped} dropped in phase 2")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="write the mtf_core test cases")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    parser.add_argument("--trace", help="print the model trace of one case")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    if arguments.trace:
        names = [arguments.trace]
    total = 0
    for name in names:
        c = CASES[name](random.Random(SEEDS[name]))
        result = build(c, trace=bool(arguments.trace))
        globals()["check_" + name](c, result)
        if arguments.trace:
            print("\n".join(result.core.trace))
            continue
        write_case(c, result)
        total += result.length
        counters = " ".join(f"{n}={v}" for n, v in result.counters.items() if v)
        print(
            f"{name:26s} {result.length:6d} cycles {len(result.tracks):4d} tracks "
            f"{len(result.writes):5d} writes  {counters}"
        )
    print(f"{'total':26s} {total:6d} cycles")


if __name__ == "__main__":
    main()
