#!/usr/bin/env python3
# ============================================================================
# layer_rc_fit.py
# Estimate RC by layer and by wire, fitted to extraction
# ============================================================================
"""Run with: openroad -python scripts/layer_rc_fit.py ROUTED_ODB SPEF

Takes 6,000 random routed signal nets of at least 150 um, and as many
clock nets as there are up to that number, and fits from the SPEF:

* capacitance: the extracted total of each signal net as a sum over
  layers of capacitance per micron times routed length, plus a term per
  pin (least squares);
* resistance: the sum of each net's extracted resistors as a sum over
  layers of resistance per micron times routed length, plus a term per
  via (least squares, signal and clock nets together);
* the wire RC of the placement estimate, which knows no layers or vias:
  total extracted resistance and capacitance over total routed length, for
  signal and clock nets apart.

The SPEF must be at nominal capacitance (C_UNIT 1 PF) and R_UNIT 1 OHM. The
fitted values are those of flow/parasitics.tcl."""

import random
import sys

import numpy
import odb

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from net_lengths import wire_lengths  # noqa: E402

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SAMPLE = 6000
MINIMUM_LENGTH = 150.0


def spef_totals(path):
    """Returns {net: (total capacitance in pF, sum of resistors in ohm)}."""
    names = {}
    capacitance = {}
    resistance = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[1] != "1":
                sys.exit(f"layer_rc_fit: {path} is scaled ({line.strip()})")
            if line.startswith("*R_UNIT") and line.split()[1:3] != ["1", "OHM"]:
                sys.exit(f"layer_rc_fit: {path} has resistance in {line.strip()}")
            if line.startswith("*NAME_MAP"):
                break
        net = None
        in_resistors = False
        for line in handle:
            if line.startswith("*D_NET"):
                index, total = line.split()[1:3]
                net = index
                capacitance[net] = float(total)
                resistance[net] = 0.0
                in_resistors = False
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*END"):
                net = None
                in_resistors = False
            elif in_resistors and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"layer_rc_fit: resistor line not understood: {line.strip()}")
                resistance[net] += float(fields[3])
            elif net is None and line.startswith("*") and not line.startswith(("*PORTS", "*CONN", "*CAP", "*I ", "*P ")):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
    if not capacitance:
        sys.exit(f"layer_rc_fit: no nets in {path}")
    return {names.get(index, index).replace("\\", ""): (capacitance[index], resistance[index])
            for index in capacitance}


def via_count(net):
    wire = net.getWire()
    if wire is None:
        return 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return count
        if opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            count += 1


def sample(block, totals, kind, dbu):
    nets = [net for net in block.getNets() if not net.isSpecial() and net.getSigType() == kind]
    random.seed(1)
    random.shuffle(nets)
    rows = []
    for net in nets:
        if len(rows) == SAMPLE:
            break
        name = net.getName().replace("\\", "")
        lengths = wire_lengths(net, dbu)
        if name not in totals or sum(lengths.values()) < MINIMUM_LENGTH:
            continue
        unknown = set(lengths) - set(LAYERS)
        if unknown and sum(lengths[layer] for layer in unknown) > 1.0:
            sys.exit(f"layer_rc_fit: {name} routes on {sorted(unknown)}")
        capacitance, resistance = totals[name]
        rows.append([lengths.get(layer, 0.0) for layer in LAYERS]
                    + [len(list(net.getITerms())), via_count(net), capacitance, resistance])
    return numpy.array(rows)


def rms_error(model, measured):
    return numpy.sqrt(numpy.mean(((model - measured) / measured) ** 2))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layer_rc_fit.py ROUTED_ODB SPEF")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    totals = spef_totals(sys.argv[2])

    signal = sample(block, totals, "SIGNAL", dbu)
    clock = sample(block, totals, "CLOCK", dbu)
    if len(signal) < SAMPLE or len(clock) < 1000:
        sys.exit(f"layer_rc_fit: only {len(signal)} signal and {len(clock)} clock nets matched")
    layers = len(LAYERS)

    # Capacitance by layer and pin, signal nets
    model = signal[:, :layers + 1]
    fit = numpy.linalg.lstsq(model, signal[:, -2], rcond=None)[0]
    print("capacitance (signal nets)")
    for layer, value in zip(LAYERS, fit):
        print(f"  {layer:8s} {value * 1000:.4f} fF/um")
    print(f"  per pin  {fit[-1] * 1000:.2f} fF")
    print(f"  {len(signal)} nets, rms relative error {rms_error(model @ fit, signal[:, -2]):.3f}")

    # Resistance by layer and via, signal and clock nets
    both = numpy.vstack([signal, clock])
    model = numpy.hstack([both[:, :layers], both[:, layers + 1:layers + 2]])
    fit = numpy.linalg.lstsq(model, both[:, -1], rcond=None)[0]
    print("resistance (signal and clock nets)")
    for layer, value in zip(LAYERS, fit):
        print(f"  {layer:8s} {value:.4f} ohm/um")
    print(f"  per via  {fit[-1]:.2f} ohm")
    print(f"  {len(both)} nets, rms relative error {rms_error(model @ fit, both[:, -1]):.3f}")

    # Wire RC of the placement estimate
    print("wire RC over routed length")
    for kind, rows in (("signal", signal), ("clock", clock)):
        length = rows[:, :layers].sum()
        print(f"  {kind:6s} {rows[:, -1].sum() / length:.4f} ohm/um "
              f"{rows[:, -2].sum() / length * 1000:.4f} fF/um ({len(rows)} nets)")


if __name__ == "__main__":
    main()
