#!/usr/bin/env python3
# ============================================================================
# reset_race.py
# Core reset race runs and the check of every mix
# ============================================================================

import argparse
import concurrent.futures
import itertools
import os
import subprocess
import sys

# ----------------------------------------------------------------------------
# Cases and sweeps
# ----------------------------------------------------------------------------

# The reference edge of a table write is the clk_core edge that ends step 0
# of its table run. That of a read is the clk_apb edge that completes it
# once the core has answered.
CASES = [
    {"name": "table_write",   "address": 0xA694, "write": 1, "reference": "table_step"},
    {"name": "register_read", "address": 0x0000, "write": 0, "reference": "completion"},
    {"name": "table_read",    "address": 0x930C, "write": 0, "reference": "completion"},
]

# Times in ps from the reference edge
PORT_OFFSETS = [-1000, -300, -100, 100, 300, 1000]
SKEW_OFFSETS = [-19300, -15700, -12100, -8600, -4900, -2600, -1100, -300, 300]
SKEWS        = [1500, 3900]

# Each group of fields is cleared on the other side of the edge from the rest
FEEDER_GROUPS = [
    ("table_enable", [("state", "u_regfile.state", None), ("table_step", "u_regfile.table_step", None)]),
    ("table_select", [("address", "u_regfile.access_address", 0xF800)]),
    ("word",         [("address", "u_regfile.access_address", 0x07FF)]),
    ("write_data",   [("write", "u_regfile.access_write", None), ("data", "u_regfile.access_data", None)]),
]
FEEDER_PAIR    = (-100, 100)
DEPOSIT_AHEAD  = 20
EDGE_CLEARANCE = 20

# ----------------------------------------------------------------------------
# Registers concerned
# ----------------------------------------------------------------------------

WRAPPERS   = [f"u_window_ram{s}" for s in range(4)] + [f"u_momentum_ram{s}" for s in range(4)]
PIN_FIELDS = ["memory_enable", "write_enable", "read_strobe", "address", "write_data"]
APB_FIELDS = ["u_apb.request", "u_apb.ready", "u_apb.draining", "u_apb.apb_slverr", "u_apb.apb_rdata"]
FEEDERS    = {
    "core": ["u_regfile.state", "u_regfile.table_step", "u_regfile.access_address",
             "u_regfile.access_write", "u_regfile.access_data"],
    "apb":  ["u_apb.core_running"],
}

# A synchronizer's first stage samples an asynchronous input and may take
# either value, so only its second stage is judged.
FIRST_STAGES = ["u_regfile.u_request.first_stage", "u_apb.u_core_running.first_stage",
                "u_apb.u_acknowledge.first_stage"]

ERROR_ANSWER = (1, 0)
CLOCKS       = {"core": "clk_core", "apb": "clk_apb"}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


class Run:
    def __init__(self, name, case, form, arguments, fall, **labels):
        self.name      = name
        self.case      = case
        self.form      = form
        self.arguments = [f"+address={case['address']:04x}", f"+write={case['write']}", f"+fall={fall}"] + arguments
        self.fall      = fall
        self.labels    = labels
        self.edges     = {"core": {}, "apb": {}}
        self.seen      = {}
        self.notes     = {}
        self.wrong     = []
        self.moment    = None


