#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py  Functional patch of a routed netlist
# ==========================================================================

import argparse
import gzip
import hashlib
import os
import random
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

KEYWORDS = ("cell", "pin", "bus", "ff", "latch", "clock_gating", "direction", "function")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.buses = {}
        self.register = False
        self.clock_gate = False
        self.block = False


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ALL", re.sub(r"\b0\b", "NONE", expression))
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"ALL", "NONE"})
    unknown = [name for name in names if name not in pins]
    if unknown:
        raise PatchError(f"function '{text}' names unknown pins {unknown}")
    source = f"lambda ALL, NONE, {', '.join(names) or '_unused'}: ({expression}) & ALL"
    return names, eval(source)


def read_liberty(files, cells):
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = None
        cell_depth = 0
        group = None
        group_depth = 0
        bus = None
        bus_depth = 0
        for line in text.split("\n"):
            stripped = line.lstrip()
            if stripped.startswith(KEYWORDS):
                if cell is None:
                    match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                    if match:
                        cell = Cell(match.group(1))
                        cell_depth = depth
                else:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                    if match:
                        if match.group(1) == "bus":
                            bus = match.group(2)
                            bus_depth = depth
                            group = {"name": bus, "bus": True}
                        elif bus is not None:
                            if group is not None and group.get("bus") and "of" not in group:
                                finish_group(cell, group)
                            group = {"name": match.group(2), "bus": True, "of": bus}
                        else:
                            group = {"name": match.group(2), "bus": False}
                        group_depth = depth
                    elif re.match(r"(ff|ff_bank|latch|latch_bank)\s*\(", stripped):
                        cell.register = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                    elif group is not None:
                        match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                        if match:
                            group["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match:
                            group["function"] = match.group(1)
            if "{" not in line and "}" not in line:
                continue
            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                finish_group(cell, group)
                group = None
            if bus is not None and depth <= bus_depth:
                bus = None
            if cell is not None and depth <= cell_depth:
                finish_cell(cell)
                cells.setdefault(cell.name, cell)
                cell = None


def finish_group(cell, group):
    name = group["name"]
    direction = group.get("direction")
    if group.get("of") is not None or direction is None:
        return
    if group["bus"]:
        cell.buses[name] = direction
        cell.block = cell.block or not cell.register
        return
    if direction == "input":
        cell.inputs.add(name)
    elif direction == "output":
        cell.outputs[name] = group.get("function")


def finish_cell(cell):
    if cell.register or cell.clock_gate:
        return
    if cell.buses or any(function is None for function in cell.outputs.values()):
        cell.block = True


# --------------------------------------------------------------------------
# Verilog
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(/\*.*?\*/)|(//[^\n]*)|(.))", re.S)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        escaped, word, based, number, block_comment, line_comment, other = match.groups()
        if block_comment or line_comment:
            continue
        if escaped:
            result.append(("id", escape(escaped[1:])))
        elif word:
            result.append(("id", word))
        elif based:
            result.append(("const", based))
        elif number:
            result.append(("num", number))
        elif other and not other.isspace():
            result.append(("sym", other))
    return result


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


def read_verilog(path):
    with open(path) as handle:
        items = tokens(handle.read())
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        return items[position + offset] if position + offset < len(items) else ("eof", "")

    def take(expected=None):
        nonlocal position
        item = items[position]
        if expected is not None and item[1] != expected:
            raise PatchError(f"{path}: expected '{expected}', found '{item[1]}'")
        position += 1
        return item

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            result = []
            while True:
                result.extend(expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return result
        if kind == "const":
            take()
            return constant_bits(value)
        if kind == "id":
            take()
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return netlist.bits(value)
        raise PatchError(f"{path}: cannot read expression at '{value}'")

    while peek()[0] != "eof":
        kind, value = take()
        if value == "module":
            netlist.name = take()[1]
            while take()[1] != ";":
                pass
        elif value in ("input", "output", "inout", "wire"):
            vector = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                vector = (high, low)
            while True:
                name = take()[1]
                if vector:
                    netlist.vectors[name] = vector
                if value != "wire":
                    netlist.ports[name] = value
                    netlist.port_order.append(name)
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif value == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise PatchError(f"{path}: assignment of {len(right)} bits to {len(left)}")
            netlist.aliases.extend(zip(left, right))
        elif value == "endmodule":
            break
        elif kind == "id":
            master = value
            name = take()[1]
            take("(")
            connections = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                connections[pin] = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name] = (master, connections)
        else:
            raise PatchError(f"{path}: unexpected '{value}'")
    return netlist


# --------------------------------------------------------------------------
# Design model
# --------------------------------------------------------------------------

SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^scan_out\[")
BUFFER = re.compile(r"^BUF")
INPUT_BUFFER = "BUFx2_ASAP7_75t_R"
OUTPUT_BUFFER = "BUFx2_ASAP7_75t_R"


def register_key(name):
    """Register name without the synthesis type suffix"""
    return name.split("$", 1)[0]


def is_output(cell, pin):
    base = pin.split("[", 1)[0]
    if base in cell.buses:
        return cell.buses[base] == "output"
    return pin in cell.outputs


class Design:
    def __init__(self, netlist, cells, label):
        self.label = label
        self.cells = cells
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(set)
        self.registers = {}
        self.inputs = []
        self.outputs = []
        self.lost = set()
        alias = dict(netlist.aliases)

        def resolve(net):
            seen = 0
            while net in alias:
                net = alias[net]
                seen += 1
                if seen > 100:
                    raise PatchError(f"{label}: assignment loop at {net}")
            return net

        self.port_nets = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                (self.inputs if direction == "input" else self.outputs).append(bit)
                self.port_nets[bit] = resolve(bit)
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise PatchError(f"{label}: instance {name} of unknown master {master}")
            pins = {}
            for pin, nets in connections.items():
                if not nets:
                    continue
                if pin in cell.buses:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = resolve(net)
                elif len(nets) == 1:
                    pins[pin] = resolve(nets[0])
                else:
                    raise PatchError(f"{label}: {name} pin {pin} of {master} takes {len(nets)} bits")
            self.add(name, cell, pins)
        self.input_nets = {self.port_nets[bit]: bit for bit in self.inputs}
        self.output_nets = defaultdict(set)
        for bit in self.outputs:
            self.output_nets[self.port_nets[bit]].add(bit)

    def add(self, name, cell, pins):
        if name in self.masters:
            raise PatchError(f"{self.label}: instance {name} exists already")
        self.masters[name] = cell
        self.pins[name] = {}
        for pin, net in pins.items():
            self.connect(name, pin, net)
        if cell.register:
            self.registers[register_key(name)] = name

    def connect(self, name, pin, net):
        self.disconnect(name, pin)
        if net is None:
            return
        self.pins[name][pin] = net
        if is_output(self.masters[name], pin):
            if net in self.driver:
                raise PatchError(f"{self.label}: net {net} would get a second driver {name}/{pin}")
            self.driver[net] = (name, pin)
        else:
            self.loads[net].add((name, pin))

    def disconnect(self, name, pin):
        net = self.pins[name].pop(pin, None)
        if net is None:
            return
        if self.driver.get(net) == (name, pin):
            del self.driver[net]
        else:
            self.loads[net].discard((name, pin))
            self.lost.add(net)

    def remove(self, name):
        for pin in list(self.pins[name]):
            self.disconnect(name, pin)
        cell = self.masters.pop(name)
        del self.pins[name]
        if cell.register:
            del self.registers[register_key(name)]

    def output_net(self, name):
        cell = self.masters[name]
        nets = [net for pin, net in self.pins[name].items() if is_output(cell, pin)]
        return nets[0] if len(nets) == 1 else None

    def kind(self, name):
        cell = self.masters[name]
        if cell.register:
            return "register"
        if cell.clock_gate:
            return "gate"
        if cell.block:
            return "block"
        return "logic"


# --------------------------------------------------------------------------
# Signatures
# --------------------------------------------------------------------------

# Each leaf takes random words in segments. In the first ones every bit is
# even. In the others the leaves of the base draw a one-density each, or
# all take one high or low density, so that wide AND and OR terms are
# exercised and compared buses often tie in their upper bits. The leaves
# that only the new netlist reads are, by segment, all at rest (registers
# at 0, ports low), one or two at a time set, all set, or all but one or
# two set. These segments show the effect of each new leaf alone, and
# changes are fitted on them.
SEGMENT        = 1024
EVEN_SEGMENTS  = 4
MIXED_SEGMENTS = 12
DENSITIES      = [(1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 16), (15, 16)]
WIDTH          = SEGMENT * (EVEN_SEGMENTS + MIXED_SEGMENTS)
ALL            = (1 << WIDTH) - 1
MIXED          = ALL ^ ((1 << (SEGMENT * EVEN_SEGMENTS)) - 1)


def biased_bits(source, ones, total):
    value = source.getrandbits(SEGMENT)
    for _ in range(total.bit_length() - 2):
        other = source.getrandbits(SEGMENT)
        value = value & other if ones * 2 < total else value | other
    return value


def source_of(key):
    return random.Random(int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little"))


def leaf_word(key):
    source = source_of(key)
    word = 0
    for index in range(EVEN_SEGMENTS + MIXED_SEGMENTS):
        if index < EVEN_SEGMENTS:
            ones, total = (1, 2)
        elif index % 2:
            ones, total = (15, 16) if index % 4 == 1 else (1, 16)
        else:
            ones, total = source.choice(DENSITIES)
        word |= biased_bits(source, ones, total) << (index * SEGMENT)
    return word


def new_leaf_words(keys):
    """Words of the leaves that only the new netlist reads"""
    keys = sorted(keys)
    chooser = source_of("new leaves")
    words = {key: 0 for key in keys}
    for index in range(EVEN_SEGMENTS + MIXED_SEGMENTS):
        shift = index * SEGMENT
        kind = (index - EVEN_SEGMENTS) % 4
        for key in keys:
            if index < EVEN_SEGMENTS:
                active = biased_bits(source_of(f"{key}:{index}"), 1, 2)
            elif kind == 0:
                active = 0
            elif kind == 2:
                active = (1 << SEGMENT) - 1
            else:
                continue
            words[key] |= active << shift
        if index >= EVEN_SEGMENTS and kind in (1, 3) and keys:
            few = {key: 0 for key in keys}
            for bit in range(SEGMENT):
                for _ in range(1 + bit % 2):
                    few[keys[chooser.randrange(len(keys))]] |= 1 << bit
            for key in keys:
                active = few[key] if kind == 1 else ((1 << SEGMENT) - 1) ^ few[key]
                words[key] |= active << shift
    # A register output at rest is QN high
    return {key: (ALL ^ word) if key.endswith(":QN") else word for key, word in words.items()}


def usable(word):
    """Functions that random words tell apart well enough to be matched"""
    ones = word.bit_count()
    return 32 <= ones <= WIDTH - 32


class Simulator:
    def __init__(self, design, functions, new_leaves):
        self.design = design
        self.functions = functions
        self.values = {}
        self.leaf = {}
        self.words = dict(new_leaves)

    def reset(self):
        self.values = {}
        self.leaf = {}

    def leaf_key(self, net):
        design = self.design
        if net in design.driver:
            instance, pin = design.driver[net]
            kind = design.kind(instance)
            if kind == "register":
                return f"register:{register_key(instance)}:{pin}"
            if kind == "gate":
                return f"gate:{instance}"
            if kind == "block":
                return f"block:{instance}:{pin}"
            return None
        if net in design.input_nets:
            return f"port:{design.input_nets[net]}"
        return f"undriven:{net}"

    def word(self, key):
        if key not in self.words:
            self.words[key] = leaf_word(key)
        return self.words[key]

    def function(self, instance, pin):
        master = self.design.masters[instance].name
        if (master, pin) not in self.functions:
            cell = self.design.masters[instance]
            self.functions[(master, pin)] = compile_function(cell.outputs[pin], cell.inputs)
        return self.functions[(master, pin)]

    def evaluate(self, instance, pin, inputs):
        names, function = self.function(instance, pin)
        return function(ALL, 0, *[inputs[name] for name in names]) if names else function(ALL, 0, 0)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = ALL if current == "1'b1" else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.leaf[current] = key
                self.values[current] = self.word(key)
                stack.pop()
                continue
            instance, pin = self.design.driver[current]
            names, _ = self.function(instance, pin)
            connections = self.design.pins[instance]
            missing = []
            for name in names:
                if name not in connections:
                    raise PatchError(f"{self.design.label}: {instance} pin {name} is unconnected")
                if connections[name] not in self.values:
                    missing.append(connections[name])
            if missing:
                if len(stack) > 500000:
                    raise PatchError(f"{self.design.label}: logic loop through {current}")
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(instance, pin, {name: self.values[connections[name]] for name in names})
            stack.pop()
        return self.values[net]


# --------------------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------------------

def endpoint_key(design, instance, pin):
    kind = design.kind(instance)
    if kind == "register":
        return f"register:{register_key(instance)}:{pin}"
    return f"{kind}:{instance}:{pin}"


def endpoints(design, scan_blocks):
    """Every point whose function the patch must keep: register, clock gate
    and block inputs, and output ports"""
    points = {}
    for instance, cell in design.masters.items():
        kind = design.kind(instance)
        if kind == "logic":
            continue
        pins = design.pins[instance]
        names = cell.inputs if kind != "block" else [pin for pin in pins if not is_output(cell, pin)]
        for pin in names:
            if kind in ("register", "gate") and pin in SCAN_PINS:
                continue
            if kind == "block" and scan_blocks and pin.startswith("scan_in["):
                continue
            points[endpoint_key(design, instance, pin)] = pins.get(pin)
    for bit in design.outputs:
        if not SCAN_PORTS.match(bit):
            points[f"port:{bit}"] = design.port_nets[bit]
    return points


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

def scan_master(master):
    match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise PatchError(f"new register master {master} has no scan twin")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


class Patch:
    def __init__(self, base, new, functions, cells, prefix, spare, scan_blocks):
        self.base = base
        self.new = new
        self.cells = cells
        self.prefix = prefix
        self.spare = spare
        self.scan_blocks = scan_blocks
        # Leaves that only the new netlist reads: its new registers and the
        # ports that the base leaves unread
        keys = set()
        for key, instance in new.registers.items():
            if key not in base.registers:
                keys |= {f"register:{key}:{pin}" for pin in new.masters[instance].outputs}
        keys |= {f"port:{bit}" for bit in new.inputs if not base.loads.get(base.port_nets.get(bit))}
        new_leaves = new_leaf_words(keys)
        self.base_sim = Simulator(base, functions, new_leaves)
        self.new_sim = Simulator(new, functions, new_leaves)
        self.operations = []
        self.added = []
        self.removed = []
        self.moved_loads = 0
        self.rewired = []
        self.serial = 0
        self.mapped = {}
        self.index = {}
        self.input_buffers = {}
        self.ties = {}
        self.new_points = endpoints(new, scan_blocks)
        self.forbidden = set()
        self.costs = {}
        self.only = {}
        self.terms = {}
        self.levels = {}
        self.base_registers = set(base.registers)

    # Names ----------------------------------------------------------------

    def name(self, kind):
        self.serial += 1
        return f"{self.prefix}_{kind}_{self.serial}"

    # Edits ----------------------------------------------------------------

    def add_cell(self, master, pins, kind="gate", name=None):
        name = name or self.name(kind)
        self.base.add(name, self.cells[master], pins)
        self.operations.append(("cell", name, master, dict(pins)))
        self.added.append((name, master))
        return name

    def move(self, instance, pin, net):
        self.base.connect(instance, pin, net)
        self.operations.append(("connect", instance, pin, net))

    # Signatures of the patched design --------------------------------------

    def refresh(self):
        self.base_sim.reset()
        self.index = {}
        self.clock = self.clock_nets()
        self.index_points()
        for net in list(self.base.driver) + list(self.base.input_nets):
            if net in self.clock:
                continue
            word = self.base_sim.value(net)
            if usable(word):
                self.index.setdefault(word, []).append(net)

    def clock_nets(self):
        design = self.base
        nets = set()
        for instance in design.masters:
            if design.kind(instance) in ("register", "gate"):
                for pin in ("CLK", "GCLK"):
                    if pin in design.pins[instance]:
                        nets.add(design.pins[instance][pin])
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net not in design.driver:
                continue
            instance, _ = design.driver[net]
            cell = design.masters[instance]
            if design.kind(instance) == "logic" and len(cell.inputs) == 1:
                source = design.pins[instance].get(next(iter(cell.inputs)))
                if source is not None and source not in nets:
                    nets.add(source)
                    pending.append(source)
        return nets

    def rank(self, net):
        """Preference among existing nets of one function: a logic gate's
        output before a buffer's, then the lightest load"""
        driver = self.base.driver.get(net)
        buffered = driver is not None and BUFFER.match(self.base.masters[driver[0]].name) is not None
        return (buffered, len(self.base.loads.get(net, ())), net)

    def existing(self, word):
        nets = [net for net in self.index.get(word, ()) if net not in self.forbidden]
        return min(nets, key=self.rank) if nets else None

    def mismatches(self):
        self.index_points()
        base_points = endpoints(self.base, self.scan_blocks)
        failing = set()
        for point, net in self.new_points.items():
            if point not in base_points:
                raise PatchError(f"endpoint {point} of the new netlist has no place in the patched netlist")
            old = base_points[point]
            if net is None and old is None:
                continue
            if net is None or old is None or self.new_sim.value(net) != self.base_sim.value(old):
                failing.add(point)
        return failing

    # Leaves ----------------------------------------------------------------

    def leaf_net(self, net):
        key = self.new_sim.leaf[net]
        kind, _, rest = key.partition(":")
        if kind == "register":
            name, _, pin = rest.rpartition(":")
            instance = self.base.registers.get(name)
            if instance is None:
                raise PatchError(f"register {name} has no place in the patched netlist")
            found = self.base.pins[instance].get(pin)
            if found is None:
                found = self.name("net")
                self.move(instance, pin, found)
            return found
        if kind == "port":
            return self.input_net(rest)
        if kind == "block":
            instance, _, pin = rest.rpartition(":")
            found = self.base.pins.get(instance, {}).get(pin)
            if found is None:
                raise PatchError(f"block pin {instance}/{pin} is unconnected in the base netlist")
            return found
        if kind == "gate":
            raise PatchError(f"data logic of the new netlist reads the gated clock of {rest}")
        raise PatchError(f"new netlist net {net} has no driver")

    def input_net(self, port):
        if port not in self.base.port_nets:
            raise PatchError(f"input port {port} is missing from the base netlist")
        net = self.base.port_nets[port]
        loads = self.base.loads.get(net, set())
        buffers = [instance for instance, pin in loads if BUFFER.match(self.base.masters[instance].name)]
        if len(loads) == 1 and buffers:
            return self.base.output_net(buffers[0])
        if loads:
            return net
        # A port that the base reads nowhere gets a buffer of its own
        if port not in self.input_buffers:
            output = self.name("net")
            name = self.name("input")
            self.base.add(name, self.cells[INPUT_BUFFER], {"A": net, "Y": output})
            self.operations.append(("input", name, port, output))
            self.added.append((name, INPUT_BUFFER))
            self.input_buffers[port] = output
        return self.input_buffers[port]

    def constant(self, value):
        if value not in self.ties:
            output = self.name("net")
            master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if value else ("TIELOx1_ASAP7_75t_R", "L")
            self.add_cell(master, {pin: output}, "tie")
            self.ties[value] = output
        return self.ties[value]

    # Copy of a cone ---------------------------------------------------------

    def map(self, net, reuse=True):
        """Net of the patched design that carries the function of a net of
        the new netlist, reused where one exists, else copied gate by gate"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped and self.mapped[current] not in self.forbidden:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.mapped[current] = self.constant(current == "1'b1")
                stack.pop()
                continue
            word = self.new_sim.value(current)
            if current in self.new_sim.leaf:
                self.mapped[current] = self.leaf_net(current)
                stack.pop()
                continue
            instance, _ = self.new.driver[current]
            cell = self.new.masters[instance]
            if cell.name.startswith("TIE"):
                self.mapped[current] = self.constant(word == ALL)
                stack.pop()
                continue
            found = self.existing(word) if (reuse or current != net) else None
            if found is not None:
                self.mapped[current] = found
                stack.pop()
                continue
            connections = self.new.pins[instance]
            missing = [connections[pin] for pin in sorted(cell.inputs)
                       if pin in connections and (connections[pin] not in self.mapped
                                                  or self.mapped[connections[pin]] in self.forbidden)]
            if missing:
                stack.extend(missing)
                continue
            pins = {}
            for pin in sorted(cell.inputs):
                if pin not in connections:
                    raise PatchError(f"new netlist: {instance} pin {pin} is unconnected")
                pins[pin] = self.mapped[connections[pin]]
            outputs = {}
            for pin in sorted(cell.outputs):
                if pin in connections:
                    outputs[pin] = self.name("net")
                    pins[pin] = outputs[pin]
            self.add_cell(cell.name, pins)
            for pin, created in outputs.items():
                self.mapped[connections[pin]] = created
                word = self.new_sim.value(connections[pin])
                if usable(word):
                    self.index.setdefault(word, []).append(created)
            stack.pop()
        return self.mapped[net]

    # Values after an edit ---------------------------------------------------

    def cone(self, seeds):
        """Logic instances behind the given ones, in evaluation order"""
        design = self.base
        members = set()
        stack = list(seeds)
        while stack:
            instance = stack.pop()
            if instance in members or instance not in design.masters or design.kind(instance) != "logic":
                continue
            members.add(instance)
            for net in [net for pin, net in design.pins[instance].items() if is_output(design.masters[instance], pin)]:
                stack.extend(load for load, _ in design.loads.get(net, ()))
        waiting = {}
        users = defaultdict(list)
        for instance in members:
            count = 0
            for pin, net in design.pins[instance].items():
                if is_output(design.masters[instance], pin):
                    continue
                driver = design.driver.get(net)
                if driver is not None and driver[0] in members:
                    users[driver[0]].append(instance)
                    count += 1
            waiting[instance] = count
        order = [instance for instance, count in waiting.items() if count == 0]
        for instance in order:
            for user in users[instance]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    order.append(user)
        if len(order) != len(members):
            raise PatchError("logic loop in the patched netlist")
        return order

    def evaluate_cone(self, seeds, held):
        """Values of the nets behind the seeds with the given input pins
        held at words, without touching the design"""
        design = self.base
        values = self.base_sim.values
        local = {}
        for instance in self.cone(seeds):
            cell = design.masters[instance]
            inputs = {}
            for pin in cell.inputs:
                if (instance, pin) in held:
                    inputs[pin] = held[(instance, pin)]
                    continue
                net = design.pins[instance].get(pin)
                inputs[pin] = local[net] if net in local else self.base_sim.value(net)
            for pin, net in design.pins[instance].items():
                if is_output(cell, pin):
                    local[net] = self.base_sim.evaluate(instance, pin, inputs)
        return local

    def settle(self, seeds):
        """Brings the stored values and the index up to date after edits at
        the seed instances"""
        values = self.base_sim.values
        moved = set()
        for net, word in self.evaluate_cone(seeds, {}).items():
            old = values.get(net)
            if old == word:
                continue
            moved.add(net)
            if old is not None and old in self.index and net in self.index[old]:
                self.index[old].remove(net)
                if not self.index[old]:
                    del self.index[old]
            values[net] = word
            if usable(word) and net not in self.clock:
                self.index.setdefault(word, []).append(net)

        # Copies made earlier may have read a net that now carries another
        # function, and are not reused from here on
        if moved:
            self.mapped = {key: net for key, net in self.mapped.items() if net not in moved}
            self.terms = {key: net for key, net in self.terms.items() if net not in moved}

    def score(self, changed):
        """Failing bits fixed and made at the endpoints that the changed
        nets reach, or None where a passing endpoint would fail"""
        fixed = 0
        made = 0
        for net, word in changed.items():
            for point in self.point_nets.get(net, ()):
                if self.new_points[point] is None:
                    continue
                target = self.new_sim.value(self.new_points[point])
                before = target ^ self.base_sim.value(net)
                after = target ^ word
                if before == 0 and after:
                    return None
                fixed += (before & (ALL ^ after)).bit_count()
                made += (after & (ALL ^ before)).bit_count()
        return fixed, made

    @staticmethod
    def gain(score):
        """A change is kept where it fixes bits and makes few new ones, which
        the changes still to come may settle"""
        if score is None:
            return None
        fixed, made = score
        if fixed == 0 or made * 10 > fixed:
            return None
        return fixed - made

    def index_points(self):
        self.point_nets = defaultdict(list)
        self.net_of_point = {}
        for point, net in endpoints(self.base, self.scan_blocks).items():
            if point in self.new_points and net is not None:
                self.point_nets[net].append(point)
                self.net_of_point[point] = net

    # Loads that may take a new function -------------------------------------

    def reach(self, net, allowed):
        """Endpoints that a net reaches through logic, or None where one of
        them is outside the allowed set"""
        found = set()
        seen = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for point in self.point_nets.get(current, ()):
                if point.startswith("port:"):
                    if point not in allowed:
                        return None
                    found.add(point)
            for instance, pin in self.base.loads.get(current, ()):
                if self.base.kind(instance) == "logic":
                    output = self.base.output_net(instance)
                    if output is None:
                        return None
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
                    continue
                if pin in SCAN_PINS:
                    return None
                point = endpoint_key(self.base, instance, pin)
                if point not in allowed:
                    return None
                found.add(point)
        return found

    def movable_loads(self, net, failing):
        loads = []
        for instance, pin in sorted(self.base.loads.get(net, ())):
            if pin in SCAN_PINS or self.base.kind(instance) == "gate" and pin == "CLK":
                continue
            if self.base.kind(instance) == "logic":
                reached = self.reach(self.base.output_net(instance), failing)
            else:
                point = endpoint_key(self.base, instance, pin)
                reached = {point} if point in failing else None
            if reached:
                loads.append((instance, pin))
        return loads

    def apply(self, loads, source):
        for instance, pin in loads:
            self.move(instance, pin, source)
        self.settle([instance for instance, _ in loads])
        self.moved_loads += len(loads)

    # Rewiring to a gate of the new netlist ----------------------------------

    def fanin(self, design, simulator, nets):
        """Logic nets behind the given nets, leaves first"""
        seen = set()
        order = []
        for start in nets:
            if start is None or start in seen:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                simulator.value(net)
                if net in simulator.leaf or net not in design.driver:
                    order.append(net)
                    continue
                instance, _ = design.driver[net]
                stack.append((net, True))
                for pin in design.masters[instance].inputs:
                    source = design.pins[instance].get(pin)
                    if source is not None and source not in seen:
                        stack.append((source, False))
        return order

    def rewire_gates(self, failing):
        """A gate of the new netlist whose function, with one input held,
        is that of an existing net takes over that net's loads"""
        for net in self.fanin(self.new, self.new_sim, [self.new_points[point] for point in sorted(failing)]):
            if not failing:
                break
            if net in self.new_sim.leaf or net in self.mapped:
                continue
            word = self.new_sim.values[net]
            if word in self.index or not usable(word):
                continue
            instance, pin = self.new.driver[net]
            cell = self.new.masters[instance]
            if len(cell.outputs) != 1:
                continue
            connections = self.new.pins[instance]
            inputs = {name: self.new_sim.value(connections[name]) for name in cell.inputs}
            target = None
            for held in sorted(cell.inputs):
                others = [name for name in cell.inputs if name != held]
                if not all(inputs[name] in self.index or connections[name] in self.new_sim.leaf for name in others):
                    continue
                for value in (0, ALL):
                    cofactor = self.new_sim.evaluate(instance, pin, dict(inputs, **{held: value}))
                    if usable(cofactor) and self.existing(cofactor) is not None:
                        target = self.existing(cofactor)
                        break
                if target is not None:
                    break
            if target is None:
                continue
            failing = self.try_rewire(target, word, lambda net=net: self.map(net, reuse=False), failing, net)
        return failing

    def try_rewire(self, target, word, build, failing, label, checked=False):
        loads = self.movable_loads(target, failing)
        if not loads:
            return failing
        seeds = [instance for instance, _ in loads]
        changed = self.evaluate_cone(seeds, {load: word for load in loads})
        if not checked and self.gain(self.score(changed)) is None:
            return failing

        # The new logic may not read the nets behind the moved loads, which
        # would close a loop
        self.forbidden = set(changed)
        source = build()
        self.forbidden = set()
        self.apply(loads, source)
        self.rewired.append((target, label, len(loads)))
        return self.mismatches()

    # Resubstitution at an existing net -----------------------------------------

    def resubstitute(self, failing):
        """An existing net takes a two-input gate of itself and a function
        of the new netlist, found from the values that its moved loads need"""
        fanin = self.fanin(self.new, self.new_sim, [self.new_points[point] for point in sorted(failing)])
        pool = {}
        for net in fanin:
            word = self.new_sim.values[net]
            if usable(word) and (word not in pool or self.cost(net) < self.cost(pool[word])):
                pool[word] = net
        pairs = [net for net in fanin if self.new_only(net) and usable(self.new_sim.values[net])]
        targets = [net for net in self.fanin(self.base, self.base_sim,
                                              [self.point_net(point) for point in sorted(failing)])
                   if net not in self.clock]
        targets.sort(key=self.level)
        for target in targets:
            if not failing:
                break
            loads = self.movable_loads(target, failing)
            if not loads:
                continue
            seeds = [instance for instance, _ in loads]
            low = self.evaluate_cone(seeds, {load: 0 for load in loads})
            high = self.evaluate_cone(seeds, {load: ALL for load in loads})
            allowed_low = ALL
            allowed_high = ALL
            reached = False
            for net in set(low) | set(high):
                for point in self.point_nets.get(net, ()):
                    goal = self.new_sim.value(self.new_points[point])
                    allowed_low &= ALL ^ (goal ^ low.get(net, self.base_sim.value(net)))
                    allowed_high &= ALL ^ (goal ^ high.get(net, self.base_sim.value(net)))
                    reached = True
            if not reached:
                continue
            ones = allowed_high & (ALL ^ allowed_low) & MIXED
            zeros = allowed_low & (ALL ^ allowed_high) & MIXED
            current = self.base_sim.value(target)
            if not usable(current) or current & zeros == 0 and (ALL ^ current) & ones == 0:
                continue
            need = ((current & zeros) | ((ALL ^ current) & ones)).bit_count()
            care = (ones | zeros).bit_count()
            if need < 4:
                continue
            best = None
            for missed, form, terms, result in self.choose(current, ones, zeros, pool, pairs):
                if missed * 4 >= need or missed * 50 > care:
                    break
                score = self.score(self.evaluate_cone(seeds, {load: result for load in loads}))
                if score is None or score[0] <= score[1]:
                    continue
                if best is None or score[0] - score[1] > best[0]:
                    best = (score[0] - score[1], form, terms, result)
            if best is None:
                continue
            _, form, terms, result = best
            def build(form=form, terms=terms, target=target):
                source = self.term(terms)
                if form == "COPY":
                    return source
                output = self.name("net")
                master = "OR2x2_ASAP7_75t_R" if form == "OR" else "AND2x2_ASAP7_75t_R"
                self.add_cell(master, {"A": target, "B": source, "Y": output})
                return output

            failing = self.try_rewire(target, result, build, failing, f"{form.lower()} {terms}", True)
        return failing

    def point_net(self, point):
        return self.net_of_point.get(point)

    def term(self, terms):
        """Net of a gating term: a new netlist net, or the AND of two,
        each maybe inverted; built once and kept"""
        key = tuple(terms)
        if key in self.terms and self.terms[key] not in self.forbidden:
            return self.terms[key]
        sources = []
        for net, inverted in terms:
            source = self.map(net)
            if inverted:
                flipped = self.name("net")
                self.add_cell("INVx1_ASAP7_75t_R", {"A": source, "Y": flipped})
                source = flipped
            sources.append(source)
        if len(sources) == 2:
            joined = self.name("net")
            self.add_cell("AND2x2_ASAP7_75t_R", {"A": sources[0], "B": sources[1], "Y": joined})
            sources = [joined]
        self.terms[key] = sources[0]
        return sources[0]

    def level(self, net):
        """Logic depth of a net of the patched design above the leaves"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            driver = self.base.driver.get(current)
            if driver is None or self.base.kind(driver[0]) != "logic":
                self.levels[current] = 0
                stack.pop()
                continue
            cell = self.base.masters[driver[0]]
            inputs = [self.base.pins[driver[0]].get(pin) for pin in cell.inputs]
            missing = [source for source in inputs if source is not None and source not in self.levels]
            if missing:
                stack.extend(missing)
                continue
            self.levels[current] = 1 + max([self.levels[source] for source in inputs if source is not None] or [0])
            stack.pop()
        return self.levels[net]

    def cost(self, net):
        """Gates that a copy of a new netlist net would add"""
        if net in self.costs:
            return self.costs[net]
        total = 0
        for member in self.fanin(self.new, self.new_sim, [net]):
            if member in self.new_sim.leaf or member not in self.new.driver:
                continue
            if self.new_sim.values[member] not in self.index or member == net:
                total += 1
        self.costs[net] = total
        return total

    def new_only(self, net):
        """Whether a new netlist net reads only registers that the base lacks
        and ports that it leaves unread"""
        if net in self.only:
            return self.only[net]
        result = True
        for member in self.fanin(self.new, self.new_sim, [net]):
            key = self.new_sim.leaf.get(member)
            if key is None:
                continue
            kind, _, rest = key.partition(":")
            if kind == "register" and rest.rpartition(":")[0] in self.base_registers:
                result = False
            elif kind == "port" and self.base.loads.get(self.base.port_nets.get(rest)):
                result = False
            elif kind not in ("register", "port"):
                result = False
        self.only[net] = result
        return result

    def choose(self, current, ones, zeros, pool, pairs):
        """Forms that come closest to the needed values: the existing net
        through OR or AND with a function of the new registers alone, or
        with the AND of two of them, or a new function alone where every
        value is known. Values that the other changes still to come decide
        may disagree, so a few misses are allowed and the gain decides."""
        care = ones | zeros
        allowed = care.bit_count() // 10

        def misses(word):
            return ((word & zeros) | ((ALL ^ word) & ones)).bit_count()

        found = []
        for net in pairs:
            for inverted in (False, True):
                word = self.new_sim.values[net] ^ (ALL if inverted else 0)
                for form, result in (("OR", current | word), ("AND", current & word)):
                    missed = misses(result)
                    if missed <= allowed:
                        found.append((missed, self.cost(net) + inverted, form, [(net, inverted)], result))

        # Pairs of terms, each maybe inverted
        terms = [(net, inverted, self.new_sim.values[net] ^ (ALL if inverted else 0))
                 for net in pairs for inverted in (False, True)]
        for first_index, (first, first_inverted, first_word) in enumerate(terms):
            for second, second_inverted, second_word in terms[first_index + 1:]:
                if second == first:
                    continue
                word = first_word & second_word
                for form, result in (("OR", current | word), ("AND", current & word)):
                    missed = misses(result)
                    if missed <= allowed:
                        cost = self.cost(first) + self.cost(second) + 1 + first_inverted + second_inverted
                        found.append((missed, cost, form, [(first, first_inverted), (second, second_inverted)], result))
        if care == MIXED:
            for word, net in pool.items():
                for inverted in (False, True):
                    result = word ^ (ALL if inverted else 0)
                    if result & MIXED == ones:
                        found.append((0, self.cost(net) + inverted, "COPY", [(net, inverted)], result))
        found.sort(key=lambda item: (item[0], item[1]))
        return [(missed, form, terms, result) for missed, _, form, terms, result in found[:24]]

    # Whole patch -------------------------------------------------------------

    def run(self, rectify=True):
        new = self.new

        # New registers, with their outputs in place for the logic to read
        for key, instance in sorted(new.registers.items()):
            if key in self.base.registers:
                continue
            cell = new.masters[instance]
            clock = new.pins[instance].get("CLK")
            if clock is None:
                raise PatchError(f"new register {instance} has no clock")
            master = scan_master(cell.name)
            outputs = {pin: self.name("net") for pin in cell.outputs if pin in new.pins[instance]}
            source_kind, source = self.clock_source(clock)
            if source_kind == "port":
                clock_net = self.base.port_nets[source]
            elif source in self.base.masters:
                clock_net = self.base.pins[source]["GCLK"]
            else:
                raise PatchError(f"clock gate {source} of new register {instance} is missing from the base netlist")

            # The layout puts the clock pin on a leaf of that clock
            self.base.add(instance, self.cells[master], dict(outputs, CLK=clock_net))
            self.operations.append(("register", instance, master, outputs, (source_kind, source)))
            self.added.append((instance, master))
        self.refresh()
        failing = self.mismatches()
        self.changed = sorted(failing)
        self.converged = not failing

        while failing and rectify:
            before = len(self.rewired)
            failing = self.rewire_gates(failing)
            failing = self.resubstitute(failing)
            if len(self.rewired) == before:
                break
        self.converged = not failing

        # The rest by copies of the new netlist's cones
        for point in sorted(failing):
            kind, _, rest = point.partition(":")
            net = self.new_points[point]
            if kind == "port":
                self.drive_output(rest, self.map(net))
                continue
            owner, _, pin = rest.rpartition(":")
            if pin == "CLK" or kind == "block" and "clk" in pin.lower():
                raise PatchError(f"the clock of {owner} changed, and the clock tree is frozen")
            instance = self.base.registers[owner] if kind == "register" else owner
            self.move(instance, pin, self.map(net) if net is not None else None)
        # Registers take the new netlist's names where synthesis gave them
        # another suffix, so that the proofs pair them by name
        for key, instance in new.registers.items():
            base_name = self.base.registers.get(key)
            if base_name is not None and base_name != instance:
                self.operations.append(("rename", base_name, instance))
        self.sweep()
        self.refresh()
        failing = self.mismatches()
        if failing:
            raise PatchError(f"{len(failing)} endpoints still differ after the patch, first {sorted(failing)[0]}")

    def clock_source(self, net):
        """Port or clock gate that a clock net of the new netlist comes from"""
        new = self.new
        while True:
            self.new_sim.value(net)
            key = self.new_sim.leaf.get(net)
            if key is not None:
                break
            instance, _ = new.driver[net]
            cell = new.masters[instance]
            if len(cell.inputs) != 1 or not BUFFER.match(cell.name):
                raise PatchError(f"new netlist: clock net {net} passes logic at {instance}")
            net = new.pins[instance][next(iter(cell.inputs))]
        kind, _, rest = key.partition(":")
        if kind not in ("port", "gate"):
            raise PatchError(f"new netlist: clock net {net} comes from {key}")
        return (kind, rest)

    def drive_output(self, port, source):
        net = self.base.port_nets[port]
        loads = self.base.loads.get(net, set())
        driver = self.base.driver.get(net)
        if loads:
            raise PatchError(f"output port {port} also feeds logic in the base netlist")
        if driver is not None:
            instance, pin = driver
            cell = self.base.masters[instance]
            if BUFFER.match(cell.name) and len(self.base.output_nets[net]) == 1:
                self.move(instance, "A", source)
                return
            self.move(instance, pin, None)
            if not any(is_output(cell, other) for other in self.base.pins[instance]):
                self.removed.append((instance, cell.name))
                self.operations.append(("remove", instance))
                self.base.remove(instance)
        self.add_cell(OUTPUT_BUFFER, {"A": source, "Y": net}, "output")

    def sweep(self):
        """Removes the old logic left without a load"""
        pending = sorted(self.base.lost)
        while pending:
            net = pending.pop()
            if net not in self.base.driver or self.base.loads.get(net) or net in self.base.output_nets:
                continue
            instance, _ = self.base.driver[net]
            if self.base.kind(instance) != "logic" or self.spare.match(instance):
                continue
            cell = self.base.masters[instance]
            outputs = [self.base.pins[instance].get(pin) for pin in cell.outputs]
            if any(output is not None and (self.base.loads.get(output) or output in self.base.output_nets)
                   for output in outputs):
                continue
            inputs = [self.base.pins[instance].get(pin) for pin in cell.inputs]
            if instance in {name for name, _ in self.added}:
                self.added = [(name, master) for name, master in self.added if name != instance]
                self.operations = [operation for operation in self.operations if operation[1] != instance]
            else:
                self.removed.append((instance, cell.name))
                self.operations.append(("remove", instance))
            self.base.remove(instance)
            pending.extend(net for net in inputs if net is not None)


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

def braced(value):
    return "{" + value + "}"


def pin_list(pins):
    return braced(" ".join(f"{pin} {braced(net)}" for pin, net in sorted(pins.items())))


def write_patch(path, patch, sources):
    lines = ["# Generated by scripts/eco_patch.py from", f"# {sources[0]} and {sources[1]}", ""]
    for operation in patch.operations:
        kind = operation[0]
        if kind == "register":
            _, name, master, outputs, (source_kind, source) = operation
            lines.append(f"eco_register {braced(name)} {master} {pin_list(outputs)} {source_kind} {braced(source)}")
        elif kind == "cell":
            _, name, master, pins = operation
            lines.append(f"eco_cell {braced(name)} {master} {pin_list(pins)}")
        elif kind == "connect":
            _, name, pin, net = operation
            lines.append(f"eco_connect {braced(name)} {pin} {braced(net or '')}")
        elif kind == "input":
            _, name, port, output = operation
            lines.append(f"eco_input_buffer {braced(name)} {INPUT_BUFFER} {braced(port)} {braced(output)}")
        elif kind == "remove":
            lines.append(f"eco_remove {braced(operation[1])}")
        elif kind == "rename":
            lines.append(f"eco_rename {braced(operation[1])} {braced(operation[2])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(path, patch, sources):
    added = defaultdict(int)
    for _, master in patch.added:
        added[master] += 1
    removed = defaultdict(int)
    for _, master in patch.removed:
        removed[master] += 1
    registers = [operation for operation in patch.operations if operation[0] == "register"]
    rows = [
        ("base netlist", sources[0]),
        ("new netlist", sources[1]),
        ("endpoints compared", len(patch.new_points)),
        ("endpoints changed", len(patch.changed)),
        ("registers added", len(registers)),
        ("cells added", len(patch.added)),
        ("cells removed", len(patch.removed)),
        ("nets rewired", len(patch.rewired)),
        ("loads moved", patch.moved_loads),
    ]
    with open(path, "w") as handle:
        for label, value in rows:
            handle.write(f"{label:22s} {value}\n")
        handle.write("\n")
        for point in patch.changed:
            handle.write(f"changed   {point}\n")
        for target, label, loads in patch.rewired:
            handle.write(f"rewired   {target} ({loads} loads) to {label}\n")
        for operation in registers:
            handle.write(f"register  {operation[1]} {operation[2]} on {operation[4][0]} {operation[4][1]}\n")
        for master in sorted(added):
            handle.write(f"added     {master:28s} {added[master]}\n")
        for master in sorted(removed):
            handle.write(f"removed   {master:28s} {removed[master]}\n")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def check_interfaces(base, new, spare):
    for bit in new.inputs:
        if bit not in base.inputs:
            raise PatchError(f"input {bit} is missing from the base netlist")
    for bit in new.outputs:
        if bit not in base.outputs:
            raise PatchError(f"output {bit} is missing from the base netlist")
    for bit in base.inputs + base.outputs:
        if bit not in new.port_nets:
            raise PatchError(f"port {bit} is missing from the new netlist")
    for instance in base.masters:
        kind = base.kind(instance)
        if kind == "register" and register_key(instance) not in new.registers and not spare.match(instance):
            raise PatchError(f"register {instance} of the base is missing from the new netlist")
        if kind in ("gate", "block") and instance not in new.masters:
            raise PatchError(f"{kind} {instance} of the base is missing from the new netlist")
    for instance in new.masters:
        kind = new.kind(instance)
        if kind == "gate" and instance not in base.masters:
            raise PatchError(f"clock gate {instance} is new, and the clock tree is frozen")
        if kind == "block" and (instance not in base.masters or base.masters[instance].name != new.masters[instance].name):
            raise PatchError(f"block {instance} is missing or differs in the base netlist")


def main():
    # Set order steers the choice among equal rewirings, so the hash seed is
    # fixed and the patch comes out the same on every call
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.environ["PYTHONHASHSEED"] = "0"
        os.execv(sys.executable, [sys.executable] + sys.argv)

    parser = argparse.ArgumentParser(description="Patch of a routed netlist towards a new synthesis")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--spares", default="spare_*", help="base cells that the new netlist lacks by design")
    parser.add_argument("--scan-blocks", action="store_true", help="leave block scan inputs out of the comparison")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    read_liberty(arguments.liberty, cells)
    base = Design(read_verilog(arguments.base), cells, "base")
    new = Design(read_verilog(arguments.new), cells, "new")
    spare = re.compile("^" + re.escape(arguments.spares).replace("\\*", ".*") + "$")
    check_interfaces(base, new, spare)

    patch = Patch(base, new, {}, cells, arguments.prefix, spare, arguments.scan_blocks)
    patch.run()

    # Where rewiring left endpoints to the copies, a patch of copies alone
    # may come out smaller, and the smaller one is kept
    if not patch.converged:
        base = Design(read_verilog(arguments.base), cells, "base")
        new = Design(read_verilog(arguments.new), cells, "new")
        copied = Patch(base, new, {}, cells, arguments.prefix, spare, arguments.scan_blocks)
        copied.run(rectify=False)
        if len(copied.added) + len(copied.removed) < len(patch.added) + len(patch.removed):
            patch = copied
    sources = (arguments.base, arguments.new)
    write_patch(arguments.patch, patch, sources)
    write_report(arguments.report, patch, sources)
    print(f"eco_patch: {len(patch.changed)} endpoints changed, {len(patch.rewired)} nets rewired, "
          f"{len(patch.added)} cells added, {len(patch.removed)} removed")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        sys.exit(1)
