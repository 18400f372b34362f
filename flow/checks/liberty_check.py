#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "the end"
            raise Unreadable(f"{path}: expected '{value}' near token {position}, found '{found}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        expect("{")
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                group.attributes[name] = unquote(tokens[position])
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Unreadable(f"{path}: cannot read '{name} {tokens[position]}' near token {position}")
        expect("}")

    try:
        name = tokens[position]
        position += 1
        library = Group(name, arguments())
        body(library)
    except IndexError:
        raise Unreadable(f"{path}: ends inside a group")
    if library.kind != "library":
        raise Unreadable(f"{path}: no library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{where}: '{text[:40]}' is not a list of numbers")


# Linear in one axis, and carried on past its ends as the timer does
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Table:
    def __init__(self, group, templates, where):
        name = group.args[0] if group.args else "scalar"
        if name != "scalar" and name not in templates:
            raise Unreadable(f"{where}: no template {name}")
        template = templates.get(name, {})
        self.variables = [template.get(f"variable_{n}") for n in (1, 2)]
        self.indices = []
        for n in (1, 2):
            index = group.complex.get(f"index_{n}") or template.get(f"index_{n}")
            if index:
                self.indices.append(numbers(" ".join(index[0]), where))
        rows = group.complex.get("values")
        if not rows:
            raise Unreadable(f"{where}: table without values")
        self.rows = [numbers(row, where) for row in rows[0]]
        self.variables = self.variables[: len(self.indices)]
        self.where = where
        sizes = [len(row) for row in self.rows]
        if len(self.indices) == 2 and (len(self.rows) != len(self.indices[0]) or set(sizes) != {len(self.indices[1])}):
            raise Unreadable(f"{where}: {len(self.rows)} by {sizes[0]} values for a {len(self.indices[0])} by "
                             f"{len(self.indices[1])} table")
        if len(self.indices) == 1 and sum(sizes) != len(self.indices[0]):
            raise Unreadable(f"{where}: {sum(sizes)} values for an index of {len(self.indices[0])}")

    def at(self, point):
        if not self.indices:
            return self.rows[0][0]
        for variable in self.variables:
            if variable not in point:
                raise Unreadable(f"{self.where}: no point given for {variable}")
        if len(self.indices) == 1:
            return interpolate(self.indices[0], [value for row in self.rows for value in row],
                               point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, point[self.variables[0]])


# Timing types and the figure each one gives; the sdf_cond groups hold the early delays.
KINDS = {
    "setup_rising": ("setup", "setup"),
    "recovery_rising": ("setup", "setup"),
    "hold_rising": ("hold", "hold"),
    "removal_rising": ("hold", "hold"),
    "rising_edge": ("early", "late"),
    "combinational": ("through_early", "through_late"),
}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
UNITS = {"1ps": 1.0, "1ns": 1000.0}
LOADS = {"ff": 1.0, "pf": 1000.0}


# {(port, kind, edge, related): ps} at the given point, and the direction of each port
def liberty_arcs(path, load, slew):
    library = parse_liberty(path)
    time_scale = UNITS.get(library.attributes.get("time_unit", "").lower())
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    if time_scale is None or len(load_unit) != 2 or load_unit[1].lower() not in LOADS:
        raise Unreadable(f"{path}: time or load unit not read")
    load_scale = float(load_unit[0]) * LOADS[load_unit[1].lower()]
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.args[0]] = {**template.attributes, **template.complex}
    point = {
        "related_pin_transition": slew / time_scale,
        "constrained_pin_transition": slew / time_scale,
        "input_net_transition": slew / time_scale,
        "total_output_net_capacitance": load / load_scale,
    }

    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells where one is expected")
    pins = [(pin, pin.args[0], pin.attributes.get("direction", "")) for pin in cells[0].children("pin")]
    for bus in cells[0].children("bus"):
        if bus.children("timing"):
            raise Unreadable(f"{path}: bus {bus.args[0]} has timing of its own, which this check does not read")
        for pin in bus.children("pin"):
            name = pin.args[0] if "[" in pin.args[0] else f"{bus.args[0]}[{pin.args[0]}]"
            pins.append((pin, name, pin.attributes.get("direction", bus.attributes.get("direction", ""))))

    arcs = {}
    directions = {}
    for pin, port, direction in pins:
        directions[port] = direction
        # The timer adds an output pin's own capacitance to its load, and the view's tables count it.
        try:
            own = float(pin.attributes.get("capacitance", 0)) * load_scale if direction == "output" else 0.0
        except ValueError:
            raise Unreadable(f"{path}: {port} capacitance not read")
        point["total_output_net_capacitance"] = (load + own) / load_scale
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            where = f"{path}: {port} {timing_type}"
            if timing_type in CLOCK_TYPES:
                continue
            if timing_type not in KINDS:
                raise Unreadable(f"{where}: timing type not read by this check")
            early, late = KINDS[timing_type]
            kind = early if "sdf_cond" in timing.attributes else late
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                value = Table(table, templates, f"{where} {table.kind}").at(point) * time_scale
                for related in timing.attributes.get("related_pin", "").split():
                    key = (port, kind, TABLES[table.kind], related)
                    if key in arcs:
                        raise Unreadable(f"{where}: {table.kind} to {related} stands twice")
                    arcs[key] = value
    return arcs, directions


# TIMED ARCS
def timed_arcs(path):
    arcs = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line
                continue
            fields = line.split("\t")
            if fields[0] == "port":
                continue
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: '{line[:60]}' not read")
            port, kind, edge, related, value, pin = fields
            try:
                arcs[(port, kind, edge, related)] = (float(value), pin)
            except ValueError:
                raise Unreadable(f"{path}:{number}: '{value}' is no number")
    if header is None or not arcs:
        raise Unreadable(f"{path}: no timed arcs")
    return arcs, header


# COMPARISON
KIND_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "late": "clock to output, late",
    "early": "clock to output, early",
    "through_late": "through, late",
    "through_early": "through, early",
}


