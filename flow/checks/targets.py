#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

# WHAT IS COUNTED
# Cells are classed by their LEF. BLOCK masters are macros (the partition is counted apart at the
# top), CORE SPACER masters (fill and decap) are left out, CORE WELLTAP masters (taps) count towards
# the layout's utilization but are no logic cells, and every other master is a logic cell, ties and
# clock gates included. The outlines were derived from the synthesized netlists, so utilization at
# RTL freeze is taken from those. The finished layout adds scan flops, taps, repair buffers and the
# clock tree, and its figure is reported beside it.

TURNED = ("E", "W", "FE", "FW")
ROUTE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
NOT_VIAS = ("(", "+", ";", "NEW", "RECT", "MASK", "VIRTUAL")
SUPPLY = ("POWER", "GROUND")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "FILLS", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "PINPROPERTIES", "SCANCHAINS",
            "COMPONENTMASKSHIFT")
ERRORS = (OSError, KeyError, ValueError, IndexError, ZeroDivisionError, tomllib.TOMLDecodeError)


class InputError(ValueError):
    pass


# READERS
def read_lefs(paths):
    kit = {"masters": {}, "sites": {}, "layers": [], "vias": {}}
    for path in paths:
        block = None
        layer = None
        via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] in (block, layer, via):
                block = layer = via = None
            elif block:
                if head == "CLASS" and block in kit["masters"] and not kit["masters"][block]["class"]:
                    kit["masters"][block]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif head == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if block in kit["masters"]:
                        kit["masters"][block]["size"] = size
                    else:
                        kit["sites"][block] = size
            elif layer:
                if head == "TYPE" and words[1] == "ROUTING":
                    kit["layers"].append(layer)
            elif via:
                if head == "LAYER":
                    kit["vias"][via].add(words[1])
            elif head == "MACRO":
                block = words[1]
                kit["masters"][block] = {"size": (0.0, 0.0), "class": ""}
            elif head == "SITE" and len(words) == 2:
                block = words[1]
            elif head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif head == "VIA" and len(words) >= 2:
                via = words[1]
                kit["vias"][via] = set()
    if not kit["layers"]:
        raise InputError("no routing layers in the LEF files")
    return kit


def route_layers(tokens, vias):
    found = set()
    unknown = set()
    for index, token in enumerate(tokens[:-1]):
        following = tokens[index + 1]
        if token in ROUTE_STARTS or (token in ("RECT", "POLYGON") and following != "("):
            found.add(following)
        elif token == "SHIELD" and index + 2 < len(tokens):
            found.add(tokens[index + 2])
        elif following in vias:
            found |= vias[following]
        elif token in (")", "VIA") and following not in NOT_VIAS and not following.isdigit():
            unknown.add(following)
    return found, unknown


def read_def(path, kit):
    design = {"path": path, "rows": [], "components": {}, "pins": {}, "nets": {}, "unknown_vias": set()}
    vias = dict(kit["vias"])
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                head = words[0]
                if head == "UNITS":
                    design["units"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head == "ROW":
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "count": (int(words[7]), int(words[9])),
                                           "step": (int(words[11]), int(words[12]))})
                elif head in SECTIONS:
                    section = head
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] == "-":
                    take_statement(design, vias, section, statement)
                statement = []
    if "units" not in design or "die" not in design or not design["rows"]:
        raise InputError("no UNITS, DIEAREA or rows")
    return design


