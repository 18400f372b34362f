#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# Cell kinds by master name, for any threshold voltage
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_")
REGISTER = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(CKINV|INV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
ASYNC_PINS = ("RESETN", "SETN", "RESET", "SET")

PRINT_LIMIT = 20    # failures printed for each rule
MARGIN = 32          # shift cycles past the longest chain


class Failures:
    def __init__(self):
        self.items = []

    def add(self, rule, message):
        self.items.append((rule, message))

    def report(self):
        counts = {}
        for rule, message in self.items:
            counts[rule] = counts.get(rule, 0) + 1
            if counts[rule] <= PRINT_LIMIT:
                print(f"FAIL {rule}: {message}")
        for rule, count in counts.items():
            if count > PRINT_LIMIT:
                print(f"FAIL {rule}: {count - PRINT_LIMIT} more like these")


class ParseError(Exception):
    pass


# VERILOG NETLIST
# Structural Verilog as the router writes it: port and net declarations, instances with named
# connections, and plain assigns.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    end = len(text)
    match = TOKEN.match
    while position < end:
        found = match(text, position)
        if not found:
            raise ParseError(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = found.lastgroup
        value = found.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
        else:
            tokens.append((kind, value, line))
        position = found.end()
    tokens.append(("end", "", line))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = ""
    if base == "b":
        bits = digits
    elif base == "h":
        for digit in digits:
            bits += digit * 4 if digit in "xz?" else format(int(digit, 16), "04b")
    elif base == "o":
        for digit in digits:
            bits += digit * 3 if digit in "xz?" else format(int(digit, 8), "03b")
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])[-width:]
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit is not None and bit.startswith("1'b")


class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.ports = []
        self.declared = {}          # name -> (direction or wire, msb, lsb)
        self.instances = []
        self.assigns = []

    def bits(self, name, msb=None, lsb=None):
        declared = self.declared.get(name)
        if declared is None or declared[1] is None:
            if msb is not None:
                return [f"{name}[{index}]" for index in range_of(msb, lsb)]
            return [name]
        if msb is None:
            msb, lsb = declared[1], declared[2]
        return [f"{name}[{index}]" for index in range_of(msb, lsb)]


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.raw = []               # (pin, expression)
        self.pins = {}              # pin -> bits, most significant first


def range_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return token

    def fail(self, message):
        kind, value, line = self.tokens[self.index]
        raise ParseError(f"{self.path}:{line}: {message}, found '{value}'")

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            self.index -= 1
            self.fail("expected a name")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "number" or "'" in value:
            self.index -= 1
            self.fail("expected a number")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return msb, lsb

    # An expression is kept as written and expanded to bits once the module's nets are known.
    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            parts = []
            if self.peek()[1] != "}":
                parts.append(self.expression())
                while self.peek()[1] == ",":
                    self.take(",")
                    parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("constant", value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                msb, lsb = self.range()
                return ("net", value, msb, lsb)
            return ("net", value, None, None)
        self.fail("expected a net, a constant or a concatenation")

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            kind, value, line = self.take()
            if value != "module":
                self.index -= 1
                self.fail("expected 'module'")
            found.append(self.module(line))
        return found

    def module(self, line):
        module = Module(self.identifier(), line)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if kind == "end":
                self.fail("module without endmodule")
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                msb, lsb = self.range()
                while True:
                    name = self.identifier()
                    if value in ("input", "output", "inout") or name not in module.declared:
                        module.declared[name] = (value, msb, lsb)
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression(), line))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind in ("name", "escaped"):
                master = self.take()[1]
                if self.peek()[1] == "#":
                    self.fail("parameters on an instance")
                instance = Instance(master, self.identifier(), line)
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    expression = None if self.peek()[1] == ")" else self.expression()
                    self.take(")")
                    instance.raw.append((pin, expression))
                    if self.peek()[1] == ",":
                        self.take(",")
                    elif self.peek()[1] != ")":
                        self.fail("expected ',' or ')'")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
            else:
                self.fail("statement not understood")
        return module


def expand(module, expression):
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(expand(module, part))
        return bits
    if kind == "constant":
        return constant_bits(expression[1])
    return module.bits(expression[1], expression[2], expression[3])


def read_netlist(path):
    text = Path(path).read_text()
    reader = Reader(tokenize(text, path), path)
    return reader.modules()


