#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Trace scan chains through a gate-level netlist
# ============================================================================

import re
import sys

USAGE = "usage: scan_chains.py NETLIST [--plusargs FILE | --cut CHAIN COPY]"
CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class NetlistError(Exception):
    pass


def net_name(token):
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def parse(text):
    """Instances as (cell, name, {pin: (net, start, end)}) and assign pairs."""
    tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)]
    instances = []
    assigns = []
    i = 0
    count = len(tokens)
    in_module = False
    while i < count:
        word = tokens[i][0]
        if word == "module":
            in_module = True
            while tokens[i][0] != ";":
                i += 1
            i += 1
            continue
        if word == "endmodule":
            in_module = False
            i += 1
            continue
        if not in_module:
            raise NetlistError(f"unexpected '{word}' outside a module")
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            while tokens[i][0] != ";":
                i += 1
            i += 1
            continue
        if word == "assign":
            lhs = tokens[i + 1][0]
            if tokens[i + 2][0] != "=" or tokens[i + 4][0] != ";":
                raise NetlistError(f"assign to {lhs} is not a plain copy")
            assigns.append((net_name(lhs), net_name(tokens[i + 3][0])))
            i += 5
            continue

        # Cell instance
        cell = word
        name = tokens[i + 1][0]
        if tokens[i + 2][0] != "(":
            raise NetlistError(f"cannot read the statement at '{cell} {name}'")
        i += 3
        pins = {}
        while tokens[i][0] != ")":
            if tokens[i][0] == ",":
                i += 1
                continue
            if tokens[i][0] != "." or tokens[i + 2][0] != "(":
                raise NetlistError(f"cannot read the pins of {name}")
            pin = tokens[i + 1][0]
            i += 3
            depth = 1
            first = i
            while depth:
                if tokens[i][0] == "(":
                    depth += 1
                elif tokens[i][0] == ")":
                    depth -= 1
                i += 1
            body = tokens[first:i - 1]
            if len(body) == 1:
                pins[pin] = (net_name(body[0][0]), body[0][1], body[0][2])
            elif not body:
                pins[pin] = (None, tokens[first - 1][2], tokens[first - 1][2])
        if tokens[i + 1][0] != ";":
            raise NetlistError(f"no ';' after instance {name}")
        i += 2
        instances.append((cell, name, pins))
    return instances, assigns


def trace(instances, assigns):
    """Each chain as a list of (instance, inversion) and its ending inversion."""
    loads = {}
    for cell, name, pins in instances:
        if "SCD" in pins and "Q" in pins:
            net = pins["SCD"][0]
            if net:
                loads.setdefault(net, []).append(("flop", name, pins["Q"][0]))
        elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
            output = pins.get("X", pins.get("Y", (None,)))[0]
            net = pins.get("A", (None,))[0]
            if net and output:
                loads.setdefault(net, []).append(("invert" if INVERTER.match(cell) else "buffer", name, output))
    for lhs, rhs in assigns:
        loads.setdefault(rhs, []).append(("buffer", "assign " + lhs, lhs))

    def next_steps(net, inverted, seen):
        """Scan flops and scan_out ports reached from net through buffers."""
        found = []
        for kind, name, output in loads.get(net, []):
            if kind == "flop":
                found.append((name, output, inverted))
            elif output not in seen:
                seen.add(output)
                found += next_steps(output, inverted ^ (kind == "invert"), seen)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((None, net, inverted))
        return found

    chains = {}
    used = set()
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        port = f"scan_out[{index}]"
        inverted = False
        flops = []
        while True:
            steps = next_steps(net, inverted, {net})
            scan_flops = [step for step in steps if step[0]]
            ports = [step for step in steps if not step[0]]
            if ports and ports[0][1] != port:
                raise NetlistError(f"chain {index} reaches {ports[0][1]} after {len(flops)} flops")
            if len(scan_flops) > 1:
                names = ", ".join(step[0] for step in scan_flops[:3])
                raise NetlistError(f"chain {index} forks after {len(flops)} flops into {names}")
            if scan_flops:
                if ports:
                    raise NetlistError(f"chain {index} reaches {port} and a flop after {len(flops)} flops")
                name, net, inverted = scan_flops[0]
                if name in used:
                    raise NetlistError(f"chain {index} meets {name} a second time")
                used.add(name)
                flops.append((name, inverted))
                continue
            if ports:
                chains[index] = (flops, ports[0][2])
                break
            raise NetlistError(f"chain {index} is broken after {len(flops)} flops, at net {net}")
    scan_flops = sum(1 for cell, name, pins in instances if "SCD" in pins)
    if scan_flops != len(used):
        raise NetlistError(f"{scan_flops - len(used)} of {scan_flops} scan flops are on no chain")
    return chains


def main(argv):
    if len(argv) < 2:
        print(f"FAIL scan_chains: {USAGE}")
        return 1
    try:
        with open(argv[1]) as handle:
            text = handle.read()
        instances, assigns = parse(text)
        if not instances:
            raise NetlistError("no instances")

        # Copy with one link cut
        if len(argv) == 5 and argv[2] == "--cut":
            chain = int(argv[3])
            chains = trace(instances, assigns)
            flops = chains[chain][0]
            victim = flops[len(flops) // 2][0]
            pins = next(pins for cell, name, pins in instances if name == victim)
            net, start, end = pins["SCD"]
            with open(argv[4], "w") as handle:
                handle.write(text[:start] + text[end:])
            print(f"scan_chains: cut {net} at SCD of {victim}, flop {len(flops) // 2} of chain {chain}")
            return 0

        chains = trace(instances, assigns)
    except (OSError, NetlistError, IndexError, ValueError, StopIteration) as error:
        print(f"FAIL scan_chains: {error}")
        return 1

    plusargs = []
    for index, (flops, inverted) in sorted(chains.items()):
        print(f"scan_chains: chain {index} length {len(flops):5d}"
              f"{' inverted' if inverted else ''}, {flops[0][0]} to {flops[-1][0]}")
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={int(inverted)}"]
    if len(argv) == 4 and argv[2] == "--plusargs":
        with open(argv[3], "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    elif len(argv) != 2:
        print(f"FAIL scan_chains: {USAGE}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