def group_of(port, groups):
    for name, patterns in groups.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def compare(level, corner, liberty, timed_table, settings, report):
    load = settings["load_ff"]
    slew = settings["slew_ps"]
    tolerance = settings["tolerance_ps"]
    groups = settings["groups"][level]
    failures = []

    view, directions = liberty_arcs(liberty, load, slew)
    timed, header = timed_arcs(timed_table)
    match = re.fullmatch(r"# (\S+) corner (\S+) slew (\S+) load (\S+)", header)
    if not match or match.group(1, 2) != (level, corner) \
            or (float(match.group(3)), float(match.group(4))) != (slew, load):
        raise Unreadable(f"{timed_table}: timed as '{header[2:]}', not {level} at {corner} with "
                         f"{slew:g} ps and {load:g} fF")

    rows = {}
    for key in sorted(set(view) | set(timed)):
        port, kind, edge, related = key
        group = group_of(port, groups)
        if group is None:
            failures.append(f"FAIL groups: {level} port {port} is in no group")
            continue
        if key not in view:
            failures.append(f"FAIL arcs: {level} {corner} {KIND_NAMES[kind]} {edge} of {port} from {related} "
                            f"is timed ({timed[key][0]:.1f} ps) but not in the Liberty")
            continue
        if key not in timed:
            failures.append(f"FAIL arcs: {level} {corner} {KIND_NAMES[kind]} {edge} of {port} from {related} "
                            f"is in the Liberty ({view[key]:.1f} ps) but no path is timed")
            continue
        value, pin = timed[key]
        difference = view[key] - value
        row = rows.setdefault((group, kind), {"arcs": 0, "worst": None, "apart": None, "over": 0})
        row["arcs"] += 1
        # The worst arc is the largest check or late delay, and the smallest early delay.
        sign = -1 if kind.endswith("early") else 1
        if row["worst"] is None or sign * value > sign * row["worst"][0]:
            row["worst"] = (value, view[key], port, edge)
        if row["apart"] is None or abs(difference) > abs(row["apart"][0]):
            row["apart"] = (difference, port, edge)
        if abs(difference) > tolerance:
            row["over"] += 1
            failures.append(f"FAIL arcs: {level} {corner} {KIND_NAMES[kind]} {edge} of {port} from {related}: "
                            f"Liberty {view[key]:.1f} ps, timed {value:.1f} ps ({pin}), "
                            f"{difference:+.1f} ps apart")

    report.append("")
    report.append(f"{level} at the {corner} corner: {Path(liberty).name} against the routed database")
    report.append(f"{'group':<8} {'arc':<24} {'arcs':>5} {'timed':>8} {'Liberty':>8}  {'worst port':<26} "
                  f"{'apart':>7}  {'largest at':<26} verdict")
    for (group, kind), row in sorted(rows.items(), key=lambda item: (list(groups).index(item[0][0]),
                                                                      list(KIND_NAMES).index(item[0][1]))):
        value, listed, port, edge = row["worst"]
        difference, apart_port, apart_edge = row["apart"]
        verdict = f"MISS {row['over']}" if row["over"] else "within"
        report.append(f"{group:<8} {KIND_NAMES[kind]:<24} {row['arcs']:>5} {value:>8.1f} {listed:>8.1f}  "
                      f"{port + ' ' + edge:<26} {difference:>+7.1f}  {apart_port + ' ' + apart_edge:<26} {verdict}")
    covered = {key[0] for key in view} | {key[0] for key in timed} \
        | {key[3] for key in view if key[1].startswith("through")}
    unchecked = sorted(port for port, direction in directions.items()
                       if direction in ("input", "output") and port not in covered)
    if unchecked:
        report.append(f"ports with no arc on either side: {', '.join(unchecked[:8])}"
                      f"{' and more' if len(unchecked) > 8 else ''}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Each level's Liberty against the timing of its routed database")
    parser.add_argument("--settings", required=True, help="TOML with the point, tolerance and port groups")
    parser.add_argument("--check", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "LIBERTY", "TIMED"),
                        help="a level's Liberty at one corner and the table of its timed arcs")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = tomllib.loads(Path(arguments.settings).read_text())
    report = [f"Liberty against the routed timing, at {settings['slew_ps']:g} ps slew on every input and clock "
              f"pin and {settings['load_ff']:g} fF on every output; arcs more than "
              f"{settings['tolerance_ps']:g} ps apart fail."]
    failures = []
    for level, corner, liberty, timed in arguments.check:
        try:
            failures += compare(level, corner, liberty, timed, settings, report)
        except (Unreadable, OSError, KeyError) as error:
            failures.append(f"FAIL read: {level} {corner}: {error}")

    verdict = f"LIBERTY CHECK {'FAIL' if failures else 'PASS'}"
    Path(arguments.report).write_text("\n".join(report + [""] + failures + [verdict]) + "\n")
    shown = failures[:200]
    if len(failures) > len(shown):
        shown.append(f"... and {len(failures) - len(shown)} more failures in {arguments.report}")
    print("\n".join(report + [""] + shown + [verdict]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