# CELL MODELS
# Pin directions and widths of every master, from the kit's models, the macro's model and the
# partition's netlist. Cells of every threshold voltage share the RVT model of the kit.
def model_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)


def read_models(paths):
    masters = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
    port = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*)")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in header.finditer(text):
            name, ports, body = match.group(1), match.group(3), match.group(4)
            pins = {}
            order = []
            if re.search(r"\b(input|output|inout)\b", ports):
                declarations = re.split(r",\s*(?=(?:input|output|inout)\b)", ports)
            else:
                order = [word.strip() for word in ports.split(",") if word.strip()]
                declarations = re.findall(r"\b(?:input|output|inout)\b[^;]*", body)
            for declaration in declarations:
                found = port.match(declaration.strip())
                if not found:
                    continue
                direction = found.group(1)
                msb = int(found.group(2)) if found.group(2) is not None else None
                lsb = int(found.group(3)) if found.group(3) is not None else None
                for word in found.group(4).split(","):
                    word = word.strip()
                    if re.fullmatch(r"\w+", word):
                        pins[word] = (direction, msb, lsb)
                        if word not in order:
                            order.append(word)
            masters[name] = {"pins": pins, "order": order}
    return masters


def netlist_as_model(module):
    pins = {}
    for name in module.ports:
        declared = module.declared.get(name)
        if declared is None or declared[0] not in ("input", "output", "inout"):
            raise ParseError(f"port {name} of {module.name} has no direction")
        pins[name] = declared
    return {"pins": pins, "order": list(module.ports)}


# CONNECTIVITY
class Design:
    def __init__(self, module, models, failures, partitions):
        self.module = module
        self.models = models
        self.failures = failures
        self.partitions = partitions
        self.drivers = {}
        self.clock_cache = {}
        self.connect()

    def model(self, master):
        if master in self.partitions:
            return self.partitions[master]["model"]
        return self.models.get(master) or self.models.get(model_name(master))

    def connect(self):
        module = self.module
        for name in module.ports:
            direction = module.declared.get(name, ("wire",))[0]
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers.setdefault(bit, []).append(("port", name))
        for target, source, line in module.assigns:
            targets = expand(module, target)
            sources = expand(module, source)
            if len(targets) != len(sources):
                self.failures.add("parse", f"{self.module.name} line {line}: assign of {len(sources)} bits to {len(targets)}")
                continue
            for bit, origin in zip(targets, sources):
                self.drivers.setdefault(bit, []).append(("assign", origin))
        for instance in module.instances:
            model = self.model(instance.master)
            if model is None:
                self.failures.add("parse", f"{module.name} line {instance.line}: no model of {instance.master} ({instance.name})")
                continue
            for pin, expression in instance.raw:
                if pin not in model["pins"]:
                    self.failures.add("parse", f"{module.name} line {instance.line}: {instance.master} has no pin {pin}")
                    continue
                direction, msb, lsb = model["pins"][pin]
                bits = expand(module, expression)
                width = 1 if msb is None else abs(msb - lsb) + 1
                if expression is not None and len(bits) != width:
                    self.failures.add("parse", f"{module.name} line {instance.line}: {len(bits)} bits on pin {pin} of {instance.name}, which has {width}")
                    continue
                if expression is None:
                    bits = [None] * width
                instance.pins[pin] = bits
                if direction == "output":
                    for position, bit in enumerate(bits):
                        if bit is not None and not is_constant(bit):
                            index = None if msb is None else range_of(msb, lsb)[position]
                            self.drivers.setdefault(bit, []).append(("cell", instance, pin, index))

    def pin_bit(self, instance, pin, index=None):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if index is None:
            return bits[0]
        msb, lsb = self.model(instance.master)["pins"][pin][1:]
        return bits[range_of(msb, lsb).index(index)]

    # Source of a net through buffers, inverters and assigns, with the inversions on the way
    def source(self, bit):
        inversions = 0
        seen = set()
        while True:
            if bit is None:
                return ("open", None, inversions)
            if is_constant(bit):
                return ("constant", bit, inversions)
            if bit in seen:
                return ("loop", bit, inversions)
            seen.add(bit)
            drivers = self.drivers.get(bit, [])
            if not drivers:
                return ("undriven", bit, inversions)
            if len(drivers) > 1:
                return ("multiple", bit, inversions)
            driver = drivers[0]
            if driver[0] == "port":
                return ("port", bit, inversions)
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance, pin, index = driver[1], driver[2], driver[3]
            master = instance.master
            if BUFFER.match(master) or INVERTER.match(master):
                if INVERTER.match(master):
                    inversions += 1
                bit = self.pin_bit(instance, "A")
                continue
            if SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", instance, inversions)
            if master in self.partitions:
                return ("partition", (instance, pin, index), inversions)
            if REGISTER.match(master):
                return ("register", instance, inversions)
            return ("cell", (instance, pin), inversions)

    # Clock port and edge of a flop's clock pin, through the tree's buffers, inverters and gates
    def clock(self, bit, falling=False):
        key = (bit, falling)
        if key in self.clock_cache:
            return self.clock_cache[key]
        path = []
        result = None
        for _ in range(64):
            if bit is None or is_constant(bit):
                result = (None, f"clock tied to {bit or 'nothing'}")
                break
            if (bit, falling) in self.clock_cache:
                result = self.clock_cache[(bit, falling)]
                break
            path.append((bit, falling))
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                result = (None, f"clock net {bit} has {len(drivers)} drivers")
                break
            driver = drivers[0]
            if driver[0] == "port":
                result = (bit + ("(fall)" if falling else ""), None)
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance = driver[1]
            master = instance.master
            if BUFFER.match(master) or INVERTER.match(master):
                falling ^= bool(INVERTER.match(master))
                bit = self.pin_bit(instance, "A")
            elif CLOCK_GATE.match(master):
                bit = self.pin_bit(instance, "CLK")
            else:
                result = (None, f"clock net {bit} is driven by {master} {instance.name}")
                break
        if result is None:
            result = (None, f"clock path from {path[0][0]} is too deep")
        for step in path:
            self.clock_cache[step] = result
        return result

    def flop_domain(self, instance):
        falling = instance.master.startswith("SDFL")
        return self.clock(self.pin_bit(instance, "CLK"), falling)


