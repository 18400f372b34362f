#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# BUDGET VIEW
# A copy of a partition's timing view in which no arc is quicker than the partition's budget: setup
# at an input takes the time inside that the budget leaves, a clock-to-output arc the time inside
# that the budget grants, and a feedthrough what is left of the cycle between its two ports. Every
# figure stays at least the partition's own, so the top that is built on this view meets both. Hold,
# transitions and the clock tree paths stay as they are. Budgets count from the mean clock arrival at
# the partition's registers, which the view gives as its clock tree paths from the clock pin.
# On the pins that --held names, an output may drive only the load that the partition is sized for
# (the budget's load_ff), and an input gets no slower a transition than --input-slew, so that the
# top's repair buffers a long wire at the pin instead of leaving its delay in the partition's share.
# Each held figure is --credit below the budget, the setup margin that the top's repair keeps: the
# partition keeps its own margin inside the budget, so the top's share is repaired to its budget and
# the spine's own paths to the margin.

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def budgets(config_path, limits_path, mode):
    config = tomllib.loads(config_path.read_text())
    limits = tomllib.loads(limits_path.read_text())
    clocks = limits["timing"]["clock"] + config.get("timing", {}).get("clock", [])
    cycle = None
    for clock in clocks:
        if mode in clock.get("modes", []) and clock["name"] != "*":
            cycle = 1000.0 * (clock["period_ns"] - clock["uncertainty_ns"][1])
    if cycle is None:
        raise ValueError(f"no clock of mode {mode} in {config_path}")
    ports = []
    for entry in config.get("timing", {}).get("port", []):
        if mode not in entry.get("modes", []):
            continue
        inside_in = cycle - 1000.0 * entry["input_ns"][1] if "input_ns" in entry else None
        inside_out = cycle - 1000.0 * entry["output_ns"][1] if "output_ns" in entry else None
        ports.append((entry["name"], inside_in, inside_out, entry))
    return cycle, ports


def port_budget(ports, pin, direction):
    bus = re.sub(r"\[\d+\]$", "", pin)
    for names, inside_in, inside_out, entry in ports:
        if any(fnmatch.fnmatchcase(pin, name) or fnmatch.fnmatchcase(bus, name) for name in names):
            budget = inside_in if direction == "input" else inside_out
            if budget is not None:
                return budget, entry
    return None, None


def raise_tables(text, tables, floor):
    def raise_values(match):
        numbers = NUMBER.sub(lambda number: f"{max(float(number.group(0)), floor):.2f}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    pattern = re.compile(r"(\b(?:%s)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)" % "|".join(tables), re.S)
    return pattern.sub(raise_values, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, type=Path)
    parser.add_argument("--budgets", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--input-slew", type=float, default=40.0)
    parser.add_argument("--credit", type=float, required=True, help="ps below each budget, the top's setup margin")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    cycle, ports = budgets(args.budgets, args.limits, args.mode)
    text = args.view.read_text()

    # Mean clock arrival inside the partition, from the clock pin's tree paths at the sharpest edge
    tree = re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*"
                      r"values\s*\(\s*\"([^\"]*)\"", text)
    if sorted(kind for kind, _ in tree) != ["max", "min"]:
        sys.exit(f"FAIL view: {args.view} has no single pair of clock tree paths")
    latency = sum(float(NUMBER.findall(values)[0]) for _, values in tree) / 2

    # Pins and their directions
    pin_start = re.compile(r"^(\s*)pin\(\"?([^\")]+)\"?\)\s*\{", re.M)
    starts = list(pin_start.finditer(text))
    direction_of = {}
    spans = []
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        direction_of[match.group(2)] = direction.group(1) if direction else ""
        spans.append((match.group(2), match.end(), end))

    counts = {"setup": 0, "output": 0, "feedthrough": 0, "loads": 0, "slews": 0}
    unbudgeted = set()
    pieces = []
    position = 0
    for pin, start, end in spans:
        body = text[start:end]
        direction = direction_of[pin]
        groups = []
        for group in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            groups.append(group.start())
        groups.append(len(body))
        rebuilt = body[:groups[0]]
        _, entry = port_budget(ports, pin, direction)
        bus = re.sub(r"\[\d+\]$", "", pin)
        held = any(fnmatch.fnmatchcase(bus, name) for name in args.held)
        if held and direction == "output" and entry is not None and "load_ff" in entry:
            rebuilt, found = re.subn(r"max_capacitance\s*:\s*[^;]+;", f"max_capacitance : {entry['load_ff']:.2f};",
                                     rebuilt, count=1)
            if found == 0:
                sys.exit(f"FAIL view: output {pin} has no max_capacitance to hold to its budget's load")
            counts["loads"] += 1
        elif held and direction == "input":
            rebuilt, found = re.subn(r"max_transition\s*:\s*[^;]+;", f"max_transition : {args.input_slew:.2f};",
                                     rebuilt, count=1)
            if found == 0:
                rebuilt = rebuilt.rstrip(" ") + f"max_transition : {args.input_slew:.2f};\n      "
            counts["slews"] += 1
        for first, last in zip(groups, groups[1:]):
            group = body[first:last]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else ""
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", group)
            related = related.group(1).strip() if related else ""
            if kind == "setup_rising" and related == args.clock:
                inside, _ = port_budget(ports, pin, "input")
                if inside is None:
                    unbudgeted.add(pin)
                else:
                    group = raise_tables(group, ["rise_constraint", "fall_constraint"], inside - latency - args.credit)
                    counts["setup"] += 1
            elif kind == "rising_edge" and related == args.clock and direction == "output":
                inside, _ = port_budget(ports, pin, "output")
                if inside is None:
                    unbudgeted.add(pin)
                else:
                    group = raise_tables(group, ["cell_rise", "cell_fall"], latency + inside - args.credit)
                    counts["output"] += 1
            elif kind == "combinational" and direction == "output":
                outside_out, _ = port_budget(ports, pin, "output")
                inside_in, _ = port_budget(ports, related, "input")
                if outside_out is None or inside_in is None:
                    unbudgeted.add(f"{related} to {pin}")
                else:
                    # what the cycle leaves between the two pins: inside_in + inside_out - cycle
                    group = raise_tables(group, ["cell_rise", "cell_fall"],
                                         inside_in + outside_out - cycle - args.credit)
                    counts["feedthrough"] += 1
            rebuilt += group
        pieces.append(text[position:start])
        pieces.append(rebuilt)
        position = end
    pieces.append(text[position:])

    if unbudgeted:
        names = sorted(unbudgeted)
        sys.exit(f"FAIL budgets: {len(names)} pins or arcs of the view have no budget, such as {names[:5]}")
    if counts["setup"] == 0 or counts["output"] == 0:
        sys.exit(f"FAIL view: no setup or clock-to-output arc was found in {args.view}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(pieces))
    print(f"Budget view {args.out.name}: cycle {cycle:.0f} ps, credit {args.credit:.1f} ps, "
          f"mean clock arrival inside {latency:.1f} ps, "
          f"{counts['setup']} setup, {counts['output']} clock-to-output and {counts['feedthrough']} "
          f"feedthrough arcs held to their budgets, {counts['loads']} output loads and {counts['slews']} input "
          f"transitions limited")


if __name__ == "__main__":
    main()
