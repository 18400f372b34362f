#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from decimal import Decimal
from pathlib import Path

ABSENT = "-"
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape_key(shape):
    return (shape[0], *(Decimal(value) for value in shape[1:]))


def unread(path, number, line):
    return ValueError(f"{path.name}:{number}: '{line.strip()[:60]}' not read")


def canonical(ports):
    return tuple(sorted((tuple(sorted(port, key=shape_key)) for port in ports),
                        key=lambda port: [shape_key(shape) for shape in port]))


# ABSTRACT
# Every line of the LEF must be one of the statements below, one to a line, as the router writes
# them. Anything else stops the reading, so that a construct this reader does not know (a via in a
# port, a mask, an origin) cannot drop or move a pin unseen.
def read_abstract(path):
    path = Path(path)
    macros = {}
    state = "library"
    macro = pin = port = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        statement = words[0]
        closed = words[-1] == ";"
        if state == "library":
            if statement in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
                continue
            if words == ["UNITS"]:
                state = "units"
            elif statement == "MACRO" and len(words) == 2:
                if words[1] in macros:
                    raise unread(path, number, line)
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise unread(path, number, line)
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "library"
            elif not (statement == "DATABASE" and closed):
                raise unread(path, number, line)
        elif state == "macro":
            if statement in ("FOREIGN", "CLASS") and closed:
                continue
            if (statement == "SIZE" and len(words) == 5 and words[2] == "BY" and closed and macro["size"] is None
                    and NUMBER.fullmatch(words[1]) and NUMBER.fullmatch(words[3])):
                macro["size"] = (words[1], words[3])
            elif statement == "PIN" and len(words) == 2 and words[1] not in macro["pins"]:
                pin = {"direction": ABSENT, "use": ABSENT, "ports": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", name]:
                if macro["size"] is None:
                    raise ValueError(f"{path.name}: macro {name} has no SIZE")
                state = "library"
            else:
                raise unread(path, number, line)
        elif state == "pin":
            if statement in ("DIRECTION", "USE") and len(words) == 3 and closed:
                pin[statement.lower()] = words[1]
            elif words == ["PORT"]:
                port = []
                pin["ports"].append(port)
                layer = None
                state = "port"
            elif words == ["END", pin_name]:
                state = "macro"
            else:
                raise unread(path, number, line)
        elif state in ("port", "obs"):
            if statement == "LAYER" and len(words) == 3 and closed:
                layer = words[1]
            elif (statement == "RECT" and len(words) == 6 and closed and layer
                    and all(NUMBER.fullmatch(value) for value in words[1:5])):
                if state == "port":
                    port.append((layer, *words[1:5]))
            elif words == ["END"]:
                if state == "port" and not port:
                    raise ValueError(f"{path.name}:{number}: a port of pin {pin_name} has no shape")
                state = "pin" if state == "port" else "macro"
                layer = None
            else:
                raise unread(path, number, line)
        else:
            raise unread(path, number, line)
    if state != "done":
        raise ValueError(f"{path.name} ends before END LIBRARY")
    if not macros:
        raise ValueError(f"{path.name} holds no macro")
    for macro in macros.values():
        for pin in macro["pins"].values():
            pin["ports"] = canonical(pin["ports"])
    return macros


# TABLE
# size MACRO WIDTH HEIGHT, pin MACRO PIN DIRECTION USE, rect MACRO PIN PORT LAYER LEFT BOTTOM RIGHT TOP
def table_rows(macros):
    for name in sorted(macros):
        macro = macros[name]
        yield ("size", name, *macro["size"])
        for pin_name in sorted(macro["pins"], key=natural):
            pin = macro["pins"][pin_name]
            yield ("pin", name, pin_name, pin["direction"], pin["use"])
            for number, port in enumerate(pin["ports"], 1):
                for shape in port:
                    yield ("rect", name, pin_name, str(number), *shape)


def read_table(path):
    path = Path(path)
    macros = {}
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        width = {"size": 4, "pin": 5, "rect": 9}.get(kind)
        numbers = {"size": fields[2:4], "rect": fields[5:9]}.get(kind, [])
        if width != len(fields) or not all(NUMBER.fullmatch(value) for value in numbers):
            raise unread(path, number, line)
        if kind == "size":
            if fields[1] in macros:
                raise ValueError(f"{path.name}:{number}: macro {fields[1]} again")
            macros[fields[1]] = {"size": tuple(fields[2:4]), "pins": {}}
            continue
        macro = macros.get(fields[1])
        if macro is None:
            raise ValueError(f"{path.name}:{number}: pin of macro {fields[1]} before its size")
        if kind == "pin":
            if fields[2] in macro["pins"]:
                raise ValueError(f"{path.name}:{number}: pin {fields[2]} again")
            macro["pins"][fields[2]] = {"direction": fields[3], "use": fields[4], "ports": ()}
            ports[(fields[1], fields[2])] = []
            continue
        shapes = ports.get((fields[1], fields[2]))
        if shapes is None or not fields[3].isdigit() or not 1 <= int(fields[3]) <= len(shapes) + 1:
            raise ValueError(f"{path.name}:{number}: shape of pin {fields[2]} out of order")
        if int(fields[3]) > len(shapes):
            shapes.append([])
        shapes[int(fields[3]) - 1].append(tuple(fields[4:9]))
    if not macros:
        raise ValueError(f"{path.name} names no macro")
    for (macro_name, pin_name), shapes in ports.items():
        macros[macro_name]["pins"][pin_name]["ports"] = canonical(shapes)
    return macros


# COMPARISON
def extent(shape):
    left, bottom, right, top = (Decimal(value) for value in shape[1:])
    return (shape[0], right - left, top - bottom)


def difference(pin, reference):
    for key in ("direction", "use"):
        if pin[key] != reference[key]:
            return f"{key.upper()} {pin[key]}, not {reference[key]}"
    if pin["ports"] == reference["ports"]:
        return None
    shapes = [shape for port in pin["ports"] for shape in port]
    expected = [shape for port in reference["ports"] for shape in port]
    if sorted(shape[0] for shape in shapes) != sorted(shape[0] for shape in expected):
        layers = sorted({shape[0] for shape in shapes})
        return f"on {', '.join(layers) or 'no layer'}, not {', '.join(sorted({shape[0] for shape in expected}))}"
    if sorted(map(extent, shapes)) != sorted(map(extent, expected)):
        if len(shapes) == 1:
            now, then = extent(shapes[0]), extent(expected[0])
            return (f"other size, {now[1].normalize():f} x {now[2].normalize():f} um, "
                    f"not {then[1].normalize():f} x {then[2].normalize():f} um")
        return "other size"
    if len(shapes) == 1:
        step = [Decimal(now) - Decimal(then) for now, then in zip(shapes[0][1:3], expected[0][1:3])]
        return f"moved by ({step[0].normalize():f}, {step[1].normalize():f}) um"
    return "moved"


def compare(macros, reference, table):
    failures = []
    if sorted(macros) != sorted(reference):
        return [f"the abstract holds the macros {sorted(macros)}, and {table} {sorted(reference)}"], 0
    compared = 0
    for name in sorted(reference):
        macro = macros[name]
        expected = reference[name]
        if macro["size"] != expected["size"]:
            failures.append(f"{name}: SIZE {' BY '.join(macro['size'])}, not {' BY '.join(expected['size'])} "
                            f"as in {table}")
        findings = []
        for pin_name in sorted(set(expected["pins"]) | set(macro["pins"]), key=natural):
            if pin_name not in macro["pins"]:
                findings.append(f"{pin_name} missing")
            elif pin_name not in expected["pins"]:
                findings.append(f"{pin_name} added")
            else:
                found = difference(macro["pins"][pin_name], expected["pins"][pin_name])
                if found:
                    findings.append(f"{pin_name} {found}")
        compared += len(expected["pins"])
        if findings:
            failures.append(f"{name}: {len(findings)} of the {len(expected['pins'])} pins of {table} differ: "
                            f"{'; '.join(findings[:4])}{'; ...' if len(findings) > 4 else ''}")
    return failures, compared


# WRITING
def main():
    parser = argparse.ArgumentParser(description="Table of an abstract's pins, as the hand-off's pins rule reads it")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--write", required=True, metavar="TABLE")
    parser.add_argument("--release", required=True, help="release whose views the LEF is")
    parser.add_argument("--run", required=True, help="release run that built the views")
    parser.add_argument("--commit", required=True, help="commit that the release run was made from")
    arguments = parser.parse_args()

    try:
        macros = read_abstract(arguments.lef)
    except (OSError, ValueError) as error:
        print(f"{arguments.lef}: {error}", file=sys.stderr)
        return 1

    command = shlex.join(["python3", "flow/checks/handoff_pins.py", *sys.argv[1:]])
    names = ", ".join(sorted(macros))
    lines = [
        f"# Generated by {command}",
        f"# LEF pins of {names} in release {arguments.release}, read from {Path(arguments.lef).name} of release run "
        f"{arguments.run} (a clean clone of commit {arguments.commit}). Do not edit.",
        "# size MACRO WIDTH HEIGHT, pin MACRO PIN DIRECTION USE, rect MACRO PIN PORT LAYER LEFT BOTTOM RIGHT TOP",
    ]
    lines += ["\t".join(row) for row in table_rows(macros)]
    output = Path(arguments.write)
    part = output.with_name(output.name + ".part")
    part.write_text("\n".join(lines) + "\n")
    part.replace(output)
    pins = sum(len(macro["pins"]) for macro in macros.values())
    print(f"wrote {output} with {pins} pins of {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