def describe(found, where):
    kind, item, inversions = found
    if kind == "open":
        return f"{where} is open"
    if kind == "constant":
        return f"{where} is tied to {item}"
    if kind == "undriven":
        return f"{where} is on net {item}, which nothing drives"
    if kind == "multiple":
        return f"{where} is on net {item}, which has several drivers"
    if kind == "loop":
        return f"{where} is on a buffer loop at {item}"
    if kind == "cell":
        instance, pin = item
        return f"{where} is driven by pin {pin} of {instance.master} {instance.name}"
    if kind == "partition":
        instance, pin, index = item
        return f"{where} is driven by pin {pin}[{index}] of {instance.name}"
    if kind == "port":
        return f"{where} is driven by port {item}"
    return f"{where} is driven by {kind}"


def synchronizer_stage(design, instance):
    model = design.model(instance.master)
    if not any(pin in model["pins"] for pin in ASYNC_PINS):
        return None
    data = design.source(design.pin_bit(instance, "D"))
    if data[0] == "constant":
        return "first"
    if data[0] == "cell" and TIE.match(data[1][0].master):
        return "first"
    return "later"


# CHAINS
def port_bits(module, name):
    if name not in module.declared:
        return {}
    declared = module.declared[name]
    if declared[1] is None:
        return {0: name}
    return {index: f"{name}[{index}]" for index in range_of(declared[1], declared[2])}


