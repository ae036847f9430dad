# ============================================================================
# muon.py
# Synthetic sector geometry, hits and table contents
# ============================================================================
"""Synthetic sector geometry for the test cases.

Station s, superlayer b and layer l have their wires at X = 2c + (l mod 2)
half cells, so a wire lies at 2048 X position units. A muon is given by its
time (TDC counts from crossing 0 of its frame, not wrapped) and, for each
station it crosses, a position at layer 0 and a slope per layer in position
units. Both superlayers of a station see the same line. Each layer gives the
hit of the nearest wire, with TDC = time + drift / velocity (4 position
units a count at the nominal VDRIFT of 256).

The table contents are functions of the address, so that a case writes
exactly the words that its pipeline reads. Window words accept the same
position bin, plus or minus one, in every other station, and a case can
close or move single fields by lane and position bin. Momentum words depend
on the bend, the track class and the station, and carry the station in the
two low bits of the pT, so that a word from another lane's table never
equals the expected one.
"""

from dataclasses import dataclass, field

HALF_CELL = 2048
CELLS = 96
NOMINAL_VELOCITY = 4.0


def nearest_wire(x, layer):
    parity = layer % 2
    k = round((x / HALF_CELL - parity) / 2)
    return 2 * k + parity


@dataclass
class RawHit:
    station: int
    superlayer: int
    layer: int
    cell: int
    wire: int
    drift: int
    side: int
    tdc: int
    delay: int = 0
    priority: int = 0

    def word(self):
        return (
            (self.superlayer << 26)
            | (self.layer << 24)
            | (self.cell << 17)
            | (self.tdc % 114048)
        )


@dataclass
class Muon:
    time: int
    tracks: dict
    superlayers: tuple = (0, 1)
    missing: dict = field(default_factory=dict)
    offsets: dict = field(default_factory=dict)
    delays: dict = field(default_factory=dict)
    priority: int = 0
    velocity: float = NOMINAL_VELOCITY

    def hits(self):
        hits = []
        for station, (position, slope) in self.tracks.items():
            for superlayer in self.superlayers:
                for layer in range(4):
                    if self.missing.get((station, superlayer)) == layer:
                        continue
                    x = position + slope * layer
                    wire = nearest_wire(x, layer)
                    cell = (wire - layer % 2) // 2
                    offset = x - HALF_CELL * wire
                    drift = abs(offset)
                    if not 0 <= cell < CELLS:
                        raise ValueError(f"muon outside the sector: station {station} x {x}")
                    if drift > HALF_CELL:
                        raise ValueError(f"drift {drift} beyond the half cell")
                    tdc = (
                        self.time
                        + self.offsets.get((station, superlayer), 0)
                        + round(drift / self.velocity)
                    )
                    hits.append(RawHit(
                        station=station,
                        superlayer=superlayer,
                        layer=layer,
                        cell=cell,
                        wire=wire,
                        drift=drift,
                        side=1 if offset >= 0 else -1,
                        tdc=tdc,
                        delay=self.delays.get((station, superlayer, layer), 0),
                        priority=self.priority,
                    ))
        return hits


def bin_centre(position_bin, slope=0):
    """Layer-0 position whose segment lies in the middle of a position bin."""
    return position_bin * 16384 + 8192 - (3 * slope) // 2


# ----------------------------------------------------------------------------
# Table contents
# ----------------------------------------------------------------------------

# Lowest bin above the highest, so that the field matches nothing
CLOSED = (31, 0)


def window_word(station, address, fields=None):
    """Fields maps (station, position bin) to {other station: (low, high)}
    for the fields that differ from plus or minus one bin."""
    position_bin = address & 0x1F
    changed = (fields or {}).get((station, position_bin), {})
    others = [t for t in range(4) if t != station]
    word = 0
    for index, other in enumerate(others):
        low, high = changed.get(other, (max(0, position_bin - 1), min(31, position_bin + 1)))
        word |= (low | (high << 5)) << (10 * index)
    return word


def window_table(fields):
    return lambda station, address: window_word(station, address, fields)


def closed_lanes(position_bin, lanes):
    """Fields that close every window of the given lanes in one bin."""
    return {(s, position_bin): {t: CLOSED for t in range(4) if t != s} for s in lanes}


def momentum_word(station, address):
    track_class = address >> 6
    bend = address & 0x3F
    if bend >= 32:
        bend -= 64
    pt = (4 * (120 // (abs(bend) + 1) + 13 * track_class) + station) % 512
    charge = 1 if bend < 0 else 0
    quality = min(15, 4 * bin(track_class).count("1") + 3 - station)
    return pt | (charge << 9) | (quality << 10)