def take_statement(design, vias, section, words):
    name = words[1]
    if section == "COMPONENTS":
        cell = {"master": words[2], "x": None, "y": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                cell.update(x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
        design["components"][name] = cell
    elif section == "VIAS":
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
        vias[name] = layers
    elif section == "PINS":
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = {words[index + 1] for index, word in enumerate(words) if word == "LAYER"}
        design["pins"][f"pin {name}"] = {"use": use, "layers": layers}
    elif section in ("NETS", "SPECIALNETS"):
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        start = next((index for index, word in enumerate(words) if word in ROUTE_STARTS), len(words))
        layers, unknown = route_layers(words[start:], vias)
        design["unknown_vias"] |= unknown
        key = name if section == "NETS" else f"special {name}"
        design["nets"][key] = {"use": use, "layers": layers}


def read_netlist(path, kit, partition):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    cells = [match.group(1) for match in map(pattern.match, open(path))
             if match and (match.group(1) in kit["masters"] or match.group(1) == partition)]
    if not cells:
        raise InputError("no cells of the kit")
    return {"path": path, "cells": cells}


def read_clock_report(path):
    report = {"path": path, "level": None, "figures": {}, "unclocked": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "level":
            report["level"] = words[1]
        elif words[0] == "unclocked":
            key = (words[1], words[2])
            report["unclocked"][key] = report["unclocked"].get(key, 0) + 1
        elif words[0] == "clock":
            values = dict(zip(words[0::2], words[1::2]))
            report["figures"][(values["clock"], values["corner"])] = {
                key: float(value) for key, value in values.items() if key not in ("clock", "corner")}
    if report["level"] is None:
        raise InputError("names no level")
    return report


def read_bench(folder, sources):
    logs = sorted(glob.glob(os.path.join(folder, "test=*.log")))
    if not logs:
        raise InputError("holds no bench logs")
    oldest = min(logs, key=os.path.getmtime)
    newer = [source for source in sources if os.path.getmtime(source) > os.path.getmtime(oldest)]
    if newer:
        raise InputError(f"{oldest} is older than {newer[0]}, run make bench")
    bench = {"path": folder, "runs": {}, "figures": {}}
    for path in logs:
        name = os.path.basename(path)
        lines = [line.rstrip("\n") for line in open(path)]
        verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
        failures = [line for line in lines if line.startswith(("BENCH FAIL", "BENCH ERROR")) or "%Error" in line]
        bus = [line for line in failures if "wbus_out" in line]
        passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not failures
        bench["runs"][name] = {"pass": passed, "problems": bus + failures}
        for line in lines:
            match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)$", line)
            if match:
                bench["figures"][(name, match.group(1))] = float(match.group(2))
    return bench


def read_loop_clocks(path, sources):
    newer = [source for source in sources if os.path.getmtime(source) > os.path.getmtime(path)]
    if newer:
        raise InputError(f"{path} is older than {newer[0]}, run make flat-timing")
    report = {"path": path, "level": None, "corner": None, "pairs": {}, "paths": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("level", "corner") and len(words) == 2:
            report[words[0]] = words[1]
        elif words[0] == "pair" and len(words) == 5 and words[3] == "paths":
            report["pairs"][(words[1], words[2])] = int(words[4])
        elif words[0] == "path" and len(words) == 14 and words[3::3] == ["launch", "capture", "common", "derate"]:
            if (words[1], words[2]) not in report["pairs"]:
                raise InputError(f"line {number} has a path of {words[1]} to {words[2]} before their pair line")
            report["paths"].append({"source": words[1], "destination": words[2],
                                    "launch": words[4], "launch_ps": float(words[5]),
                                    "capture": words[7], "capture_ps": float(words[8]),
                                    "common": words[10], "common_ps": float(words[11]), "derate_ps": float(words[13])})
        else:
            raise InputError(f"line {number} is not understood: {line.strip()[:80]}")
    if report["level"] is None or report["corner"] is None:
        raise InputError("names no level or corner")
    for pair, count in report["pairs"].items():
        given = sum(1 for path in report["paths"] if (path["source"], path["destination"]) == pair)
        if given != count:
            raise InputError(f"{pair[0]} to {pair[1]} has {given} paths with clock arrivals of {count}")
    return report


def read_toml(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


# GEOMETRY AND AREAS
def core_box(design, kit):
    boxes = []
    for row in design["rows"]:
        site = [round(value * design["units"]) for value in kit["sites"][row["site"]]]
        width = row["count"][0] * row["step"][0] if row["step"][0] else site[0]
        height = row["count"][1] * row["step"][1] if row["step"][1] else site[1]
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def box_area(box, units):
    return (box[2] - box[0]) * (box[3] - box[1]) / units / units


def classify(master, kit, partition):
    if master == partition:
        return "partition"
    if master not in kit["masters"]:
        raise InputError(f"master {master} is in no LEF file")
    kind = kit["masters"][master]["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP":
        return "tap"
    return "logic"


def areas(masters, kit, partition):
    total = {"logic": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0, "partition": 0}
    for master in masters:
        kind = classify(master, kit, partition)
        if kind == "partition":
            total[kind] += 1
        else:
            width, height = kit["masters"][master]["size"]
            total[kind] += width * height
    return total


def copy_boxes(top, partition_design, partition):
    die = partition_design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    boxes = {}
    for name, cell in top["components"].items():
        if cell["master"] == partition:
            if cell["x"] is None:
                raise InputError(f"{name} is not placed")
            size = (height, width) if cell["orient"] in TURNED else (width, height)
            boxes[name] = (cell["x"], cell["y"], cell["x"] + size[0], cell["y"] + size[1])
    return boxes


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1])


# TABLE
class Table:
    def __init__(self):
        self.rows = []
        self.failed = []
        self.notes = []

    def add(self, target, limit, measured, passed, source):
        result = "info" if passed is None else "pass" if passed else "FAIL"
        self.rows.append((target, limit, measured, result, source))

    def fail(self, rule, problem):
        if rule not in self.failed:
            self.failed.append(rule)
        print(f"FAIL {rule}: {problem}")

    def note(self, text):
        self.notes.append(text)

    def show(self):
        heads = ("target", "limit", "measured", "result", "source")
        widths = [max(len(row[column]) for row in self.rows + [heads]) for column in range(len(heads))]
        line = "  ".join(f"{{:<{width}}}" for width in widths)
        print()
        print(line.format(*heads).rstrip())
        print(line.format(*("-" * width for width in widths)).rstrip())
        for row in self.rows:
            print(line.format(*row).rstrip())
        print()
        for text in self.notes:
            print(text)
        if self.notes:
            print()


# TARGETS
def check_utilization(table, settings, inputs, kit):
    top, partition, copies = settings["top"], settings["partition"], settings["copies"]
    target = settings["utilization"]["target_pct"]
    tolerance = settings["utilization"]["tolerance_pct"]
    layout_top, layout_partition = inputs["def"][top], inputs["def"][partition]
    netlist_top, netlist_partition = inputs["netlist"][top], inputs["netlist"][partition]
    top_core = box_area(core_box(layout_top, kit), layout_top["units"])
    partition_core = box_area(core_box(layout_partition, kit), layout_partition["units"])
    spine_core = top_core - copies * box_area(layout_partition["die"], layout_partition["units"])

    # At RTL freeze
    # The top's core holds the synthesized cells and macros of all levels at the target. The strips,
    # the channel and the partitions' pin margins hold no cells, so each level's own share is higher
    # and only reported.
    synth_top = areas(netlist_top["cells"], kit, partition)
    synth_partition = areas(netlist_partition["cells"], kit, partition)
    if synth_top["partition"] != copies:
        table.fail("utilization", f"{netlist_top['path']} holds {synth_top['partition']} copies of {partition}")
    own = synth_top["logic"] + synth_top["macro"]
    each = synth_partition["logic"] + synth_partition["macro"]
    overall = 100.0 * (own + copies * each) / top_core
    met = abs(overall - target) <= tolerance
    table.add("utilization at RTL freeze, all levels", f"{target:g} +- {tolerance:g}%",
              f"{overall:.1f}%, {own:.0f} + {copies} x {each:.0f} um2 in {top_core:.0f} um2", met,
              f"{netlist_top['path']}, {netlist_partition['path']}")
    if not met:
        table.fail("utilization", f"cells and macros at RTL freeze take {overall:.1f}% of the top's core over all "
                   f"levels, not {target:g}% within {tolerance:g} points")
    table.add(f"utilization at RTL freeze, {partition}", "report",
              f"{100.0 * each / partition_core:.1f}% of {partition_core:.0f} um2", None, netlist_partition["path"])
    table.add(f"utilization at RTL freeze, {top} own", "report",
              f"{100.0 * own / spine_core:.1f}% of {spine_core:.0f} um2 beside the copies", None, netlist_top["path"])

    # Finished layout
    final_top = areas([cell["master"] for cell in layout_top["components"].values()], kit, partition)
    final_partition = areas([cell["master"] for cell in layout_partition["components"].values()], kit, partition)
    if final_top["partition"] != copies:
        table.fail("utilization", f"{layout_top['path']} places {final_top['partition']} copies of {partition}")
    own = final_top["logic"] + final_top["tap"] + final_top["macro"]
    each = final_partition["logic"] + final_partition["tap"] + final_partition["macro"]
    taps = final_top["tap"] + copies * final_partition["tap"]
    table.add("utilization of the layout, all levels", "report",
              f"{100.0 * (own + copies * each) / top_core:.1f}%, taps {taps:.0f} um2 of it", None,
              f"{layout_top['path']}, {layout_partition['path']}")
    for level, final, core, where in ((partition, final_partition, partition_core, ""),
                                      (top, final_top, spine_core, " own")):
        share = 100.0 * (final["logic"] + final["tap"] + final["macro"]) / core
        table.add(f"utilization of the layout, {level}{where}", "report",
                  f"{share:.1f}%, cells {final['logic']:.0f}, taps {final['tap']:.0f}, macros {final['macro']:.0f} um2",
                  None, inputs["def"][level]["path"])


def check_channels(table, settings, inputs, kit):
    top, partition, copies = settings["top"], settings["partition"], settings["copies"]
    limit = settings["channels"]["max_um"]
    layout = inputs["def"][top]
    boxes = copy_boxes(layout, inputs["def"][partition], partition)
    if len(boxes) != copies:
        table.fail("channels", f"{layout['path']} places {len(boxes)} copies of {partition}, not {copies}")

    # Neighbours face each other with nothing between them. Stacked copies leave a plain channel,
    # and copies side by side leave the spine, whose width follows from the top's own area.
    stacked = set()
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            across_x, across_y = overlap(a, b)
            if across_x > 0 and across_y > 0:
                table.fail("channels", f"{first} and {second} overlap")
                continue
            if across_x > 0:
                low, high = sorted((a, b), key=lambda box: box[1])
                between = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                width = high[1] - low[3]
            elif across_y > 0:
                low, high = sorted((a, b), key=lambda box: box[0])
                between = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                width = high[0] - low[2]
            else:
                continue
            if any(min(overlap(between, boxes[third])) > 0 for third in names if third not in (first, second)):
                continue
            width /= layout["units"]
            if across_x > 0:
                stacked.update((first, second))
                table.add(f"channel, {first} to {second}", f"<= {limit:g} um", f"{width:.2f} um", width <= limit,
                          layout["path"])
                if width > limit:
                    table.fail("channels", f"the channel from {first} to {second} is {width:.2f} um wide, above {limit:g} um")
            else:
                table.add(f"spine, {first} to {second}", "report", f"{width:.2f} um", None, layout["path"])
    for name in names:
        if name not in stacked:
            table.fail("channels", f"{name} has no copy straight above or below it")


def check_slvt(table, settings, inputs, kit):
    top, partition, copies = settings["top"], settings["partition"], settings["copies"]
    limit = settings["slvt"]["max_pct"]
    suffix = settings["slvt"]["suffix"]
    counts = {}
    for level in (partition, top):
        layout = inputs["def"][level]
        logic = [cell["master"] for cell in layout["components"].values()
                 if classify(cell["master"], kit, partition) == "logic"]
        slvt = sum(1 for master in logic if master.endswith(suffix))
        counts[level] = (slvt, len(logic))
        table.add(f"SLVT cells, {level}", "report", f"{100.0 * slvt / len(logic):.1f}%, {slvt} of {len(logic)}",
                  None, layout["path"])
    slvt = counts[top][0] + copies * counts[partition][0]
    total = counts[top][1] + copies * counts[partition][1]
    share = 100.0 * slvt / total
    table.add("SLVT cells, all levels", f"<= {limit:g}%", f"{share:.1f}%, {slvt} of {total}", share <= limit,
              f"{inputs['def'][top]['path']}, {inputs['def'][partition]['path']}")
    if share > limit:
        table.fail("slvt", f"{share:.1f}% of the logic cells are SLVT, above {limit:g}%")


def check_layers(table, settings, inputs, kit):
    layers = kit["layers"]
    for level in (settings["partition"], settings["top"]):
        layout = inputs["def"][level]
        routing = inputs["limits"][level]["routing"]
        if layout["unknown_vias"]:
            table.fail("layers", f"{level} uses vias of no known layers, such as {sorted(layout['unknown_vias'])[0]}")
        shapes = list(layout["nets"].items()) + list(layout["pins"].items())
        for kind, allowed, supply in (("signal", routing["top_layer"], False),
                                      ("supply", routing["top_supply_layer"], True)):
            used = {layer for name, net in shapes if (net["use"] in SUPPLY) == supply
                    for layer in net["layers"] if layer in layers}
            above = sorted(name for name, net in shapes if (net["use"] in SUPPLY) == supply
                           and any(layer in layers and layers.index(layer) > layers.index(allowed)
                                   for layer in net["layers"]))
            highest = max(used, key=layers.index) if used else "none"
            measured = f"up to {highest}" + (f", {len(above)} nets above {allowed}" if above else "")
            table.add(f"{kind} layers, {level}", f"{layers[0]} to {allowed}", measured, not above, layout["path"])
            if above:
                table.fail("layers", f"{level} has {len(above)} {kind} nets above {allowed}, such as {above[0]}")


def check_clocks(table, settings, inputs, kit):
    for level in (settings["partition"], settings["top"]):
        report = inputs["clocks"][level]
        if report["level"] != level:
            table.fail("clocks", f"{report['path']} is the report of {report['level']}, not {level}")
        clocks = [clock["name"] for clock in inputs["limits"][level]["timing"]["clock"]
                  if "func" in clock["modes"] and clock["name"] != "*"]
        for clock in clocks:
            for corner in settings["clocks"]["corners"]:
                figure = report["figures"].get((clock, corner), {})
                label = f"{level} {clock} {corner}"
                if not figure.get("registers"):
                    table.add(f"clock skew, {label}", "none stated", "no registers", False, report["path"])
                    table.fail("clocks", f"{report['path']} gives no register of {clock} at the {corner} corner")
                    continue
                early = figure["mean"] - figure["min"]
                late = figure["max"] - figure["mean"]
                table.add(f"clock skew, {label}", "none stated",
                          f"{early + late:.1f} ps, -{early:.1f} +{late:.1f} about the mean, "
                          f"{figure['registers']:.0f} registers", None, report["path"])
                table.add(f"insertion delay, {label}", "none stated",
                          f"{figure['min']:.1f} to {figure['max']:.1f} ps, mean {figure['mean']:.1f} ps", None,
                          report["path"])
                missed = report["unclocked"].get((clock, corner), 0)
                if missed:
                    table.fail("clocks", f"{missed} registers of {clock} have no arrival at the {corner} corner")
                first = report["figures"].get((clocks[0], corner), {})
                if clock != clocks[0] and first.get("registers"):
                    table.add(f"mean arrival, {level} {clock} less {clocks[0]} {corner}", "none stated",
                              f"{figure['mean'] - first['mean']:+.1f} ps", None, report["path"])


def check_loop_skew(table, settings, inputs, kit):
    top, partition = settings["top"], settings["partition"]
    limit = settings["loop_skew"]["max_ps"]
    reserve = settings["loop_skew"]["reserve_ps"]
    report = inputs["loop_clocks"][None]
    source = report["path"]
    if (report["level"], report["corner"]) != (top, "slow"):
        table.fail("loop_skew", f"{source} holds {report['level']} at the {report['corner']} corner, "
                                f"not {top} at the slow one")

    # Every copy must reach every copy, itself included.
    copies = sorted(copy_boxes(inputs["def"][top], inputs["def"][partition], partition))
    missing = [f"{first} to {second}" for first in copies for second in copies if not report["pairs"].get((first, second))]
    if missing:
        table.fail("loop_skew", f"{source} has no loop path for {len(missing)} pairs of copies, such as {missing[0]}")
    paths = report["paths"]
    if not paths:
        table.add("loop skew, |launch - capture|", f"<= {limit:g} ps", "no paths", False, source)
        table.fail("loop_skew", f"{source} holds no loop paths")
        return

    # The figure is unsigned, and the signed worst is reported beside it.
    skew = lambda path: path["launch_ps"] - path["capture_ps"]
    worst = max(paths, key=lambda path: abs(skew(path)))
    figure = abs(skew(worst))
    passed = figure <= limit
    table.add("loop skew, |launch - capture|", f"<= {limit:g} ps",
              f"{figure:.1f} ps, {worst['source']} to {worst['destination']}, "
              f"{len(paths)} paths in {len(report['pairs'])} pairs", passed and not missing, source)
    table.note(f"worst loop skew: {worst['launch']} at {worst['launch_ps']:.1f} ps, "
               f"{worst['capture']} at {worst['capture_ps']:.1f} ps")
    if not passed:
        table.fail("loop_skew", f"{worst['source']} to {worst['destination']} launches at {worst['launch_ps']:.1f} ps "
                                f"and captures at {worst['capture_ps']:.1f} ps, {figure:.1f} ps apart, above {limit:g} ps")
    late = max(paths, key=skew)
    table.add("loop skew, launch after capture", "report",
              f"{skew(late):+.1f} ps, {late['source']} to {late['destination']}", None, source)
    between = [path for path in paths if path["source"] in copies and path["destination"] in copies
               and path["source"] != path["destination"]]
    if between:
        apart = max(between, key=lambda path: abs(skew(path)))
        table.add("loop skew, between copies", "report",
                  f"{abs(skew(apart)):.1f} ps, {apart['source']} to {apart['destination']}", None, source)

    # What the reserve holds: the skew and the timer's derate beyond the common part of the trees
    used = max(paths, key=lambda path: skew(path) + path["derate_ps"])
    derate = max(path["derate_ps"] for path in paths)
    table.add("loop skew and derate", f"report, {reserve:g} ps kept",
              f"{skew(used) + used['derate_ps']:.1f} ps, {used['source']} to {used['destination']}; "
              f"derate up to {derate:.1f} ps", None, source)


def check_bench(table, settings, inputs, kit):
    bench = inputs["bench"][None]
    goals = {goal["figure"]: goal for goal in inputs["limits"][settings["top"]].get("goal", [])}
    workload = "test=workload.log"
    source = os.path.join(bench["path"], workload)
    for rule, label, figure_name, unit in (("latency", "head latency, no contention", "head_latency_cycles", "cycles"),
                                           ("throughput", "throughput of each port", "throughput_pct", "%")):
        goal = goals.get(f"bench_{figure_name}")
        if goal is None:
            table.fail(rule, f"the top's limits hold no goal bench_{figure_name}")
            continue
        figure = bench["figures"].get((workload, figure_name))
        if "max" in goal:
            limit = f"<= {goal['max']:g} {unit}"
            passed = figure is not None and figure <= goal["max"]
        else:
            limit = f">= {goal['min']:g} {unit}"
            passed = figure is not None and figure >= goal["min"]
        table.add(label, limit, "no figure" if figure is None else f"{figure:g} {unit}", passed, source)
        if figure is None:
            table.fail(rule, f"{source} has no FIGURE {figure_name}")
        elif not passed:
            table.fail(rule, f"{label} is {figure:g} {unit}, against {limit}")

    # The bench compares wbus_out with wbus_in two cycles earlier on every cycle of every run.
    runs = bench["runs"]
    failed = sorted(name for name, run in runs.items() if not run["pass"])
    table.add("weight bus, in to out", "exactly 2 cycles", f"{len(runs) - len(failed)} of {len(runs)} bench runs pass",
              not failed, bench["path"])
    if failed:
        problems = runs[failed[0]]["problems"]
        table.fail("weight_bus", f"{len(failed)} bench runs fail, such as {failed[0]}: "
                                 f"{problems[0] if problems else 'no verdict'}")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    for level in ("top", "partition"):
        for kind in ("def", "netlist", "clocks", "limits"):
            parser.add_argument(f"--{level}-{kind}", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-inputs", nargs="*", default=[])
    parser.add_argument("--loop-clocks", required=True)
    arguments = parser.parse_args()

    try:
        settings = read_toml(arguments.settings)
        kit = read_lefs(arguments.lef)
        levels = {"top": settings["top"], "partition": settings["partition"]}
    except ERRORS as error:
        print(f"TARGETS ERROR: cannot run, {type(error).__name__} {error}")
        return 2

    # Each input is read once, and every rule that needs an input that cannot be read fails.
    readers = {"def": lambda path: read_def(path, kit), "netlist": lambda path: read_netlist(path, kit, levels["partition"]),
               "clocks": read_clock_report, "limits": read_toml,
               "bench": lambda path: read_bench(path, arguments.bench_inputs),
               "loop_clocks": lambda path: read_loop_clocks(path, [arguments.top_def, arguments.partition_def])}
    inputs = {kind: {} for kind in readers}
    problems = {}
    for kind, reader in readers.items():
        for role, level in levels.items() if kind not in ("bench", "loop_clocks") else [(None, None)]:
            path = getattr(arguments, f"{role}_{kind}" if role else kind)
            try:
                inputs[kind][level] = reader(path)
            except ERRORS as error:
                problems[(kind, level)] = f"cannot read {path}: {type(error).__name__} {error}"

    table = Table()
    rules = (
        (("utilization",), ("def", "netlist"), check_utilization),
        (("channels",), ("def",), check_channels),
        (("slvt",), ("def",), check_slvt),
        (("layers",), ("def", "limits"), check_layers),
        (("clocks",), ("clocks", "limits"), check_clocks),
        (("latency", "throughput", "weight_bus"), ("bench", "limits"), check_bench),
        (("loop_skew",), ("loop_clocks", "def"), check_loop_skew),
    )
    for names, kinds, check in rules:
        missing = [problem for (kind, _), problem in problems.items() if kind in kinds]
        try:
            if missing:
                raise InputError(missing[0])
            check(table, settings, inputs, kit)
        except ERRORS as error:
            for name in names:
                table.add(name, "-", "cannot run", False, "-")
                table.fail(name, f"{error}" if isinstance(error, InputError) else f"{type(error).__name__} {error}")

    table.show()
    if table.failed:
        print(f"TARGETS FAIL: {', '.join(table.failed)}")
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