def trace(design, limit, expected_domains, scan_in="scan_in", scan_out="scan_out"):
    module = design.module
    failures = design.failures
    inputs = port_bits(module, scan_in)
    outputs = port_bits(module, scan_out)
    if not outputs or not inputs:
        failures.add("broken", f"{module.name} has no {scan_in} or {scan_out} port")
        return {}
    if sorted(inputs) != sorted(outputs):
        failures.add("broken", f"{module.name}: {scan_in} and {scan_out} differ in width")

    visited = {}
    chains = {}
    for index in sorted(outputs):
        elements = []
        inversions = 0
        domains = {}
        found = design.source(outputs[index])
        where = f"port {outputs[index]}"
        complete = False
        while True:
            kind, item, steps = found
            inversions += steps
            if kind == "flop":
                if item.name in visited:
                    failures.add("twice", f"chain {index} reaches {item.name}, which chain {visited[item.name]} reached already")
                    break
                visited[item.name] = index
                elements.append(("flop", item.name, 1))
                inversions += 1
                domain, problem = design.flop_domain(item)
                if problem:
                    failures.add("domains", f"chain {index}: {item.name}: {problem}")
                domains.setdefault(domain, item.name)
                where = f"SI of {item.name}"
                found = design.source(design.pin_bit(item, "SI"))
            elif kind == "partition":
                instance, pin, bit = item
                key = f"{instance.name}/{pin}[{bit}]"
                segment = design.partitions[instance.master]["chains"].get(bit)
                if pin != scan_out or segment is None:
                    failures.add("broken", f"chain {index}: {describe(found, where)}, not a chain of {instance.master}")
                    break
                if key in visited:
                    failures.add("twice", f"chain {index} reaches {key}, which chain {visited[key]} reached already")
                    break
                visited[key] = index
                elements.append(("segment", key, segment["length"]))
                inversions += segment["inversions"]
                domain, problem = design.clock(design.pin_bit(instance, segment["clock"]))
                if problem:
                    failures.add("domains", f"chain {index}: {key}: {problem}")
                domains.setdefault(domain, key)
                where = f"pin {scan_in}[{bit}] of {instance.name}"
                found = design.source(design.pin_bit(instance, scan_in, bit))
            elif kind == "port":
                if item == inputs.get(index):
                    complete = True
                else:
                    failures.add("broken", f"chain {index}: {describe(found, where)}, not by {inputs.get(index)}")
                break
            elif kind == "register":
                stage = synchronizer_stage(design, item)
                end = "ends on" if not elements else "passes through"
                if stage == "first":
                    failures.add("synchronizer", f"chain {index} {end} {item.name}, the first stage of a synchronizer")
                elif stage:
                    failures.add("synchronizer", f"chain {index} {end} {item.name}, a synchronizer stage")
                else:
                    failures.add("broken", f"chain {index} {end} {item.name}, a register without scan")
                break
            else:
                failures.add("broken", f"chain {index}: {describe(found, where)}")
                break

        length = sum(element[2] for element in elements)
        if complete and length == 0:
            failures.add("broken", f"chain {index} holds no flop")
        if length > limit:
            failures.add("length", f"chain {index} holds {length} flops, over the limit of {limit}")
        if len(domains) > 1:
            listed = ", ".join(f"{domain} ({name})" for domain, name in domains.items())
            failures.add("domains", f"chain {index} mixes clock domains: {listed}")
        domain = next(iter(domains), None)
        wanted = expected_domains.get(index)
        if wanted and complete and domains and set(domains) != {wanted}:
            failures.add("domains", f"chain {index} is clocked from {domain}, and the settings give it {wanted}")
        elements.reverse()
        chains[index] = {"length": length, "inversions": inversions, "clock": domain, "complete": complete,
                         "first": elements[0][1] if elements else "-", "last": elements[-1][1] if elements else "-"}

    # Every scan flop is in exactly one chain.
    left = [instance.name for instance in module.instances
            if SCAN_FLOP.match(instance.master) and instance.name not in visited]
    if left:
        failures.add("orphan", f"{len(left)} scan flops of {module.name} are in no chain")
    for name in left:
        failures.add("orphan", f"scan flop {name} is in no chain")
    return chains


def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def chain_domains(words):
    domains = {}
    domain = None
    for word in words.split():
        if word.isdigit():
            if domain is None:
                raise ParseError(f"SCAN_CHAINS gives chain {word} before any clock")
            domains[int(word)] = domain
        else:
            domain = word
    return domains


def top_module(modules, name):
    if name:
        for module in modules:
            if module.name == name:
                return module
        raise ParseError(f"no module {name}")
    used = {instance.master for module in modules for instance in module.instances}
    tops = [module for module in modules if module.name not in used]
    if len(tops) != 1:
        raise ParseError(f"{len(tops)} top modules; name one with --top")
    return tops[0]