def parse_value(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def read_log(run, log):
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "edge":
                run.edges[words[1]][int(words[2])] = {
                    field.split("=")[0]: parse_value(field.split("=")[1]) for field in words[3:]}
            elif words[0] == "reference":
                run.notes.setdefault(words[1], int(words[2]))
            elif words[0] == "seen":
                run.seen.setdefault((words[1], words[2]), []).append(int(words[3]))
            elif words[0] == "answer":
                run.notes["answer"] = None if words[1] == "none" else (int(words[2], 16), int(words[3], 16))
            elif words[0] == "access":
                run.notes["data"] = int(words[3], 16)
            elif words[0] == "memory" and words[1] == "wrong" and len(words) == 6:
                run.wrong.append((words[2], int(words[3], 16), words[4], words[5]))
            elif words[0] == "done":
                run.notes["done"] = int(words[1])


def execute(runs, vvp, work):
    def one(run):
        log = os.path.join(work, run.name + ".log")
        command = ["vvp", "-n", vvp, f"+log={log}"] + run.arguments
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.exists(log):
            raise RuntimeError(f"{run.name}: vvp exited with {result.returncode}: {result.stdout[-400:]}")
        read_log(run, log)
        if "done" not in run.notes:
            raise RuntimeError(f"{run.name}: the run did not reach its end, see {log}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(one, runs))


def core_reset_fall(run, after):
    falls = [moment for moment in run.seen.get(("core_reset", "0"), []) if moment > after]
    return falls[0] if falls else None


# ----------------------------------------------------------------------------
# Mixes
# ----------------------------------------------------------------------------


def bits(value):
    return bin(value).count("1")


def differing(first, second, names):
    return [name for name in names if first.get(name) is None or first.get(name) != second.get(name)]


def group_names(names):
    grouped = {}
    for name in names:
        unit, _, field = name.rpartition(".")
        grouped.setdefault(unit, []).append(field)
    return ", ".join(f"{unit}.{fields[0]}" if len(fields) == 1 else f"{unit}.{{{','.join(fields)}}}"
                     for unit, fields in grouped.items())


def table_of(wrapper):
    return f"{'window' if 'window' in wrapper else 'momentum'} table {wrapper[-1]}"


def write_target(case, data):
    address = case["address"]
    if address >> 14 != 0b10 or not case["write"]:
        return None
    kind = "momentum" if address & 0x2000 else "window"
    return (f"u_{kind}_ram{(address >> 11) & 3}", (address >> 2) & 0x1FF, data)


def mixes(first, second):
    for choice in itertools.product((0, 1), repeat=len(first)):
        mix = [(first, second)[pick][index] for index, pick in enumerate(choice)]
        if mix != first and mix != second:
            yield mix


def pin_example(wrapper, first, second, target):
    for mix in mixes(first, second):
        enable, write, _, address, data = mix
        if enable and write and (wrapper, address, data) != target:
            text = f"a mix writes {table_of(wrapper)} word 0x{address:03x} with 0x{data:08x}"
            if target:
                text += f", while the access is to {table_of(target[0])} word 0x{target[1]:03x} with 0x{target[2]:08x}"
            return text
    return "a mix of them is neither the old set nor the whole new access"


def apb_example(first, second, core_answer):
    found = list(mixes(first, second))
    wrong = [mix for mix in found if mix[1] and (mix[3], mix[4]) not in (core_answer, ERROR_ANSWER)]
    if wrong:
        _, _, _, error, data = min(wrong, key=lambda mix: mix[3])
        return (f"a mix completes the access with apb_slverr {error} and apb_rdata 0x{data:08x}, neither the "
                f"core's answer ({core_answer[0]}, 0x{core_answer[1]:08x}) nor the error answer")
    request, ready, draining, error, data = min(found, key=lambda mix: (-mix[1], mix[3]))
    text = (f"a mix (request {request}, ready {ready}, draining {draining}, apb_slverr {error}, "
            f"apb_rdata 0x{data:08x}) is neither copy's state")
    if ready and not error:
        text += ", and completes the access without apb_slverr while the core is in reset"
    return text


def judge_pair(first, second, target, core_answer):
    """Judges every edge that lies between the reset moments of two copies.
    The registers are taken as they enter that edge and as they enter the
    next edge of their clock, by when the reset has reached both copies."""
    findings = []
    for domain in ("core", "apb"):
        times = sorted(first.edges[domain])
        inside = [moment for moment in times if first.moment < moment <= second.moment]
        if not inside:
            continue
        if len(inside) > 1:
            raise RuntimeError(f"{first.name} and {second.name}: two {CLOCKS[domain]} edges between the resets")
        edge = inside[0]
        later = [moment for moment in times if moment > edge]
        if not later or later[0] <= second.moment or later[0] not in second.edges[domain]:
            raise RuntimeError(f"{first.name} and {second.name}: no {CLOCKS[domain]} edge after {edge} ps to judge")
        entering = (first.edges[domain][edge], second.edges[domain][edge])
        captured = (first.edges[domain][later[0]], second.edges[domain][later[0]])
        names = sorted(captured[0])
        mixed = [name for name in differing(*captured, names) if name not in FIRST_STAGES]
        faults = []
        judged = set()

        if domain == "core":
            for wrapper in WRAPPERS:
                fields = [f"{wrapper}.{field}" for field in PIN_FIELDS]
                judged.update(fields)
                sets = [[values[name] for name in fields] for values in captured]
                if None in sets[0] or None in sets[1]:
                    faults.append(f"{wrapper} pin registers are unknown")
                elif sum(bits(a ^ b) for a, b in zip(*sets)) >= 2:
                    faults.append(f"{group_names([name for name in fields if name in mixed])} mixed, "
                                  f"{pin_example(wrapper, *sets, target)}")
        else:
            judged.update(APB_FIELDS)
            sets = [[values[name] for name in APB_FIELDS] for values in captured]
            if None in sets[0] or None in sets[1]:
                faults.append("APB completion registers are unknown")
            elif sum(bits(a ^ b) for a, b in zip(*sets)) >= 2:
                faults.append(f"{group_names([name for name in APB_FIELDS if name in mixed])} mixed, "
                              f"{apb_example(*sets, core_answer)}")

        others = [name for name in mixed if name not in judged]
        if others:
            faults.append(f"{group_names(others)} took a value that depends on the side of the edge the reset came")
        findings.append({
            "domain":   domain,
            "edge":     edge,
            "faults":   faults,
            "feeders":  [name for name in differing(*entering, FEEDERS[domain])],
            "excluded": [name for name in FIRST_STAGES if name in names and name in differing(*captured, names)],
        })
    return findings


def agree_before(first, second):
    for domain in ("core", "apb"):
        for moment, values in first.edges[domain].items():
            if moment <= first.moment and moment in second.edges[domain]:
                names = [name for name in differing(values, second.edges[domain][moment], sorted(values))
                         if name not in FIRST_STAGES]
                if names:
                    return (f"{first.name} and {second.name} differ before either reset, at "
                            f"{moment / 1000:.3f} ns: {group_names(names)}")
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vvp", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    findings = {}
    failures = []
    errors   = []
    summary  = []

    # References, without a core reset after the start
    references = [Run(f"{case['name']}_reference", case, "reference", [], 0) for case in CASES]
    execute(references, options.vvp, options.work)
    reference = {run.case["name"]: run for run in references}
    for run in references:
        if run.case["reference"] not in run.notes or not run.notes.get("answer"):
            print(f"FAIL reset_race: {run.name} shows no {run.case['reference']} edge or no answer")
            return 1

    def edge_of(case):
        return reference[case["name"]].notes[case["reference"]]

    def release_of(case, name):
        return reference[case["name"]].seen[(name, "1")][-1]

    def on_edge(case, moment):
        run = reference[case["name"]]
        return any(abs(moment - edge) <= EDGE_CLEARANCE for domain in run.edges for edge in run.edges[domain])

    # Port form and the early copies of the skew form
    early = []
    for case in CASES:
        for offset in PORT_OFFSETS:
            early.append(Run(f"{case['name']}_port_{offset:+d}", case, "port", [], edge_of(case) + offset,
                             offset=offset))
        for offset in SKEW_OFFSETS:
            early.append(Run(f"{case['name']}_skew_{offset:+d}_early", case, "skew", [], edge_of(case) + offset,
                             offset=offset, skew=0))
    execute(early, options.vvp, options.work)
    for run in early:
        if on_edge(run.case, run.fall):
            errors.append(f"{run.name}: rst_core_n falls on a clock edge")
        run.moment = run.fall if run.form == "port" else core_reset_fall(run, release_of(run.case, "core_reset"))
        if run.moment is None:
            errors.append(f"{run.name}: the core reset never fell as the core sees it")

    # Late copies of the skew form take both resets in test mode, each as the
    # core and the APB side of an early copy see it, the core reset later.
    late = []
    for run in early:
        if run.form != "skew" or run.moment is None:
            continue
        release = [f"+core_release={release_of(run.case, 'core_reset') + 1}",
                   f"+apb_release={release_of(run.case, 'apb_reset') + 1}"]
        for skew in SKEWS:
            copy = Run(f"{run.case['name']}_skew_{run.labels['offset']:+d}_late_{skew}", run.case, "skew", release,
                       run.moment + skew, offset=run.labels["offset"], skew=skew)
            if on_edge(copy.case, copy.fall):
                errors.append(f"{copy.name}: the late core reset falls on a clock edge")
            late.append(copy)

    # Feeder mixes of the table write
    port = {(run.case["name"], run.labels["offset"]): run for run in early if run.form == "port"}
    write_case = CASES[0]
    write_edge = edge_of(write_case)
    bases = (port[(write_case["name"], FEEDER_PAIR[0])], port[(write_case["name"], FEEDER_PAIR[1])])
    for group, fields in FEEDER_GROUPS:
        for direction, base, source in (("early", bases[1], bases[0]), ("late", bases[0], bases[1])):
            values = source.edges["core"].get(write_edge, {})
            arguments = [f"+deposit={write_edge - DEPOSIT_AHEAD}"]
            for option, name, mask in fields:
                value = values.get(name)
                if value is None:
                    errors.append(f"{source.name}: {name} is unknown at the edge")
                elif option == "address":
                    arguments += [f"+deposit_address={value:04x}", f"+deposit_address_mask={mask:04x}"]
                elif option == "data":
                    arguments.append(f"+deposit_data={value:08x}")
                else:
                    arguments.append(f"+deposit_{option}={value}")
            copy = Run(f"{write_case['name']}_feeders_{group}_{direction}", write_case, "feeders",
                       base.arguments[3:] + arguments, base.fall, group=group, direction=direction)
            late.append(copy)

    execute(late, options.vvp, options.work)
    for run in late:
        if run.form == "skew":
            run.moment = core_reset_fall(run, release_of(run.case, "core_reset"))
            if run.moment != run.fall:
                errors.append(f"{run.name}: the core reset fell at {run.moment} ps, not at {run.fall} ps")

    # Whole copies: the answer and the tables
    for run in early + late:
        core_answer = reference[run.case["name"]].notes["answer"]
        answer = run.notes.get("answer")
        if answer is None:
            failures.append(f"{run.name}: the access got no apb_ready")
        elif answer not in (core_answer, ERROR_ANSWER):
            failures.append(f"{run.name}: the access completed with apb_slverr {answer[0]} and apb_rdata 0x{answer[1]:08x}")
        for table, word, value, old in run.wrong:
            failures.append(f"{run.name}: {table} word 0x{word:03x} holds 0x{value} instead of 0x{old}")

    # Every pair of copies of the port form, and of one offset of the skew form
    for case in CASES:
        target = write_target(case, reference[case["name"]].notes["data"])
        core_answer = reference[case["name"]].notes["answer"]
        for form in ("port", "skew"):
            groups = {}
            for run in early + late:
                if run.case is case and run.form == form and run.moment is not None:
                    groups.setdefault(run.labels["offset"] if form == "skew" else 0, []).append(run)
            pairs = 0
            edges = set()
            failed = 0
            for runs in groups.values():
                for first, second in itertools.combinations(sorted(runs, key=lambda run: run.moment), 2):
                    if first.moment == second.moment:
                        continue
                    problem = agree_before(first, second)
                    if problem:
                        errors.append(problem)
                        continue
                    try:
                        judged = judge_pair(first, second, target, core_answer)
                    except RuntimeError as error:
                        errors.append(str(error))
                        continue
                    pairs += 1
                    bad = False
                    for finding in judged:
                        edges.add((finding["domain"], finding["edge"]))
                        if finding["excluded"]:
                            findings.setdefault(("excluded", group_names(finding["excluded"])), []).append(first)
                        lead = (f"{case['name']} {form} form, {CLOCKS[finding['domain']]} edge at "
                                f"{finding['edge'] / 1000:.3f} ns")
                        if finding["feeders"]:
                            lead += f" entered with {group_names(finding['feeders'])} mixed"
                        for fault in finding["faults"]:
                            bad = True
                            findings.setdefault((lead, fault), []).append(f"{first.name} / {second.name}")
                    failed += bad
            if form == "port" and ("core" if case["reference"] == "table_step" else "apb", edge_of(case)) not in edges:
                errors.append(f"{case['name']}: no pair of the port form has the reference edge between its resets")
            summary.append(f"reset_race: {case['name']} {form} form: {pairs} pairs of copies, {len(edges)} clock "
                           f"edge{'' if len(edges) == 1 else 's'} between their resets, {failed} pairs with a mix "
                           f"that is not allowed")

    # Feeder mixes against the two whole copies
    copies = [run for run in late if run.form == "feeders"]
    after = min(moment for moment in bases[0].edges["core"] if moment > write_edge)
    for run in copies:
        for wrapper in WRAPPERS:
            fields = [f"{wrapper}.{field}" for field in PIN_FIELDS]
            taken = [run.edges["core"][after].get(name) for name in fields]
            if taken in [[base.edges["core"][after].get(name) for name in fields] for base in bases]:
                continue
            values = ", ".join(f"{field} {value:x}" for field, value in zip(PIN_FIELDS, taken))
            failures.append(f"{run.name}: with {run.labels['group']} cleared {run.labels['direction']}, the edge at "
                            f"{write_edge / 1000:.3f} ns loads {wrapper} with {values}, neither copy's set")
    summary.append(f"reset_race: table_write feeder mixes: {len(copies)} copies with part of the fields that "
                   f"feed the SRAM pins cleared on the other side of the edge")

    # Report
    for line in summary:
        print(line)
    problems = len(failures) + len(errors)
    for (lead, fault), pairs in findings.items():
        if lead == "excluded":
            print(f"reset_race: {fault} differs in {len(pairs)} pairs, allowed as a synchronizer's first stage")
            continue
        problems += 1
        print(f"FAIL reset_race: {lead}: {fault} ({len(pairs)} pairs, first {pairs[0]})")
    for text in failures:
        print(f"FAIL reset_race: {text}")
    for text in errors:
        print(f"FAIL reset_race: cannot judge: {text}")
    if problems:
        print(f"FAIL reset_race: {problems} findings in {len(references) + len(early) + len(late)} runs")
        return 1
    print(f"PASS reset_race: every mix that a skewed core reset can form is allowed, "
          f"in {len(references) + len(early) + len(late)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
