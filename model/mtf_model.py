# ============================================================================
# mtf_model.py
# Cycle-accurate reference model of mtf_core
# ============================================================================
"""Bit-true, cycle-accurate reference model of mtf_core.

The model is built from the APB writes of a case's config.hex and is then
clocked one core cycle at a time::

    core = MtfCore(writes)          # [(address, data), ...] in config.hex order
    valid, data = core.step(hit_valid, hit_data, bx_sync)
    core.counters()                 # CNT_MALFORMED .. CNT_FITS, register order
    core.status()                   # STATUS read value

``step`` takes the inputs of one cycle (four hit valids, four hit words and
bx_sync) and returns trk_valid and trk_data of the same cycle. A table word
that was never written raises ``UnwrittenWord`` when the pipeline reads it,
unless a source function for the table is given, in which case the word is
taken from it and recorded. The configuration is static, as the testbench
applies config.hex before the stimulus starts. Every method named after an
RTL unit does that unit's work for one cycle. With ``trace=True`` the model
keeps one line per unit event in ``trace``.
"""

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes and schedule
# ----------------------------------------------------------------------------

STATIONS          = 4
SUPERLAYERS       = 8
LAYERS            = 4
ORBIT_CROSSINGS   = 3564
ORBIT_COUNTS      = 114048
REFERENCE_OFFSET  = 38
WINDOW_CROSSINGS  = 22
HITBUF_ENTRIES    = 16
HITBUF_SPAN       = 66
WRITE_DELAY       = 4
ANCHOR_DELAY      = 70
PARTNER_SPAN      = 65
QUEUE_DELAY       = 2
BUILDER_QUEUE     = 4
DISPATCH_QUEUE    = 8
FIT_DEADLINE      = 60
FIT_LATENCY       = 16
STORE_SLOTS       = 4
READOUT_DELAY     = 80
TRACK_DELAY       = 12
TRACK_CROSSINGS   = 84
OUTPUT_ORIGIN     = ORBIT_CROSSINGS - (TRACK_CROSSINGS - 1)
HALF_CELL         = 2048
PAIR_BINS         = 2
POSITION_MAX      = 524287
COUNTER_MAX       = 65535

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDRESS_ID               = 0x000
ADDRESS_CONTROL          = 0x004
ADDRESS_STATUS           = 0x008
ADDRESS_DRIFT_VELOCITY   = 0x00C
ADDRESS_INVERSE_VELOCITY = 0x010
ADDRESS_FIT_PHASE        = 0x014
ADDRESS_COUNTERS         = 0x020
WINDOW_BASE              = 0x8000
MOMENTUM_BASE            = 0xA000
TABLE_STRIDE             = 0x800
TABLE_WORDS              = 512

COUNTER_NAMES = (
    "malformed",
    "window",
    "buffer_full",
    "queue_full",
    "deadline",
    "fit_reject",
    "store_drop",
    "tracks",
    "fits",
)

# ----------------------------------------------------------------------------
# Fit coefficients
# ----------------------------------------------------------------------------

# 4-hit combinations: i -> (D, A, n, RSQ), None where singular
FOUR_HIT = {
    0:  None,
    1:  (6,  (-3, 4, 1, -2),  (0, 1, -2, 1),  105),
    2:  (14, (4, -7, 2, 1),   (1, 0, -3, 2),  68),
    3:  (4,  (1, -3, 3, -1),  (1, -1, -1, 1), 128),
    4:  (14, (1, 2, -7, 4),   (2, -3, 0, 1),  68),
    5:  (8,  (-1, 3, -3, 1),  (1, -1, -1, 1), 128),
    6:  (4,  (1, -1, -1, 1),  (1, -3, 3, -1), 57),
    7:  (6,  (2, -1, -4, 3),  (1, -2, 1, 0),  105),
    8:  (6,  (-2, 1, 4, -3),  (1, -2, 1, 0),  105),
    9:  (4,  (-1, 1, 1, -1),  (1, -3, 3, -1), 57),
    10: (8,  (1, -3, 3, -1),  (1, -1, -1, 1), 128),
    11: (14, (-1, -2, 7, -4), (2, -3, 0, 1),  68),
    12: (4,  (-1, 3, -3, 1),  (1, -1, -1, 1), 128),
    13: (14, (-4, 7, -2, -1), (1, 0, -3, 2),  68),
    14: (6,  (3, -4, -1, 2),  (0, 1, -2, 1),  105),
    15: None,
}