# TESTBENCH
# Wrappers give the LVT and SLVT cells the kit's RVT model, which is the only one it has.
def wrappers(masters, models):
    lines = ["// Written by flow/checks/scan_chains.py", "`timescale 1ns/10ps", ""]
    for master in sorted(masters):
        if master in models:
            continue
        model = models.get(model_name(master))
        if model is None:
            raise ParseError(f"no simulation model of {master}")
        pins = model["order"]
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin in pins:
            direction, msb, lsb = model["pins"][pin]
            width = "" if msb is None else f" [{msb}:{lsb}]"
            lines.append(f"  {direction}{width} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {model_name(master)} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def testbench(module, chains, clocks, held, scan_in="scan_in", scan_out="scan_out"):
    indexes = sorted(chains)
    count = len(indexes)
    cycles = max(chains[index]["length"] for index in indexes) + MARGIN
    inputs = port_bits(module, scan_in)
    outputs = port_bits(module, scan_out)
    msb, lsb = module.declared[scan_in][1:]
    width = "" if msb is None else f"[{msb}:{lsb}] "

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = ["// Written by flow/checks/scan_chains.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam real PERIOD = 10.0;")
    lines.append(f"  localparam int INDEX [CHAINS] = {table(indexes)};")
    lines.append(f"  localparam int LENGTH [CHAINS] = {table(chains[index]['length'] for index in indexes)};")
    lines.append(f"  localparam int INVERSIONS [CHAINS] = {table(chains[index]['inversions'] for index in indexes)};")
    lines.append("")
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append(f"  logic {width}{scan_in} = '0;")
    lines.append(f"  wire {width}{scan_out};")
    lines.append("  logic [CHAINS-1:0] stream [CYCLES];")
    lines.append("  logic [31:0] state [CHAINS];")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int unknowns [CHAINS];")
    lines.append("  int first_bad [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("")

    lines.append("  // DESIGN IN SHIFT MODE")
    lines.append(f"  {module.name} dut (")
    connections = []
    for name in module.ports:
        direction = module.declared[name][0]
        if name in clocks or name in (scan_in, scan_out):
            value = name
        elif name in held:
            value = held[name]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // SHIFT")
    lines.append("  // Each chain gets its own xorshift stream. The outputs are sampled at the end of the low")
    lines.append("  // phase, so a chain of N flops returns the bit that went in N cycles before.")
    lines.append("  initial begin")
    lines.append("    automatic bit failed = 1'b0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);")
    lines.append("      mismatches[chain] = 0;")
    lines.append("      unknowns[chain] = 0;")
    lines.append("      first_bad[chain] = -1;")
    lines.append("      checked[chain] = 0;")
    lines.append("    end")
    lines.append("    for (int cycle = 0; cycle <= CYCLES; cycle++) begin")
    lines.append("      #(PERIOD / 2);")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= LENGTH[chain]) begin")
    lines.append(f"          automatic logic seen = {scan_out}[INDEX[chain]];")
    lines.append("          automatic logic expected = stream[cycle - LENGTH[chain]][chain] ^ INVERSIONS[chain][0];")
    lines.append("          checked[chain]++;")
    lines.append("          if (seen !== expected) begin")
    lines.append("            mismatches[chain]++;")
    lines.append("            if ($isunknown(seen)) unknowns[chain]++;")
    lines.append("            if (first_bad[chain] < 0) first_bad[chain] = cycle;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      if (cycle == CYCLES) break;")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        stream[cycle][chain] = state[chain][0];")
    lines.append("        state[chain] ^= state[chain] << 13;")
    lines.append("        state[chain] ^= state[chain] >> 17;")
    lines.append("        state[chain] ^= state[chain] << 5;")
    lines.append(f"        {scan_in}[INDEX[chain]] = stream[cycle][chain];")
    lines.append("      end")
    lines.append("      #(PERIOD / 2);")
    lines.append("      " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    lines.append("      #(PERIOD / 2);")
    lines.append("      " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    lines.append("    end")
    lines.append("")
    lines.append("    // REPORT")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      $display(\"chain %0d length %0d inversions %0d checked %0d: %s\", INDEX[chain], LENGTH[chain],")
    lines.append("               INVERSIONS[chain], checked[chain], mismatches[chain] == 0 ? \"PASS\" : \"FAIL\");")
    lines.append("      if (mismatches[chain] != 0) begin")
    lines.append("        failed = 1'b1;")
    lines.append("        $display(\"FAIL shift: chain %0d gives %0d wrong bits (%0d unknown) of %0d, the first at cycle %0d\",")
    lines.append("                 INDEX[chain], mismatches[chain], unknowns[chain], checked[chain], first_bad[chain]);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    if (failed) begin")
    lines.append("      $display(\"SCAN SHIFT FAIL\");")
    lines.append("      $error(\"scan shift failed\");")
    lines.append("    end else begin")
    lines.append("      $display(\"SCAN SHIFT PASS\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist and write a shift testbench")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--top", help="module of the level, if the netlist holds several")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a hardened partition")
    parser.add_argument("--config", required=True, help="flow settings with SCAN_CHAINS and SCAN_CHAIN_LIMIT")
    parser.add_argument("--models", nargs="+", default=[], help="Verilog models of the cells and macros")
    parser.add_argument("--out", help="folder for the report and the testbench")
    parser.add_argument("--simulate", help="netlist to simulate instead of the traced one")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="input held in shift mode")
    arguments = parser.parse_args()

    failures = Failures()
    try:
        settings = read_settings(arguments.config)
        if "SCAN_CHAIN_LIMIT" not in settings or "SCAN_CHAINS" not in settings:
            raise ParseError(f"{arguments.config} sets no SCAN_CHAINS or SCAN_CHAIN_LIMIT")
        limit = int(settings["SCAN_CHAIN_LIMIT"])
        expected = chain_domains(settings["SCAN_CHAINS"])
        models = read_models(arguments.models)

        # Partitions first, whose chains become segments of the level's
        partitions = {}
        partition_modules = []
        for path in arguments.partition:
            modules = read_netlist(path)
            module = top_module(modules, None)
            partition_modules.extend(modules)
            design = Design(module, models, failures, {})
            chains = trace(design, limit, {})
            for index, chain in chains.items():
                if not chain["complete"]:
                    failures.add("broken", f"{module.name} chain {index} is broken, so the level's chain through it is too")
            partitions[module.name] = {"model": netlist_as_model(module), "chains": chains}
            lengths = ", ".join(str(chain["length"]) for chain in chains.values())
            print(f"{module.name}: {len(chains)} chains of {lengths} flops")

        modules = read_netlist(arguments.netlist)
        module = top_module(modules, arguments.top)
        design = Design(module, models, failures, partitions)
        chains = trace(design, limit, expected)
    except (ParseError, OSError, ValueError) as error:
        failures.add("parse", str(error))
        failures.report()
        print("SCAN CHAINS FAIL")
        return 1

    # REPORT
    lines = [f"{'chain':>5} {'clock':<10} {'length':>6} {'inversions':>10} {'parity':>6}  first and last element"]
    for index, chain in sorted(chains.items()):
        lines.append(f"{index:>5} {str(chain['clock']):<10} {chain['length']:>6} {chain['inversions']:>10} "
                     f"{chain['inversions'] % 2:>6}  {chain['first']} .. {chain['last']}")
    lengths = [chain["length"] for chain in chains.values()]
    flops = sum(lengths)
    lines.append(f"{module.name}: {len(chains)} chains, {flops} flops in them, longest {max(lengths, default=0)}")
    report = "\n".join(lines) + "\n"
    print(report, end="")

    if arguments.out:
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "chains.txt").write_text(report)

    if failures.items:
        failures.report()
        print("SCAN CHAINS FAIL")
        return 1

    # TESTBENCH
    if arguments.out:
        try:
            held = {}
            for word in arguments.hold:
                name, _, value = word.partition("=")
                if name not in module.ports or module.declared[name][0] != "input":
                    raise ParseError(f"{module.name} has no input {name} to hold")
                held[name] = {"0": "1'b0", "1": "1'b1"}.get(value, value)
            clocks = sorted({chain["clock"] for chain in chains.values()})
            for clock in clocks:
                if clock.endswith("(fall)"):
                    raise ParseError(f"chains on the falling edge of {clock} are not simulated")
            simulated = [arguments.simulate or arguments.netlist] + arguments.partition
            netlists = partition_modules + (read_netlist(arguments.simulate) if arguments.simulate else modules)
            masters = {instance.master for item in netlists for instance in item.instances}
            masters -= {item.name for item in netlists}
            (out / "cells.v").write_text(wrappers(masters, models))
            (out / "scan_shift_tb.sv").write_text(testbench(module, chains, clocks, held))
        except (ParseError, OSError) as error:
            failures.add("parse", str(error))
            failures.report()
            print("SCAN CHAINS FAIL")
            return 1
        files = [os.path.abspath(path) for path in arguments.models]
        files += [os.path.abspath(out / "cells.v")]
        files += [os.path.abspath(path) for path in simulated]
        files += [os.path.abspath(out / "scan_shift_tb.sv")]
        (out / "files.f").write_text("\n".join(files) + "\n")

    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
