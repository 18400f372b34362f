#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


# PLAIN SDC
# Commands that the timer writes, and the queries that may stand in their brackets
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "group_path", "set_disable_timing", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_fanout_load", "set_ideal_network",
    "set_ideal_latency", "set_ideal_transition", "set_data_check", "set_max_time_borrow",
    "set_min_pulse_width", "set_clock_gating_check", "set_wire_load_model", "set_wire_load_mode",
    "set_operating_conditions",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "all_inputs",
           "all_outputs", "all_clocks", "all_registers", "list"}
PATH = re.compile(r"""(?:^|[\s{"'=(,:])[/~][\w.]""")


def braces_emptied(line):
    while True:
        emptied = re.sub(r"\{[^{}]*\}", "{}", line)
        if emptied == line:
            return line
        line = emptied


def plain_failures(path, level):
    failures = []
    name = Path(path).name
    commands = []
    lines = Path(path).read_text().split("\n")
    number = 0
    while number < len(lines):
        first = number + 1
        line = lines[number]
        while line.endswith("\\") and number + 1 < len(lines):
            number += 1
            line = line[:-1] + " " + lines[number]
        number += 1
        if PATH.search(line):
            failures.append(f"FAIL plain: {name} line {first} names a path: '{line.strip()[:80]}'")
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        bare = braces_emptied(line)
        if "$" in bare:
            failures.append(f"FAIL plain: {name} line {first} takes a variable: '{line.strip()[:80]}'")
        if ";" in bare:
            failures.append(f"FAIL plain: {name} line {first} holds more than one command")
        if words[0] not in COMMANDS:
            failures.append(f"FAIL plain: {name} line {first} runs '{words[0]}', which is no SDC command")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in QUERIES:
                failures.append(f"FAIL plain: {name} line {first} runs '{query}' inside brackets")
        commands.append(words)
    designs = [words[1] for words in commands if words[0] == "current_design" and len(words) > 1]
    if designs != [level]:
        failures.append(f"FAIL plain: {name} names the design {' and '.join(designs) or 'nowhere'}, not {level}")
    if not any(words[0] == "create_clock" for words in commands):
        failures.append(f"FAIL plain: {name} creates no clock")
    return failures


# ENDPOINT SLACKS
def slack_table(path, level, mode, corner):
    missing = {}
    slacks = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                header = line.rstrip("\n")
                continue
            try:
                if fields[0] == "missing" and len(fields) == 3:
                    missing[fields[1]] = int(fields[2])
                elif fields[0] == "slack" and len(fields) == 4:
                    slacks[fields[1]] = (float(fields[2]), float(fields[3]))
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: '{line.strip()[:60]}' not read")
    if header != f"# {level} {mode} {corner}":
        raise Unreadable(f"{path}: timed as '{(header or '')[2:]}', not {level} {mode} {corner}")
    if set(missing) != {"input", "output"}:
        raise Unreadable(f"{path}: no count of ports without delays")
    if not any(math.isfinite(value) for pair in slacks.values() for value in pair):
        raise Unreadable(f"{path}: no timed endpoint")
    return missing, slacks


# COMPARISON
def worst(slacks, side):
    return min(pair[side] for pair in slacks.values() if math.isfinite(pair[side]))


def timed(slacks):
    return {endpoint for endpoint, pair in slacks.items() if any(math.isfinite(value) for value in pair)}


# CLASSES TIMED IN ONE READER
def endpoint_classes(settings):
    classes = settings["sdc"].get("one_reader", [])
    for number, entry in enumerate(classes, 1):
        if entry.get("reader") not in ("router", "OpenSTA") or not entry.get("pattern") \
                or not str(entry.get("reason", "")).strip() or set(entry) - {"reader", "pattern", "reason"}:
            raise Unreadable(f"sdc.one_reader entry {number} needs a reader (router or OpenSTA), a pattern "
                             f"and a reason, and nothing else")
    return classes