# 3-hit patterns by missing layer: (B, ((D, sigma) for i = 1 to 6))
THREE_HIT = {
    0: ((1, -2, 1), ((2, -1), (4, 1), (2, 1), (2, -1), (4, -1), (2, 1))),
    1: ((1, -3, 2), ((2, -1), (6, 1), (4, 1), (4, -1), (6, -1), (2, 1))),
    2: ((2, -3, 1), ((4, -1), (6, 1), (2, 1), (2, -1), (6, -1), (4, 1))),
    3: ((1, -2, 1), ((2, -1), (4, 1), (2, 1), (2, -1), (4, -1), (2, 1))),
}

RECIPROCAL = {2: 32768, 4: 16384, 6: 10923, 8: 8192, 14: 4681}


class UnwrittenWord(Exception):
    """A table word read by the pipeline was not written by the case."""


class Table:
    """One 512x32 SRAM. An optional source fills and records unwritten words."""

    def __init__(self, name, source=None):
        self.name = name
        self.words = {}
        self.source = source
        self.recorded = {}

    def write(self, address, data):
        self.words[address] = data

    def read(self, address):
        if address in self.words:
            return self.words[address]
        if self.source is None:
            raise UnwrittenWord(f"{self.name} word {address} read but never written")
        data = self.source(address)
        self.words[address] = data
        self.recorded[address] = data
        return data


# ----------------------------------------------------------------------------
# Pipeline records
# ----------------------------------------------------------------------------

@dataclass
class Timebase:
    aligned: bool = False
    crossing: int = 0
    phase: int = 0
    output_crossing: int = OUTPUT_ORIGIN


@dataclass
class Hit:
    station: int
    superlayer: int
    layer: int
    wire: int
    position: int
    crossing: int
    phase: int
    port_cycle: int
    used: bool = False
    free_from: int = None


@dataclass
class Candidate:
    crossing: int
    station: int
    superlayer: int
    anchor_wire: int
    mask: int
    offset: list
    position: list
    anchor_cycle: int
    hits: int


@dataclass
class Segment:
    crossing: int
    station: int
    superlayer: int
    position: int
    slope: int
    hits: int
    combination: int = 0
    filled: int = 0
    free_from: int = None


@dataclass
class StationSegment:
    position: int
    slope: int
    quality: int


@dataclass
class Track:
    crossing: int
    station: int
    segment: int
    mask: int
    pt: int
    charge: int
    quality: int
    position: int
    slope: int
    index: tuple = (0, 0, 0, 0)
    partner: int = None
    address: int = None

    def holds(self, other):
        """True when the reporting segment of the other track is in this one."""
        return bool(self.mask >> other.station & 1) and self.index[other.station] == other.segment

    def segment_in(self, station):
        """Index of the segment held in a station, None where none is."""
        if station == self.station:
            return self.segment
        return self.index[station] if self.mask >> station & 1 else None

    def word(self):
        slope = clamp(self.slope, -4096, 4095) & 0x1FFF
        return (
            (self.crossing << 52)
            | (self.station << 50)
            | (self.mask << 46)
            | (self.pt << 37)
            | (self.charge << 36)
            | (self.quality << 32)
            | (self.position << 13)
            | slope
        )


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pair_superlayers(first, second):
    """Superlayer segments of one station, each list in position order, as
    the pairs of station segments 0 and 1."""
    if len(first) == 2 and len(second) == 1:
        low, high = first
        single = second[0]
        if 2 * single.position <= low.position + high.position:
            return [(low, single), (high, None)]
        return [(low, None), (high, single)]
    if len(first) == 1 and len(second) == 2:
        low, high = second
        single = first[0]
        if 2 * single.position <= low.position + high.position:
            return [(single, low), (None, high)]
        return [(None, low), (single, high)]
    return [
        (first[j] if j < len(first) else None, second[j] if j < len(second) else None)
        for j in range(2)
    ]


def split_pairs(first, second):
    """The pairs of pair_superlayers with every pair whose position bins
    differ by PAIR_BINS or more split, and the superlayer-1 segments that
    the splits drop."""
    pairs = pair_superlayers(first, second)
    far = [
        one is not None and other is not None
        and abs((one.position >> 14) - (other.position >> 14)) >= PAIR_BINS
        for one, other in pairs
    ]
    if len(first) == 1 and len(second) == 1:
        if far[0]:
            return [(first[0], None), (None, second[0])], []
        return pairs, []
    split = []
    dropped = []
    for (one, other), apart in zip(pairs, far):
        if apart:
            split.append((one, None))
            dropped.append(other)
        else:
            split.append((one, other))
    return split, dropped


