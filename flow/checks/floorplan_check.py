#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

# TARGETS
# Utilization is 52% over all levels at RTL freeze, which puts the partition's synthesized cells and
# macros at 59.4% of its own core (specification, Outline). The outline is made of whole rows and
# sites, and small RTL edits move the synthesized area, so the floorplan figure may stray 2 points.
# Beyond that the outline no longer follows from the netlist and must be derived again. Placement adds scan flops, taps and
# repair buffers, and the placed figure must stay routable.
UTILIZATION_TARGET = 59.4
UTILIZATION_TOLERANCE = 2.0
PLACED_UTILIZATION = (45.0, 70.0)
CHAIN_LIMIT = 400

# Pin edges of each level in its own R0 view, by name prefix
PIN_EDGES = {
    "rtr_port": {
        "west": ("rx_", "tx_", "ft_outer_"),
        "east": ("sa_", "xb_", "cfg_", "stat_", "ft_inner_", "core_clk", "core_rst_n", "port_id",
                 "test_mode", "scan_"),
    },
}

# Registers and latches of the kit, of which the SDF cells are scan flops
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"BUFx\d+[a-z]*_ASAP7")   # port buffers between the last flop and scan_out

# Point transforms of the DEF orientations, about the origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# READERS
def read_config(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    layers = []
    for path in paths:
        block = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and block is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "SITE" and len(words) == 2 and block is None:
                block = ("site", words[1])
            elif words[0] == "MACRO":
                block = ("macro", words[1])
                masters[words[1]] = {"size": (0.0, 0.0), "block": False, "pins": {}}
            elif block and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if block[0] == "site":
                    sites[block[1]] = size
                else:
                    masters[block[1]]["size"] = size
            elif block and block[0] == "macro" and words[0] == "CLASS":
                masters[block[1]]["block"] = words[1] == "BLOCK"
            elif block and block[0] == "macro" and words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                masters[block[1]]["pins"][words[1]] = pin
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                pin_layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((pin_layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and block and words[1] in masters[block[1]]["pins"]:
                    pin = None
                elif block and words[1] == block[1]:
                    block = None
    return masters, sites, layers


def statements(tokens):
    current = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            yield ["END", tokens[index + 1]]
            index += 2
            continue
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
        index += 1
    if current:
        yield current


SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "FILLS", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "PINPROPERTIES", "SCANCHAINS")


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return "UNPLACED", 0, 0, "N"


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    for words in statements(open(path).read().split()):
        if not words:
            continue
        head = words[0]
        if head == "END":
            section = None
        elif head == "UNITS":
            design["units"] = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "ROW":
            design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                   "count": (int(words[7]), int(words[9])),
                                   "step": (int(words[11]), int(words[12]))})
        elif head in SECTIONS and section is None:
            section = head
        elif head == "-" and section == "COMPONENTS":
            status, x, y, orient = placement(words)
            design["components"][words[1]] = {"master": words[2], "status": status, "x": x, "y": y,
                                              "orient": orient}
        elif head == "-" and section == "PINS":
            pin = {"net": None, "use": "SIGNAL", "special": "SPECIAL" in words, "shapes": []}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    start = words.index("(", index)
                    corners = [int(words[start + offset]) for offset in (1, 2, 5, 6)]
                    pin["shapes"].append((words[index + 1], tuple(corners)))
            pin["status"], pin["x"], pin["y"], pin["orient"] = placement(words)
            design["pins"][words[1]] = pin
        elif head == "-" and section == "NETS":
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = members
    return design


def read_netlist(path, masters):
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            cells.append(match.group(1))
    return cells