def one_reader(run, router_only, opensta_only, classes):
    failures = []
    notes = []
    for reader, endpoints in (("router", router_only), ("OpenSTA", opensta_only)):
        unlisted = set(endpoints)
        for entry in classes:
            if entry["reader"] != reader:
                continue
            found = {endpoint for endpoint in unlisted if fnmatch.fnmatchcase(endpoint, entry["pattern"])}
            if found:
                notes.append(f"LISTED endpoints: {run}: {len(found)} endpoints are timed in the {reader} alone "
                             f"as {entry['pattern']}, such as {min(found)}: {entry['reason']}")
            unlisted -= found
        if unlisted:
            failures.append(f"FAIL endpoints: {run}: {len(unlisted)} endpoints are timed in the {reader} alone "
                            f"in no listed class, such as {min(unlisted)}")
    return failures, notes


def compare(run, sdc, reference, delivered, tolerance, classes=None, margins=None):
    level, mode, corner = run.split()[:3]
    want_missing, want = slack_table(reference, level, mode, corner)
    have_missing, have = slack_table(delivered, level, mode, corner)
    failures = []
    open_timer = classes is not None

    for kind in ("input", "output"):
        if want_missing[kind] != have_missing[kind]:
            failures.append(f"FAIL delays: {run}: {have_missing[kind]} {kind} ports lack a delay in "
                            f"{Path(sdc).name}, {want_missing[kind]} in the constraints")
    # An endpoint without a slack counts as no endpoint. The written file turns off the clock gates'
    # checks on a pin that the constraints hold, and the router then lists that pin without a slack.
    # Endpoints that OpenSTA and the router time apart fail unless the settings list their class.
    # OpenSTA's endpoint slacks are reported but not held to the tolerance: its worst setup and hold
    # slack must be met and no lower than the router's by more than the tolerance.
    notes = []
    apart_kind = "DIFFERS" if open_timer else "FAIL"
    if open_timer:
        more, notes = one_reader(run, timed(want) - timed(have), timed(have) - timed(want), classes)
        failures += more
    else:
        only = sorted(timed(want) ^ timed(have))
        if only:
            failures.append(f"FAIL endpoints: {run}: {len(only)} endpoints are timed in one run alone, "
                            f"such as {only[0]}")

    # An endpoint that one run times and the other leaves untimed counts as apart without limit.
    apart = (0.0, "-")
    over = {"setup": [], "hold": []}
    for endpoint in sorted(timed(want) & timed(have)):
        for side, kind in enumerate(("setup", "hold")):
            expected, found = want[endpoint][side], have[endpoint][side]
            if math.isinf(expected) or math.isinf(found):
                if expected != found:
                    over[kind].append((math.inf, endpoint, expected, found))
                continue
            difference = found - expected
            if abs(difference) > abs(apart[0]):
                apart = (difference, endpoint)
            if abs(difference) > tolerance:
                over[kind].append((abs(difference), endpoint, expected, found))
    for kind, misses in over.items():
        if misses:
            _, endpoint, expected, found = max(misses)
            (notes if open_timer else failures).append(
                f"{apart_kind} slack: {run}: {kind} of {len(misses)} endpoints more than {tolerance:g} ps "
                f"apart, the largest at {endpoint}: constraints {expected:.3f} ps, SDC {found:.3f} ps")
    # MARGIN
    # The router's own reading, from the constraints and from the delivered file, keeps the margin that
    # the tile's integration is given.
    if not open_timer:
        for side, kind in enumerate(("setup", "hold")):
            for source, slacks in (("the constraints", want), (Path(sdc).name, have)):
                if worst(slacks, side) < margins[kind]:
                    failures.append(f"FAIL margin: {run}: worst {kind} slack {worst(slacks, side):.3f} ps from "
                                    f"{source}, below the margin of {margins[kind]:g} ps")

    if open_timer:
        for side, kind in enumerate(("setup", "hold")):
            expected, found = worst(want, side), worst(have, side)
            if found < 0 or found < expected - tolerance:
                failures.append(f"FAIL worst: {run}: worst {kind} slack {found:.3f} ps, the router's from the "
                                f"constraints {expected:.3f} ps")

    count = len(timed(have))
    row = (f"{count:>6} {len(have) - count:>7} {worst(want, 0):>9.3f} {worst(have, 0):>9.3f} "
           f"{worst(want, 1):>9.3f} {worst(have, 1):>9.3f} {apart[0]:>+8.3f}")
    return row, failures, notes


