#!/usr/bin/env python3
import argparse
import collections
import filecmp
import fnmatch
import hashlib
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb

import handoff_pins


class Problems:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, line):
        self.lines.append(line)

    def fail(self, rule, line):
        self.failures.append(f"FAIL {rule}: {line}")


# FILES
def expected(settings, level):
    names = []
    for name in settings["files"]["each"]:
        name = name.replace("LEVEL", level)
        names += [name.replace("CORNER", corner) for corner in settings["corners"]] if "CORNER" in name else [name]
    return names + settings["files"].get(level, [])


# LEF
def read_lef(path, problems, level):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if macros != [level]:
        problems.fail("lef", f"{path.name} holds the macros {macros}, not {level} alone")
        return None
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        problems.fail("lef", f"{path.name} has no SIZE")
        return None
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[match.group(1)] = {"direction": direction.group(1).lower() if direction else "",
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = []
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, *(float(value) for value in words[1:5])))
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": obstructions}


def check_lef(lef, level, supply_layer, problems):
    width, height = lef["size"]
    outside = [name for name, pin in lef["pins"].items() for shape in pin["shapes"]
               if shape[1] < 0 or shape[2] < 0 or shape[3] > width or shape[4] > height]
    outside += ["OBS" for shape in lef["obstructions"]
                if shape[1] < 0 or shape[2] < 0 or shape[3] > width or shape[4] > height]
    if outside:
        problems.fail("lef", f"{level}: {len(outside)} shapes outside the {width:g} x {height:g} um outline, "
                             f"such as {outside[0]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.fail("supplies", f"{level}: no {name} pin of USE {use} in the abstract")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [supply_layer]:
            problems.fail("supplies", f"{level}: {name} has shapes on {layers or 'no layer'}, "
                                      f"where the grid's pins are on {supply_layer}")
        problems.say(f"{level:<12} {name} {len(pin['shapes'])} straps on {', '.join(layers)}")
    for name, pin in lef["pins"].items():
        if pin["use"] == "SIGNAL" and not pin["shapes"]:
            problems.fail("lef", f"{level}: pin {name} has no shape")


# NETLIST
def module_ports(path, module, problems):
    text = Path(path).read_text()
    body = re.search(rf"^module {re.escape(module)} \(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        problems.fail("netlist", f"{path.name} has no module {module}")
        return {}
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;",
                                                body.group(1), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def instances_of(path, module):
    return len(re.findall(rf"^\s*{re.escape(module)}\s+\S+\s*\(", Path(path).read_text(), re.M))


# LIBERTY
def liberty_ports(path):
    text = Path(path).read_text()
    ports = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)', text, re.M):
        ports[match.group(1)] = match.group(2)
    return ports


# GDS
def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = shapes
    return counts


def shape_sets(counts):
    return {layer: set(shapes) for layer, shapes in counts.items()}


def surplus(counts, reference):
    none = collections.Counter()
    return sum(sum((shapes - reference.get(layer, none)).values()) for layer, shapes in counts.items())


# A cell is defined twice when another cell holds exactly its shapes on every layer, each as often,
# and places the same content at the same points. Library cells that repeat a shape or share shapes
# with another cell stay apart, and empty cells, which stand for abstract macros, are left out.
def cell_content(layout, cell, digests):
    lines = []
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            lines.append(f"{info.layer}/{info.datatype} " + " ".join(shapes))
    lines += sorted(f"place {digests[instance.cell_index]} {instance.cplx_trans} {instance.na} {instance.nb} "
                    f"{instance.a} {instance.b}" for instance in cell.each_inst())
    return "\n".join(lines)


def cells_twice(layout):
    digests = {}
    alike = collections.defaultdict(list)
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        digests[index] = hashlib.sha256(cell_content(layout, cell, digests).encode()).hexdigest()
        if not cell.is_empty():
            alike[digests[index]].append(index)
    twice = []
    for indexes in alike.values():
        while len(indexes) > 1:
            first = layout.cell(indexes[0])
            content = cell_content(layout, first, digests)
            same = [index for index in indexes[1:] if cell_content(layout, layout.cell(index), digests) == content]
            if same:
                twice.append([first.name] + [layout.cell(index).name for index in same])
            indexes = [index for index in indexes[1:] if index not in same]
    return sorted(twice)


# VIEWS WRITTEN ANEW
# No view is compared with an earlier release's by digest, so every file of both folders must be
# listed in files.new with the reason that it was written anew.
def check_new(settings, levels, folder, problems):
    entries = settings["files"].get("new", [])
    for number, entry in enumerate(entries, 1):
        if set(entry) != {"levels", "pattern", "reason"} or not str(entry["reason"]).strip():
            raise ValueError(f"files.new entry {number} needs levels, a pattern and a reason, and nothing else")
        if not set(entry["levels"]) <= set(levels):
            raise ValueError(f"files.new entry {number} names levels other than {levels}")
    for level in levels:
        names = sorted(path.name for path in (folder / level).iterdir() if path.is_file())
        listed = set()
        for entry in entries:
            if level not in entry["levels"]:
                continue
            found = fnmatch.filter(names, entry["pattern"])
            if not found:
                problems.fail("new", f"{level}: files.new names {entry['pattern']}, which no view matches")
                continue
            listed.update(found)
            problems.say(f"{level:<12} {len(found)} views written anew ({entry['pattern']}): {entry['reason']}")
        unlisted = [name for name in names if name not in listed]
        if unlisted:
            problems.fail("new", f"{level}/{unlisted[0]} and {len(unlisted) - 1} more views are in no files.new entry")


# SPARE LIST
# Each level's spare cells, one a row, must be the spare instances of its netlist.
SPARE_COLUMNS = ["instance", "cell", "function", "clock", "x_um", "y_um", "orient"]
SPARE_FUNCTIONS = {"flop", "tie_lo", "inv", "nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22", "xor2", "buf"}


def check_spares(level, path, netlist_path, problems):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != SPARE_COLUMNS:
        problems.fail("spares", f"{level}: {path.name} does not begin with the columns {' '.join(SPARE_COLUMNS)}")
        return
    listed = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(SPARE_COLUMNS) or fields[2] not in SPARE_FUNCTIONS:
                raise ValueError
            float(fields[4]), float(fields[5])
        except ValueError:
            problems.fail("spares", f"{level}: {path.name} line {number} is no spare cell: {line[:80]}")
            return
        listed.add(fields[0])
    if not listed:
        problems.fail("spares", f"{level}: {path.name} lists no spare cell")
        return
    instances = set(re.findall(r"\b(spare_r\d+_c\d+_[a-z0-9_]+?_\d+)\s*\(", Path(netlist_path).read_text()))
    if listed != instances:
        missing = sorted(instances - listed)
        extra = sorted(listed - instances)
        problems.fail("spares", f"{level}: {path.name} lists {len(listed)} spares, the netlist holds {len(instances)}; "
                                f"missing {missing[:3]}, not in the netlist {extra[:3]}")
        return
    problems.say(f"{level:<12} spare list of {len(listed)} cells, as in the netlist")


# LEF PINS
# A level's abstract must hold the pins of the table written from an earlier release's abstract,
# with the same outline, names, directions, uses, layers and shapes.
def check_pins(level, table, lef_path, problems):
    table = Path(table)
    if not table.is_file():
        problems.fail("pins", f"{level}: the table {table} is missing")
        return
    try:
        reference = handoff_pins.read_table(table)
        abstract = handoff_pins.read_abstract(lef_path)
    except (OSError, ValueError) as error:
        problems.fail("pins", f"{level}: {error}")
        return
    if sorted(reference) != [level]:
        problems.fail("pins", f"{level}: {table.name} holds the macros {sorted(reference)}")
        return
    failures, compared = handoff_pins.compare(abstract, reference, table.name)
    for line in failures:
        problems.fail("pins", line)
    if not failures:
        width, height = reference[level]["size"]
        problems.say(f"{level:<12} {compared} pins and the {width} x {height} um outline as in {table.name}")


def boundary(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None or cell.shapes(index).is_empty():
        return None
    return cell.dbbox_per_layer(index)


def check_gds(settings, levels, path_of, lefs, problems):
    layouts = {}
    for level in levels:
        path = path_of(level, f"{level}.gds")
        layout = kdb.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            problems.fail("gds", f"{path.name} not read: {error}")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            problems.fail("gds", f"{path.name} has the top cells {tops}, not {level} alone")
            continue
        layouts[level] = layout
        twice = cells_twice(layout)
        if twice:
            again = sum(len(names) - 1 for names in twice)
            problems.fail("gds", f"{path.name} defines {again} {'cell' if again == 1 else 'cells'} again under "
                                 f"another name, such as {' and '.join(twice[0])}")
        else:
            problems.say(f"{level:<12} GDS defines each of its {layout.cells()} cells once")
        box = boundary(layout, layout.top_cell(), tuple(settings["gds"]["boundary"]))
        if box is None:
            problems.fail("gds", f"{path.name} has no boundary on {settings['gds']['boundary']}")
        elif level in lefs and ((box.left, box.bottom) != (0, 0)
                                or (round(box.right, 3), round(box.top, 3)) != lefs[level]["size"]):
            problems.fail("gds", f"{level}: the boundary {box} does not match the abstract's "
                                 f"{lefs[level]['size'][0]:g} x {lefs[level]['size'][1]:g} um")
        else:
            problems.say(f"{level:<12} GDS boundary {box.width():g} x {box.height():g} um, as in the abstract")

    top = settings["top"]
    partition = settings["partition"]
    if top not in layouts or partition not in layouts:
        return
    merged = layouts[top]
    own = layouts[partition]
    cell = merged.cell(partition)
    if cell is None:
        problems.fail("gds", f"{top}.gds holds no cell {partition}")
        return
    placements = [str(instance.dcplx_trans) for instance in merged.top_cell().each_inst()
                  if instance.cell.name == partition for _ in range(instance.size())]
    if len(placements) != settings["copies"]:
        problems.fail("gds", f"{top}.gds places {partition} {len(placements)} times, not {settings['copies']}")
    problems.say(f"{top:<12} GDS places {partition} {len(placements)} times: {'; '.join(sorted(placements))}")

    # The partition's own shapes and placements must come through the merge unchanged, and so must
    # every cell below it, each shape as many times as in the partition's GDS.
    if shape_counts(merged, cell) != shape_counts(own, own.cell(partition)):
        problems.fail("gds", f"the shapes of {partition} in {top}.gds differ from {partition}.gds")
    placed = sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in cell.each_inst())
    if placed != sorted((instance.cell.name, str(instance.dcplx_trans))
                        for instance in own.cell(partition).each_inst()):
        problems.fail("gds", f"the cells placed in {partition} in {top}.gds differ from {partition}.gds")
    differing = []
    repeated = []
    below = [own.cell(index) for index in own.cell(partition).called_cells()]
    for child in below:
        copy = merged.cell(child.name)
        if copy is None:
            differing.append(child.name)
            continue
        merged_counts = shape_counts(merged, copy)
        own_counts = shape_counts(own, child)
        if shape_sets(merged_counts) != shape_sets(own_counts) or surplus(own_counts, merged_counts):
            differing.append(child.name)
        elif merged_counts != own_counts:
            repeated.append((child.name, surplus(merged_counts, own_counts)))
    if differing:
        problems.fail("gds", f"{len(differing)} cells below {partition} differ between the GDS files, "
                             f"such as {differing[:3]}")
    if repeated:
        problems.fail("gds", f"{len(repeated)} cells below {partition} repeat shapes in {top}.gds "
                             f"({sum(extra for _, extra in repeated)} shapes more than in {partition}.gds), "
                             f"such as {', '.join(name for name, _ in repeated[:3])}")
    problems.say(f"{top:<12} GDS holds {partition} with its {len(placed)} placements and its own shapes as "
                 f"in {partition}.gds; {len(below) - len(differing) - len(repeated)} of {len(below)} cells "
                 f"below it match, each shape as often as in {partition}.gds")


def main():
    parser = argparse.ArgumentParser(description="Files, abstracts, ports and GDS of the hand-off")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off")
    parser.add_argument("--supply-layer", nargs=2, action="append", required=True, metavar=("LEVEL", "LAYER"))
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar=("FILE", "COPY"),
                        help="read COPY in place of the hand-off's FILE")
    parser.add_argument("--pins", nargs=2, action="append", default=[], metavar=("LEVEL", "TABLE"),
                        help="a level whose abstract must hold the pins of an earlier release's table")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = tomllib.loads(Path(arguments.settings).read_text())
    folder = Path(arguments.handoff)
    swaps = {name: Path(copy) for name, copy in arguments.swap}
    supply_layers = dict(arguments.supply_layer)
    levels = [settings["partition"], settings["top"]]
    problems = Problems()

    def path_of(level, name):
        return swaps.get(name, folder / level / name)

    # Every file in place
    for level in levels:
        for name in expected(settings, level):
            path = path_of(level, name)
            if not path.is_file() or path.stat().st_size == 0:
                problems.fail("files", f"{level}/{name} is missing or empty")
    if problems.failures:
        report(problems, arguments.report)
        return 1

    try:
        lefs = {}
        for level in levels:
            lef = read_lef(path_of(level, f"{level}.lef"), problems, level)
            if lef:
                lefs[level] = lef
                check_lef(lef, level, supply_layers[level], problems)

        # One set of ports in abstract, netlist and every timing view
        for level in levels:
            netlist = module_ports(path_of(level, f"{level}.v"), level, problems)
            if level in lefs:
                abstract = {name: pin["direction"] for name, pin in lefs[level]["pins"].items()
                            if pin["use"] == "SIGNAL" or pin["use"] == "CLOCK"}
                views = {"netlist": netlist, "abstract": abstract}
                for corner in settings["corners"]:
                    views[f"{corner} Liberty"] = liberty_ports(path_of(level, f"{level}_{corner}.lib"))
                unlike = [name for name, ports in views.items() if ports != netlist]
                for name in unlike:
                    ports = views[name]
                    missing = sorted(set(netlist) - set(ports))
                    extra = sorted(set(ports) - set(netlist))
                    turned = sorted(port for port in set(ports) & set(netlist) if ports[port] != netlist[port])
                    problems.fail("ports", f"{level} {name} against the netlist: missing {missing[:3]}, "
                                           f"extra {extra[:3]}, other direction {turned[:3]}")
                if not unlike:
                    problems.say(f"{level:<12} {len(netlist)} ports alike in netlist, abstract and "
                                 f"{len(settings['corners'])} timing views")

        top = settings["top"]
        partition = settings["partition"]
        copies = instances_of(path_of(top, f"{top}.v"), partition)
        if copies != settings["copies"]:
            problems.fail("netlist", f"{top}.v instantiates {partition} {copies} times, not {settings['copies']}")
        if not filecmp.cmp(path_of(top, f"{partition}.v"), path_of(partition, f"{partition}.v"), shallow=False):
            problems.fail("netlist", f"{top}/{partition}.v is not the partition's netlist")
        module_ports(path_of(top, f"{partition}.v"), partition, problems)
        problems.say(f"{top:<12} netlist instantiates {partition} {copies} times, its module beside it")

        for level, name in [(level, f"{level}.spef") for level in levels] + [(top, f"{partition}.spef")]:
            with open(path_of(level, name)) as spef:
                head = "".join(spef.readline() for _ in range(20))
            design = re.search(r'^\*DESIGN "(\S+)"', head, re.M)
            if not design or design.group(1) != Path(name).stem:
                problems.fail("spef", f"{level}/{name} is not the parasitics of {Path(name).stem}")
        if not filecmp.cmp(path_of(top, f"{partition}.spef"), path_of(partition, f"{partition}.spef"),
                           shallow=False):
            problems.fail("spef", f"{top}/{partition}.spef is not the partition's parasitics")

        for level, table in arguments.pins:
            if level not in levels:
                raise ValueError(f"--pins names {level}, which is neither {' nor '.join(levels)}")
            check_pins(level, table, path_of(level, f"{level}.lef"), problems)
        check_new(settings, levels, folder, problems)
        for level in levels:
            check_spares(level, path_of(level, f"{level}_spares.tsv"), path_of(level, f"{level}.v"), problems)
        check_gds(settings, levels, path_of, lefs, problems)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        problems.fail("read", f"{type(error).__name__}: {error}")

    report(problems, arguments.report)
    return 1 if problems.failures else 0


def report(problems, path):
    lines = problems.lines + [""] + problems.failures
    lines.append(f"HANDOFF FILES {'FAIL' if problems.failures else 'PASS'}")
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