# GEOMETRY
def placed_box(rect, x, y, orient, size):
    transform = ORIENTATIONS[orient]
    outline = [transform(px, py) for px in (0, size[0]) for py in (0, size[1])]
    left = min(point[0] for point in outline)
    bottom = min(point[1] for point in outline)
    corners = [transform(px, py) for px in (rect[0], rect[2]) for py in (rect[1], rect[3])]
    xs = [point[0] - left + x for point in corners]
    ys = [point[1] - bottom + y for point in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def micron_list(text):
    return [float(word) for word in text.split()]


# CHECK
class Check:
    def __init__(self):
        self.failed = []

    def result(self, rule, problems, figure):
        if problems:
            self.failed.append(rule)
            for problem in problems[:10]:
                print(f"FAIL {rule}: {problem}")
            if len(problems) > 10:
                print(f"FAIL {rule}: and {len(problems) - 10} more")
        else:
            print(f"PASS {rule}: {figure}")


def check_utilization(check, settings, design, masters, netlist):
    units = design["units"]
    problems = []
    die = [round(value * units) for value in micron_list(settings["DIE_AREA"])]
    if tuple(die) != design["die"]:
        problems.append(f"die {design['die']} is not DIE_AREA {settings['DIE_AREA']}")
    core = micron_list(settings["CORE_AREA"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    synthesized = sum(area(cell) for cell in netlist if not masters[cell]["block"])
    macros = sum(area(cell) for cell in netlist if masters[cell]["block"])
    floorplan = 100.0 * (synthesized + macros) / core_area
    placed = 100.0 * sum(area(cell["master"]) for cell in design["components"].values()) / core_area
    figure = (f"core {core_area:.1f} um2, synthesized cells {synthesized:.1f} um2, macros {macros:.1f} um2, "
              f"floorplan {floorplan:.1f}%, placed {placed:.1f}%")
    print(f"utilization: {figure}")
    if abs(floorplan - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        needed = (synthesized + macros) / (UTILIZATION_TARGET / 100.0)
        problems.append(f"floorplan {floorplan:.1f}% is not {UTILIZATION_TARGET:g}% within "
                        f"{UTILIZATION_TOLERANCE:.0f} points; the netlist needs a core of {needed:.0f} um2")
    if not PLACED_UTILIZATION[0] <= placed <= PLACED_UTILIZATION[1]:
        problems.append(f"placed {placed:.1f}% is outside {PLACED_UTILIZATION[0]:.0f} to "
                        f"{PLACED_UTILIZATION[1]:.0f}%")
    check.result("utilization", problems, f"floorplan {floorplan:.1f}%, placed {placed:.1f}%")


def macro_boxes(design, masters):
    boxes = {}
    for name, cell in design["components"].items():
        master = masters[cell["master"]]
        if master["block"]:
            size = [round(value * design["units"]) for value in master["size"]]
            boxes[name] = placed_box((0, 0, size[0], size[1]), cell["x"], cell["y"], cell["orient"], size)
    return boxes


def check_keepouts(check, settings, design, masters, sites):
    units = design["units"]
    problems = []
    halo = [float(settings.get("MACRO_ROWS_HALO_X", "0")), float(settings.get("MACRO_ROWS_HALO_Y", "0"))]
    if min(halo) <= 0:
        problems.append(f"row keep-out around the macros is {halo[0]} by {halo[1]} um")
    keep_x, keep_y = (round(value * units) for value in halo)
    for name, box in macro_boxes(design, masters).items():
        keepout = (box[0] - keep_x, box[1] - keep_y, box[2] + keep_x, box[3] + keep_y)
        for row in design["rows"]:
            site = [round(value * units) for value in sites[row["site"]]]
            width = row["count"][0] * row["step"][0] if row["step"][0] else site[0]
            height = row["count"][1] * row["step"][1] if row["step"][1] else site[1]
            if overlaps(keepout, (row["x"], row["y"], row["x"] + width, row["y"] + height)):
                problems.append(f"row at ({row['x'] / units}, {row['y'] / units}) um enters the keep-out of {name}")
    check.result("keepouts", problems, f"rows keep {halo[0]} by {halo[1]} um from every macro")


def pin_edges(design, name):
    pin = design["pins"][name]
    die = design["die"]
    edges = set()
    for _, rect in pin["shapes"]:
        transform = ORIENTATIONS[pin["orient"]]
        corners = [transform(rect[0], rect[1]), transform(rect[2], rect[3])]
        xs = [pin["x"] + point[0] for point in corners]
        ys = [pin["y"] + point[1] for point in corners]
        if min(xs) <= die[0]:
            edges.add("west")
        if max(xs) >= die[2]:
            edges.add("east")
        if min(ys) <= die[1]:
            edges.add("south")
        if max(ys) >= die[3]:
            edges.add("north")
    return edges


def check_pins(check, design, level):
    problems = []
    rules = PIN_EDGES.get(level)
    if rules is None:
        check.result("pins", [f"no pin edges are given for {level}"], "")
        return
    counts = {edge: 0 for edge in rules}
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = [edge for edge, prefixes in rules.items() if name.startswith(prefixes)]
        if not wanted:
            problems.append(f"{name} has no edge rule")
            continue
        if pin["status"] == "UNPLACED" or not pin["shapes"]:
            problems.append(f"{name} is not placed")
            continue
        edges = pin_edges(design, name)
        if edges != {wanted[0]}:
            problems.append(f"{name} is on {' and '.join(sorted(edges)) or 'no edge'}, not {wanted[0]}")
        else:
            counts[wanted[0]] += 1
    figure = ", ".join(f"{count} on the {edge} edge" for edge, count in counts.items())
    check.result("pins", problems, figure)


def check_orientation(check, settings, design, masters, sites):
    units = design["units"]
    problems = []
    boxes = macro_boxes(design, masters)
    site_width = max(round(size[0] * units) for size in sites.values())
    channel = round(float(settings["MACRO_PIN_CHANNEL"]) * units) + site_width

    # Edge that all signal pins of a macro face, after its orientation
    facing = {}
    for name, box in boxes.items():
        cell = design["components"][name]
        master = masters[cell["master"]]
        size = [round(value * units) for value in master["size"]]
        if cell["orient"] not in ("N", "FN"):
            problems.append(f"{name} is {cell['orient']}, not R0 (N) or MY (FN)")
        edges = None
        for pin in master["pins"].values():
            if pin["use"] not in ("SIGNAL", "CLOCK"):
                continue
            for _, rect in pin["shapes"]:
                rect = [round(value * units) for value in rect]
                shape = placed_box(rect, cell["x"], cell["y"], cell["orient"], size)
                touched = {edge for edge, hit in (("west", shape[0] == box[0]), ("east", shape[2] == box[2]),
                                                  ("south", shape[1] == box[1]), ("north", shape[3] == box[3]))
                           if hit}
                edges = touched if edges is None else edges & touched
        sides = sorted((edges or set()) & {"west", "east"})
        if len(sides) != 1:
            problems.append(f"{name} has no single vertical edge that carries all its pins")
            continue
        facing[name] = sides[0]

    # Pairs across one pin channel
    for name, side in sorted(facing.items()):
        box = boxes[name]
        partners = []
        for other, other_side in facing.items():
            if other == name or other_side == side:
                continue
            peer = boxes[other]
            if (peer[1], peer[3]) != (box[1], box[3]):
                continue
            gap = peer[0] - box[2] if side == "east" else box[0] - peer[2]
            if not 0 < gap <= channel:
                continue
            between = (box[2], box[1], peer[0], box[3]) if side == "east" else (peer[2], box[1], box[0], box[3])
            if any(overlaps(between, boxes[third]) for third in boxes if third not in (name, other)):
                continue
            partners.append(other)
        if len(partners) != 1:
            problems.append(f"{name} faces {side} with no macro facing it across a channel of at most "
                            f"{channel / units} um")
            continue
        orientations = {design["components"][name]["orient"], design["components"][partners[0]]["orient"]}
        if orientations != {"N", "FN"}:
            problems.append(f"{name} and {partners[0]} are not a mirrored pair")
    check.result("orientation", problems, f"{len(boxes)} macros in {len(facing) // 2} mirrored pairs")


def check_chains(check, settings, design):
    problems = []
    limit = int(settings.get("SCAN_CHAIN_LIMIT", "0"))
    if not 0 < limit <= CHAIN_LIMIT:
        problems.append(f"SCAN_CHAIN_LIMIT is {limit}, not within 1 to {CHAIN_LIMIT}")
    indexes = [word for word in settings.get("SCAN_CHAINS", "").split() if word.isdigit()]
    if not indexes:
        problems.append("SCAN_CHAINS names no chain")

    terminal = {}
    for net, members in design["nets"].items():
        for member in members:
            terminal[member] = net
    registers = {name for name, cell in design["components"].items() if REGISTER.match(cell["master"])}
    chained = {}
    lengths = []
    for index in indexes:
        net = terminal.get(("PIN", f"scan_in[{index}]"))
        end = ("PIN", f"scan_out[{index}]")
        count = 0
        while True:
            if net is None:
                problems.append(f"chain {index} is open after {count} flops")
                break
            members = design["nets"][net]
            inputs = [inst for inst, pin in members if pin == "SI" and inst != "PIN"]
            if len(inputs) > 1:
                problems.append(f"chain {index} forks on net {net}")
                break
            if not inputs:
                buffers = [inst for inst, pin in members
                           if pin == "A" and inst != "PIN" and BUFFER.match(design["components"][inst]["master"])]
                # A chain's last flop may also drive a port of its own through that port's buffer, as the
                # allocator's registers beside their pins do, so the buffer that drives scan_out is taken.
                if len(buffers) > 1:
                    buffers = [inst for inst in buffers if end in design["nets"].get(terminal.get((inst, "Y")), [])]
                if end not in members and len(buffers) == 1:
                    net = terminal.get((buffers[0], "Y"))
                    continue
                if end not in members:
                    problems.append(f"chain {index} stops on net {net} after {count} flops, short of scan_out[{index}]")
                break
            flop = inputs[0]
            if flop in chained:
                problems.append(f"{flop} is in chain {chained[flop]} and chain {index}")
                break
            chained[flop] = index
            count += 1
            net = terminal.get((flop, "QN"))
        lengths.append(count)
        if count > CHAIN_LIMIT:
            problems.append(f"chain {index} holds {count} flops, more than {CHAIN_LIMIT}")

    plain = sorted(name for name in registers if not SCAN_FLOP.match(design["components"][name]["master"]))
    if plain:
        problems.append(f"{len(plain)} registers are not scan flops, such as {plain[0]}")
    outside = sorted(name for name in registers if name not in chained)
    if outside:
        problems.append(f"{len(outside)} registers are in no chain, such as {outside[0]}")
    figure = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, " \
             f"{len(chained)} of {len(registers)} registers"
    check.result("chains", problems, figure)


def check_routing(check, settings, limits, layers, design):
    problems = []
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    for name, allowed in (("MAX_ROUTING_LAYER", top), ("PDN_TOP_LAYER", supply)):
        value = settings.get(name)
        if value not in layers:
            problems.append(f"{name} is {value}, not a routing layer")
        elif layers.index(value) > layers.index(allowed):
            problems.append(f"{name} is {value}, above {allowed}")
    if design is not None:
        for pin_name, pin in sorted(design["pins"].items()):
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, _ in pin["shapes"]:
                if layer not in layers or layers.index(layer) > layers.index(top):
                    problems.append(f"pin {pin_name} is on {layer}, above {top}")
    figure = f"signals up to {settings.get('MAX_ROUTING_LAYER')}, supplies up to {settings.get('PDN_TOP_LAYER')}"
    check.result("routing", problems, figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    arguments = parser.parse_args()

    try:
        return run(arguments)
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FLOORPLAN CHECK ERROR {arguments.level}: cannot run, {type(error).__name__} {error}")
        return 2


def run(arguments):
    settings = read_config(arguments.config)
    with open(arguments.limits, "rb") as file:
        limits = tomllib.load(file)
    masters, sites, layers = read_lefs(arguments.lef)
    check = Check()

    # Without a placed design only the flow's settings are held to the targets.
    design = None
    if arguments.def_file:
        design = read_def(arguments.def_file)
        netlist = read_netlist(arguments.netlist, masters)
        if not netlist:
            raise ValueError(f"no cells of the kit in {arguments.netlist}")
        check_utilization(check, settings, design, masters, netlist)
        check_keepouts(check, settings, design, masters, sites)
        check_pins(check, design, arguments.level)
        check_orientation(check, settings, design, masters, sites)
        check_chains(check, settings, design)
    else:
        print(f"{arguments.level}: no placed design given, so only the settings are checked")
    check_routing(check, settings, limits, layers, design)

    if check.failed:
        print(f"FLOORPLAN CHECK FAIL {arguments.level}: {', '.join(check.failed)}")
        return 1
    print(f"FLOORPLAN CHECK PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