def station_segment(first, second):
    if first and second:
        return StationSegment(
            (first.position + second.position) >> 1,
            (first.slope + second.slope) >> 1,
            first.hits + second.hits,
        )
    if first or second:
        one = first or second
        return StationSegment(one.position, one.slope, one.hits)
    return None


def window_address(position, slope):
    position_bin = position >> 14
    slope_bin = clamp((slope >> 10) + 8, 0, 15)
    return (slope_bin << 5) | position_bin


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

class MtfCore:

    def __init__(self, writes, fit_units=4, window_source=None, momentum_source=None, trace=False):
        self.fit_units = fit_units
        self.trace_enabled = trace
        self.trace = []

        # Configuration
        self.enable = 0
        self.vdrift = 256
        self.vinv = 256
        self.phase = 0
        self.window = [
            Table(f"window {s}", window_source and (lambda a, s=s: window_source(s, a)))
            for s in range(STATIONS)
        ]
        self.momentum = [
            Table(f"momentum {s}", momentum_source and (lambda a, s=s: momentum_source(s, a)))
            for s in range(STATIONS)
        ]
        for address, data in writes:
            self.apb_write(address, data)

        # Timebase
        self.cycle = 0
        self.timebase = Timebase()
        self.sync_misplaced = False
        self.sync_missing = False

        # Hit buffers and builders
        self.hitbuf = [[None] * HITBUF_ENTRIES for _ in range(SUPERLAYERS)]
        self.pending_writes = {}
        self.anchor_due = {}
        self.pending_candidates = {}
        self.builder_queues = [[] for _ in range(STATIONS)]
        self.groups = []
        self.small_groups = []

        # Dispatch and fit
        self.dispatch_queue = []
        self.last_served = STATIONS - 1
        self.fit_free_from = [0] * fit_units
        self.pending_segments = {}
        self.issued = []
        self.busy_history = []

        # Store, linker and momentum
        self.store = [[None] * STORE_SLOTS for _ in range(SUPERLAYERS)]
        self.pending_tracks = {}
        self.number_loads = set()
        self.track_crossing = 0
        self.selections = []
        self.store_drops = {"late": 0, "full": 0, "readout": 0, "pairing": 0}
        self.unspecified = {
            "slope_overflow":   0,
            "position_tie":     0,
            "station_order":    0,
            "realign_boundary": 0,
            "realign_rotation": 0,
        }
        self.readout_found = None
        self.rotation_open = False

        self.count = {name: 0 for name in COUNTER_NAMES}
        self.last_event = {}

    # ------------------------------------------------------------------------
    # Register file
    # ------------------------------------------------------------------------

    def apb_write(self, address, data):
        if address == ADDRESS_CONTROL:
            self.enable = data & 1
        elif address == ADDRESS_DRIFT_VELOCITY:
            self.vdrift = data & 0x3FF
        elif address == ADDRESS_INVERSE_VELOCITY:
            self.vinv = data & 0xFFF
        elif address == ADDRESS_FIT_PHASE:
            self.phase = data & 0x1F
        elif WINDOW_BASE <= address < WINDOW_BASE + STATIONS * TABLE_STRIDE:
            offset = address - WINDOW_BASE
            self.window[offset // TABLE_STRIDE].write((offset % TABLE_STRIDE) >> 2, data)
        elif MOMENTUM_BASE <= address < MOMENTUM_BASE + STATIONS * TABLE_STRIDE:
            offset = address - MOMENTUM_BASE
            self.momentum[offset // TABLE_STRIDE].write((offset % TABLE_STRIDE) >> 2, data)
        else:
            raise ValueError(f"model takes no write to 0x{address:04X}")

    def counters(self):
        return [self.count[name] for name in COUNTER_NAMES]

    def status(self):
        return int(self.timebase.aligned) | (int(self.sync_misplaced) << 1) | (int(self.sync_missing) << 2)

    def event(self, name, amount=1):
        self.count[name] = min(COUNTER_MAX, self.count[name] + amount)
        self.last_event[name] = self.cycle

    def log(self, text):
        if self.trace_enabled:
            tb = self.timebase
            self.trace.append(f"{self.cycle:7d} x{tb.crossing:04d}.{tb.phase} {text}")

    # ------------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------------

    def step(self, hit_valid, hit_data, bx_sync):
        cycle = self.cycle
        timebase = self.timebase

        self.drift(cycle, timebase, hit_valid, hit_data)
        self.candbuild(cycle)
        self.hitbuf_write(cycle)
        self.dispatch(cycle)
        self.segstore(cycle, timebase)
        output = self.track_output(cycle, timebase)
        self.timebase_update(bx_sync)

        self.cycle += 1
        return output

    def idle(self):
        """True when no hit, candidate, segment or track is left in flight."""
        cycle = self.cycle
        buffered = any(
            entry is not None and (entry.free_from is None or entry.free_from > cycle)
            for buffer in self.hitbuf
            for entry in buffer
        )
        stored = any(
            slot is not None and slot.free_from is None
            for slots in self.store
            for slot in slots
        )
        return not (
            buffered
            or stored
            or self.pending_writes
            or self.anchor_due
            or self.pending_candidates
            or any(self.builder_queues)
            or self.dispatch_queue
            or self.pending_segments
            or self.pending_tracks
        )

    # ------------------------------------------------------------------------
    # mtf_timebase
    # ------------------------------------------------------------------------

    def timebase_update(self, bx_sync):
        current = self.timebase
        at_orbit_start = current.crossing == 0 and current.phase == 0

        if bx_sync:
            if current.aligned and not at_orbit_start:
                self.sync_misplaced = True
                self.log("bx_sync misplaced, realign")
                self.flush()
            self.timebase = Timebase(True, 0, 1, OUTPUT_ORIGIN)
            return

        if current.aligned and at_orbit_start:
            self.sync_missing = True
            self.log("bx_sync missing")

        phase = current.phase + 1
        crossing = current.crossing
        output_crossing = current.output_crossing
        if phase == 3:
            phase = 0
            crossing = (crossing + 1) % ORBIT_CROSSINGS
            output_crossing = (output_crossing + 1) % ORBIT_CROSSINGS
        self.timebase = Timebase(current.aligned, crossing, phase, output_crossing)

    def flush(self):
        """Drops every hit taken up to this cycle and all work made from
        them, up to and including the store, and counts none of it."""
        cycle = self.cycle

        # Boundary events whose cycle relative to the flush the specification
        # does not fix: hit checks still in the link and drift stages, unit
        # events in the pulse cycle itself, and a readout in the pulse cycle
        checks = max(self.last_event.get(name, -10) for name in ("malformed", "window"))
        units = ("buffer_full", "queue_full", "deadline", "fits", "fit_reject", "store_drop")
        if (
            checks >= cycle - WRITE_DELAY
            or any(self.last_event.get(name) == cycle for name in units)
            or self.readout_found == cycle
        ):
            self.unspecified["realign_boundary"] += 1

        self.pending_writes = {}
        self.hitbuf = [[None] * HITBUF_ENTRIES for _ in range(SUPERLAYERS)]
        self.anchor_due = {}
        self.pending_candidates = {}
        self.builder_queues = [[] for _ in range(STATIONS)]
        self.dispatch_queue = []
        self.fit_free_from = [min(free, cycle + 1) for free in self.fit_free_from]
        self.pending_segments = {}
        self.store = [[None] * STORE_SLOTS for _ in range(SUPERLAYERS)]

        # The station last served is kept. Whether the flush should reset it
        # is not fixed, so a first move after it with two builders waiting
        # is marked as well
        self.rotation_open = True

    # ------------------------------------------------------------------------
    # mtf_drift
    # ------------------------------------------------------------------------

    def drift(self, cycle, timebase, hit_valid, hit_data):
        if not (self.enable and timebase.aligned):
            return

        for station in range(STATIONS):
            if not hit_valid[station]:
                continue
            word = hit_data[station] & 0xFFFFFFFF
            reserved = word >> 27
            superlayer = (word >> 26) & 1
            layer = (word >> 24) & 3
            cell = (word >> 17) & 0x7F
            tdc = word & 0x1FFFF

            # Format check
            if reserved or cell > 95 or tdc >= ORBIT_COUNTS:
                self.event("malformed")
                self.log(f"drift {station} malformed {word:08X}")
                continue

            # Window check
            age = (timebase.crossing - tdc // 32) % ORBIT_CROSSINGS
            if age > WINDOW_CROSSINGS:
                self.event("window")
                self.log(f"drift {station} window {word:08X} age {age}")
                continue

            # Drift position
            drift_time = (tdc - 32 * (timebase.crossing - REFERENCE_OFFSET)) % ORBIT_COUNTS
            assert 512 <= drift_time < 1248
            position = (drift_time * self.vdrift) >> 6
            hit = Hit(
                station=station,
                superlayer=superlayer,
                layer=layer,
                wire=2 * cell + (layer % 2),
                position=position,
                crossing=timebase.crossing,
                phase=timebase.phase,
                port_cycle=cycle,
            )
            self.pending_writes.setdefault(cycle + WRITE_DELAY, []).append(hit)

    # ------------------------------------------------------------------------
    # mtf_hitbuf
    # ------------------------------------------------------------------------

    def hitbuf_write(self, cycle):
        for hit in self.pending_writes.pop(cycle, []):
            index = 2 * hit.station + hit.superlayer
            buffer = self.hitbuf[index]
            port = hit.port_cycle

            # Occupancy by the port-cycle rule, checked against the entries
            in_span = sum(
                1 for entry in buffer
                if entry is not None and port - HITBUF_SPAN <= entry.port_cycle <= port - 1
            )
            free = [
                e for e, entry in enumerate(buffer)
                if entry is None or (entry.free_from is not None and entry.free_from <= cycle)
            ]
            assert (in_span < HITBUF_ENTRIES) == bool(free)

            if in_span >= HITBUF_ENTRIES:
                self.event("buffer_full")
                self.log(f"hitbuf {index} full, hit of cycle {port} dropped")
                continue

            entry = free[0]
            buffer[entry] = hit
            self.anchor_due.setdefault(port + ANCHOR_DELAY, []).append((index, entry))
            self.log(f"hitbuf {index} entry {entry} layer {hit.layer} wire {hit.wire} p {hit.position}")

    # ------------------------------------------------------------------------
    # mtf_candbuild
    # ------------------------------------------------------------------------

    def candbuild(self, cycle):
        for index, entry in self.anchor_due.pop(cycle, []):
            buffer = self.hitbuf[index]
            anchor = buffer[entry]
            anchor.free_from = cycle + 1
            if anchor.used:
                continue

            # Partner selection
            first = anchor.port_cycle + 1
            last = anchor.port_cycle + PARTNER_SPAN
            partners = {}
            for layer in range(LAYERS):
                if layer == anchor.layer:
                    continue
                for hit in buffer:
                    if (
                        hit is not None
                        and hit.layer == layer
                        and first <= hit.port_cycle <= last
                        and not hit.used
                        and abs(hit.wire - anchor.wire) <= 2
                    ):
                        partners[layer] = hit
                        break

            if len(partners) < 2:
                self.small_groups.append((anchor.station, anchor.superlayer, anchor.layer, len(partners) + 1))
                self.log(f"candbuild sl {index} anchor wire {anchor.wire} group of {len(partners) + 1}")
                continue

            self.groups.append((
                anchor.station,
                anchor.superlayer,
                anchor.phase,
                [anchor.port_cycle] + sorted(hit.port_cycle for hit in partners.values()),
            ))

            # Rebasing and candidate
            offset = [0] * LAYERS
            position = [0] * LAYERS
            offset[anchor.layer] = 0
            position[anchor.layer] = anchor.position
            mask = 1 << anchor.layer
            for layer, hit in partners.items():
                hit.used = True
                age = (hit.crossing - anchor.crossing) % ORBIT_CROSSINGS
                offset[layer] = hit.wire - anchor.wire
                position[layer] = hit.position + ((age * self.vdrift) >> 1)
                mask |= 1 << layer
            candidate = Candidate(
                crossing=anchor.crossing,
                station=anchor.station,
                superlayer=anchor.superlayer,
                anchor_wire=anchor.wire,
                mask=mask,
                offset=offset,
                position=position,
                anchor_cycle=cycle,
                hits=len(partners) + 1,
            )
            self.pending_candidates.setdefault(cycle + QUEUE_DELAY, []).append(candidate)
            self.log(
                f"candbuild sl {index} candidate x{anchor.crossing} wire {anchor.wire} "
                f"mask {mask:X} dx {offset} p {position}"
            )

    # ------------------------------------------------------------------------
    # mtf_dispatch
    # ------------------------------------------------------------------------

    def dispatch(self, cycle):
        entering = self.pending_candidates.pop(cycle, [])
        builder_lengths = [len(queue) for queue in self.builder_queues]
        dispatch_length = len(self.dispatch_queue)

        # Move from a builder queue
        moved = None
        if dispatch_length < DISPATCH_QUEUE:
            waiting = sum(1 for length in builder_lengths if length)
            if self.rotation_open and waiting:
                self.rotation_open = False
                if waiting > 1:
                    self.unspecified["realign_rotation"] += 1
            for step in range(1, STATIONS + 1):
                station = (self.last_served + step) % STATIONS
                if builder_lengths[station]:
                    moved = self.builder_queues[station].pop(0)
                    self.last_served = station
                    break

        # Expired entries at the front are dropped, the first fresh one is issued
        for _ in range(dispatch_length):
            head = self.dispatch_queue[0]
            if cycle - head.anchor_cycle > FIT_DEADLINE:
                self.dispatch_queue.pop(0)
                self.event("deadline")
                self.log(f"dispatch deadline drop station {head.station} anchor {head.anchor_cycle}")
                continue
            free = [u for u in range(self.fit_units) if self.fit_free_from[u] <= cycle]
            if free:
                self.dispatch_queue.pop(0)
                self.fit_issue(cycle, free[0], head)
            break

        self.busy_history.append(sum(1 for u in range(self.fit_units) if self.fit_free_from[u] > cycle))

        # Builder queue entries at the end of the cycle
        for candidate in entering:
            if builder_lengths[candidate.station] >= BUILDER_QUEUE:
                self.event("queue_full")
                self.log(f"candbuild {candidate.station} queue full")
            else:
                self.builder_queues[candidate.station].append(candidate)

        if moved is not None:
            self.dispatch_queue.append(moved)

    # ------------------------------------------------------------------------
    # mtf_fit
    # ------------------------------------------------------------------------

    def fit_issue(self, cycle, unit, candidate):
        combinations = 16 if candidate.hits == 4 else 8
        self.fit_free_from[unit] = cycle + combinations
        self.event("fits")
        self.issued.append((cycle, unit, candidate.hits))
        segment = self.fit(candidate)
        offer = cycle + FIT_LATENCY + combinations
        self.pending_segments.setdefault(offer, []).append((unit, segment))
        if segment is None:
            self.log(f"fit {unit} issue station {candidate.station} sl {candidate.superlayer}: no valid combination")
        else:
            self.log(
                f"fit {unit} issue station {candidate.station} sl {candidate.superlayer}: "
                f"i {segment.combination} x{segment.crossing} pos {segment.position} slope {segment.slope}"
            )

    def fit(self, candidate):
        """Best combination of a candidate as a superlayer segment, or None."""
        layers = [l for l in range(LAYERS) if candidate.mask >> l & 1]
        combinations = 16 if len(layers) == 4 else 8
        drift_max = min(HALF_CELL, 8 * self.vdrift)
        best = None

        for i in range(combinations):
            signs = [-1 if i >> j & 1 else 1 for j in range(len(layers))]

            # Coefficients
            if len(layers) == 4:
                entry = FOUR_HIT[i]
                if entry is None:
                    continue
                denominator, numerators, residual, rsq = entry
            else:
                if i in (0, 7):
                    continue
                missing = ({0, 1, 2, 3} - set(layers)).pop()
                base, choices = THREE_HIT[missing]
                denominator, sigma = choices[i - 1]
                numerators = [sigma * b for b in base]
                residual = None

            # Time offset and drifts
            measured = [
                HALF_CELL * candidate.offset[l] + s * candidate.position[l]
                for l, s in zip(layers, signs)
            ]
            numerator = sum(a * y for a, y in zip(numerators, measured))
            delta = (numerator * RECIPROCAL[denominator]) >> 16
            drifts = [candidate.position[l] - delta for l in layers]
            if delta < 0 or any(d < 0 or d > drift_max for d in drifts):
                continue

            # Compare key
            time = (delta * self.vinv) >> 10
            if residual is not None:
                key = (abs(sum(n * y for n, y in zip(residual, measured))) * rsq) >> 8
            else:
                fine = (time - self.phase) % 32
                key = min(fine, 32 - fine)

            if best is None or key < best[0]:
                best = (key, i, time, signs, drifts)

        if best is None:
            return None

        # Segment
        key, i, time, signs, drifts = best
        crossing = (candidate.crossing - REFERENCE_OFFSET + ((time - self.phase + 16) >> 5)) % ORBIT_CROSSINGS
        positions = [
            HALF_CELL * candidate.offset[l] + s * d
            for l, s, d in zip(layers, signs, drifts)
        ]
        first = positions[0]
        last = positions[-1]
        span = layers[-1] - layers[0]
        position = clamp(HALF_CELL * candidate.anchor_wire + ((first + last) >> 1), 0, POSITION_MAX)
        slope = last - first if span == 3 else (3 * (last - first)) >> 1
        if signed(slope, 15) != slope:
            self.unspecified["slope_overflow"] += 1
        return Segment(
            crossing=crossing,
            station=candidate.station,
            superlayer=candidate.superlayer,
            position=position,
            slope=signed(slope, 15),
            hits=len(layers),
            combination=i,
        )

    # ------------------------------------------------------------------------
    # mtf_segstore
    # ------------------------------------------------------------------------

    def segstore(self, cycle, timebase):
        if timebase.aligned and timebase.phase == 0:
            self.segstore_readout(cycle, (timebase.crossing - READOUT_DELAY) % ORBIT_CROSSINGS)

        offers = sorted(self.pending_segments.pop(cycle, []), key=lambda offer: offer[0])
        for unit, segment in offers:
            if segment is None:
                self.event("fit_reject")
                continue
            index = 2 * segment.station + segment.superlayer
            slots = self.store[index]
            late = (timebase.crossing - segment.crossing) % ORBIT_CROSSINGS >= READOUT_DELAY
            free = [
                s for s, slot in enumerate(slots)
                if slot is None or (slot.free_from is not None and slot.free_from <= cycle)
            ]
            if late or not free:
                self.event("store_drop")
                self.store_drops["late" if late else "full"] += 1
                self.log(f"segstore sl {index} drop x{segment.crossing} {'late' if late else 'full'}")
                continue
            segment.filled = cycle
            slots[free[0]] = segment
            self.log(f"segstore sl {index} slot {free[0]} x{segment.crossing}")

    def segstore_readout(self, cycle, crossing):
        station_segments = []
        for station in range(STATIONS):
            pairs = []
            for superlayer in range(2):
                slots = self.store[2 * station + superlayer]
                keyed = [
                    slot for slot in slots
                    if slot is not None and slot.free_from is None
                    and slot.crossing == crossing and slot.filled < cycle
                ]
                for slot in keyed:
                    slot.free_from = cycle + 1
                if len(keyed) > 2:
                    self.event("store_drop", len(keyed) - 2)
                    self.store_drops["readout"] += len(keyed) - 2
                    self.log(f"segstore sl {2 * station + superlayer} readout x{crossing} drops {len(keyed) - 2}")
                if len(keyed) >= 2 and keyed[0].position == keyed[1].position:
                    self.unspecified["position_tie"] += 1
                pairs.append(sorted(keyed[:2], key=lambda slot: slot.position))

            split, dropped = split_pairs(*pairs)
            if dropped:
                self.event("store_drop", len(dropped))
                self.store_drops["pairing"] += len(dropped)
                self.log(f"segstore station {station} readout x{crossing} pairing drops {len(dropped)}")
            segments = [station_segment(*pair) for pair in split]

            # With two segments in each superlayer, a split pair next to an
            # averaged one can leave segment 1 below segment 0, and the
            # ascending order stated for a station's segments then no
            # longer follows from the pairing
            crossed = all(segments) and segments[1].position < segments[0].position
            if crossed and not (len(pairs[0]) == 1 and len(pairs[1]) == 1):
                self.unspecified["station_order"] += 1
            station_segments.append(segments)

        if any(segment for segments in station_segments for segment in segments):
            self.readout_found = cycle
            self.log(
                f"segstore readout x{crossing}: "
                + "; ".join(
                    ",".join("-" if g is None else f"{g.position}/{g.slope}/{g.quality}" for g in segments)
                    for segments in station_segments
                )
            )
            tracks = self.linker(crossing, station_segments)
            second_segment = tuple(segments[1] is not None for segments in station_segments)
            kept = self.momentum_select(cycle, tracks, second_segment)
            if tracks:
                self.selections.append((crossing, station_segments, tracks, kept))

    # ------------------------------------------------------------------------
    # mtf_linker
    # ------------------------------------------------------------------------

    def linker(self, crossing, station_segments):
        tracks = []
        for station in range(STATIONS):
            others = [t for t in range(STATIONS) if t != station]
            for j in range(2):
                own = station_segments[station][j]
                if own is None:
                    continue

                # Window lookup and match
                word = self.window[station].read(window_address(own.position, own.slope))
                matched = {}
                for field, other in enumerate(others):
                    low = (word >> (10 * field)) & 0x1F
                    high = (word >> (10 * field + 5)) & 0x1F
                    for k in range(2):
                        segment = station_segments[other][k]
                        if segment is not None and low <= (segment.position >> 14) <= high:
                            matched[other] = k
                            break
                if not matched:
                    continue

                # Mask and segment index
                mask = 1 << station
                index = [0] * STATIONS
                index[station] = j
                for other, k in matched.items():
                    mask |= 1 << other
                    index[other] = k

                # Partner and bend, outer station minus inner
                above = [t for t in matched if t > station]
                partner = min(above) if above else max(matched)
                partner_slope = station_segments[partner][matched[partner]].slope
                if partner > station:
                    difference = partner_slope - own.slope
                else:
                    difference = own.slope - partner_slope
                bend = clamp(difference >> 8, -32, 31)

                # Momentum lookup
                track_class = sum(1 << field for field, other in enumerate(others) if other in matched)
                address = (track_class << 6) | (bend & 0x3F)
                data = self.momentum[station].read(address)
                tracks.append(Track(
                    crossing=crossing,
                    station=station,
                    segment=j,
                    mask=mask,
                    pt=data & 0x1FF,
                    charge=(data >> 9) & 1,
                    quality=(data >> 10) & 0xF,
                    position=own.position,
                    slope=own.slope,
                    index=tuple(index),
                    partner=partner,
                    address=address,
                ))
        return tracks

    # ------------------------------------------------------------------------
    # mtf_momentum
    # ------------------------------------------------------------------------

    def remove_copies(self, tracks, second_segment):
        """Tracks left after copy removal, in entry order 2 * lane + segment.
        second_segment[t] is True when station t has a station segment 1."""
        entries = sorted(tracks, key=lambda t: 2 * t.station + t.segment)

        def related(a, b):
            return a.holds(b) or b.holds(a)

        def both_ways(a, b):
            return a.holds(b) and b.holds(a)

        # A track related one way to any earlier track, removed or not,
        # cannot remove others by rule 2
        can_remove = [
            not any(related(earlier, later) and not both_ways(earlier, later) for earlier in entries[:b])
            for b, later in enumerate(entries)
        ]

        # Removal by an earlier track that can remove
        first_removal = [
            any(can_remove[a] and related(earlier, later) for a, earlier in enumerate(entries[:b]))
            for b, later in enumerate(entries)
        ]

        # Removal passed on through a remover that is not removed itself. A
        # track that holds the remover's segment and differs from the removed
        # track in a station that both hold belongs to a second muon, and
        # then the removal is not passed on that way
        def elsewhere(other, removed):
            return any(
                other.segment_in(t) is not None
                and removed.segment_in(t) is not None
                and other.segment_in(t) != removed.segment_in(t)
                for t in range(STATIONS)
            )

        def passes_on(r, k):
            removed = entries[r]
            remover = entries[k]
            if not (can_remove[k] and related(remover, removed) and not first_removal[k]):
                return False
            holds_remover = removed.holds(remover) and not any(
                other is not remover and other.holds(remover) and elsewhere(other, removed)
                for other in entries
            )
            only_segment = remover.holds(removed) and removed.segment == 0 and not second_segment[removed.station]
            return holds_remover or only_segment

        passed_removal = [
            any(
                both_ways(earlier, later) and first_removal[a] and any(passes_on(a, k) for k in range(a))
                for a, earlier in enumerate(entries[:b])
            )
            for b, later in enumerate(entries)
        ]

        # Copy of an earlier track that can remove nothing and stays
        last_removal = [
            any(
                both_ways(earlier, later) and not can_remove[a] and not first_removal[a] and not passed_removal[a]
                for a, earlier in enumerate(entries[:b])
            )
            for b, later in enumerate(entries)
        ]

        kept = [
            track for b, track in enumerate(entries)
            if not (first_removal[b] or passed_removal[b] or last_removal[b])
        ]
        return entries, kept

    def momentum_select(self, cycle, tracks, second_segment):
        entries, kept = self.remove_copies(tracks, second_segment)
        survivors = {id(track) for track in kept}
        ranked = sorted(kept, key=lambda t: (-t.quality, -t.pt, t.station, t.segment))
        for track in entries:
            self.log(
                f"momentum x{track.crossing} lane {track.station} segment {track.segment} "
                f"mask {track.mask:X} index {''.join(map(str, track.index))} partner {track.partner} "
                f"{'kept' if id(track) in survivors else 'removed'}"
            )
        for rank, track in enumerate(ranked[:2]):
            assert cycle + TRACK_DELAY + rank not in self.pending_tracks
            self.pending_tracks[cycle + TRACK_DELAY + rank] = track.word()
            self.log(f"momentum x{track.crossing} rank {rank} word {track.word():016X}")
        if ranked:
            self.number_loads.add(cycle + TRACK_DELAY - 1)
        return kept

    def track_output(self, cycle, timebase):
        word = self.pending_tracks.pop(cycle, None)
        number = self.track_crossing

        # The number is loaded from the output crossing counter in the cycle
        # before the best word and kept for the second, so after a misplaced
        # bx_sync it need not be the crossing of the word's own cycle less 84
        if cycle in self.number_loads:
            self.number_loads.discard(cycle)
            self.track_crossing = timebase.output_crossing

        if word is None:
            return 0, 0
        if not timebase.aligned or timebase.phase == 2:
            self.log(f"momentum word {word:016X} dropped in phase {timebase.phase}")
            return 0, 0

        word = word & ((1 << 52) - 1) | number << 52
        self.event("tracks")
        return 1, word