def main():
    parser = argparse.ArgumentParser(description="Each plain SDC of the hand-off timed against its constraints")
    parser.add_argument("--settings", required=True, help="TOML with the tolerance")
    parser.add_argument("--check", nargs=6, action="append", required=True,
                        metavar=("LEVEL", "MODE", "CORNER", "SDC", "REFERENCE", "DELIVERED"),
                        help="a delivered SDC, the endpoint slacks from the constraints and those from the SDC")
    parser.add_argument("--opensta", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "MODE", "CORNER", "TABLE"),
                        help="the endpoint slacks of a delivered SDC read in OpenSTA")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = tomllib.loads(Path(arguments.settings).read_text())
    tolerance = settings["sdc"]["tolerance_ps"]
    try:
        classes = endpoint_classes(settings)
        margins = {kind: settings["sdc"].get(f"{kind}_margin_ps") for kind in ("setup", "hold")}
        if not all(isinstance(value, (int, float)) for value in margins.values()):
            raise Unreadable("sdc.setup_margin_ps and sdc.hold_margin_ps must be numbers")
    except Unreadable as error:
        Path(arguments.report).write_text(f"FAIL settings: {error}\nSDC CHECK FAIL\n")
        print(f"FAIL settings: {error}\nSDC CHECK FAIL")
        return 1
    report = [f"Each delivered SDC timed alone, in the router and in OpenSTA, against the constraints it was "
              f"written from as the router times them. In the router an endpoint whose setup or hold slack "
              f"is more than {tolerance:g} ps apart fails. In OpenSTA a worst setup or hold slack below 0 or "
              f"more than {tolerance:g} ps below the router's fails, an endpoint timed in one reader alone "
              f"fails unless the settings list its class (LISTED), and endpoint slacks that differ are listed "
              f"as DIFFERS. In the router a worst setup slack below {margins['setup']:g} ps or a worst hold "
              f"slack below {margins['hold']:g} ps, from the constraints or from the SDC, fails. "
              f"Worst slacks in ps from the constraints, then from the SDC; apart is the largest "
              f"difference at one endpoint.",
              "",
              f"{'level':<12} {'mode':<6} {'corner':<6} {'reader':<8} {'timed':>6} {'untimed':>7} {'setup':>9} "
              f"{'SDC':>9} {'hold':>9} {'SDC':>9} {'apart':>8}  verdict"]
    second = {tuple(run[:3]): run[3] for run in arguments.opensta}
    unmatched = set(second) - {tuple(run[:3]) for run in arguments.check}
    failures = [f"FAIL read: {' '.join(run)}: an OpenSTA table without a delivered SDC" for run in sorted(unmatched)]
    notes = []
    for level, mode, corner, sdc, reference, delivered in arguments.check:
        readings = [("router", delivered), ("OpenSTA", second.get((level, mode, corner)))]
        try:
            plain = plain_failures(sdc, level)
        except OSError as error:
            plain = [f"FAIL read: {level} {mode} {corner}: {error}"]
        failures += plain
        for reader, table in readings:
            run = f"{level} {mode} {corner}" + (" in OpenSTA" if reader == "OpenSTA" else "")
            found = list(plain)
            more_notes = []
            try:
                if table is None:
                    raise Unreadable("no OpenSTA table is given")
                row, more, more_notes = compare(run, sdc, reference, table, tolerance,
                                                classes if reader == "OpenSTA" else None, margins)
                found += more
            except (Unreadable, OSError, ValueError) as error:
                row = f"{'not read':>6}"
                found.append(f"FAIL read: {run}: {error}")
            verdict = "FAIL" if found else "differs" if more_notes else "agree"
            report.append(f"{level:<12} {mode:<6} {corner:<6} {reader:<8} {row}  {verdict}")
            failures += found[len(plain):]
            notes += more_notes

    verdict = f"SDC CHECK {'FAIL' if failures else 'PASS'}"
    Path(arguments.report).write_text("\n".join(report + [""] + failures + notes + [verdict]) + "\n")
    print("\n".join(report + [""] + failures[:100] + notes[:100] + [verdict]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
