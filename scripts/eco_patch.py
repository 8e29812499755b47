#!/usr/bin/env python3
import argparse
import itertools
import json
import random
import re
import sys
import time
from collections import Counter, defaultdict


class PatchError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]')
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]")
SCAN_SIGNALS = {"test_scan_in", "test_scan_in_inverted", "test_scan_enable", "test_scan_enable_inverted"}


def read_groups(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            position += 1
        elif following == ":":
            stack[-1]["attributes"][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"type": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            position += 1
        else:
            position += 1
    return root


def function_source(text):
    tokens = FUNCTION_TOKEN.findall(text) + [""]
    variables = []
    for token in tokens:
        if token not in ("", "0", "1") and re.match(r"[A-Za-z_]", token) and token not in variables:
            variables.append(token)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while tokens[position] in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while tokens[position] == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction():
        terms = [negation()]
        while tokens[position] in ("*", "&") or tokens[position] not in ("", ")", "+", "|", "^", "'"):
            if tokens[position] in ("*", "&"):
                take()
            terms.append(negation())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def negation():
        if tokens[position] == "!":
            take()
            return f"(M ^ {negation()})"
        operand = primary()
        while tokens[position] == "'":
            take()
            operand = f"(M ^ {operand})"
        return operand

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced Liberty function: {text}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token in variables:
            return f"p[{variables.index(token)}]"
        raise PatchError(f"cannot read Liberty function: {text}")

    source = disjunction()
    if tokens[position] != "":
        raise PatchError(f"cannot read Liberty function: {text}")
    return source, variables


COMPILED = {}


def compile_source(source):
    if source not in COMPILED:
        COMPILED[source] = eval("lambda M, p: " + source)
    return COMPILED[source]


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clock_pins = set()
        self.test_pins = set()
        self.enable_pins = []
        self.test_next_state = None
        self.state = ("IQ", "IQN")
        self.area = 0.0
        self.usable = True


def read_library(paths):
    library = {}
    for path in paths:
        for top in read_groups(path)["groups"]:
            for group in top["groups"]:
                if group["type"] != "cell" or any(item["type"] == "bus" for item in group["groups"]):
                    continue
                cell = Cell(group["args"][0])
                attributes = group["attributes"]
                cell.area = float(attributes.get("area", 0))
                cell.usable = attributes.get("dont_use", "false") != "true"
                for item in group["groups"]:
                    if item["type"] == "pin":
                        pin_attributes = item["attributes"]
                        for pin in item["args"]:
                            direction = pin_attributes.get("direction")
                            if direction == "output":
                                cell.outputs[pin] = pin_attributes.get("function") or pin_attributes.get("state_function")
                            elif direction == "input":
                                cell.inputs.append(pin)
                            if pin_attributes.get("clock") == "true" or pin_attributes.get("clock_gate_clock_pin") == "true":
                                cell.clock_pins.add(pin)
                            if pin_attributes.get("clock_gate_enable_pin") == "true":
                                cell.enable_pins.append(pin)
                            if pin_attributes.get("clock_gate_test_pin") == "true":
                                cell.enable_pins.append(pin)
                                cell.test_pins.add(pin)
                    elif item["type"] == "ff":
                        cell.kind = "flop"
                        cell.next_state = item["attributes"].get("next_state")
                        cell.clear = item["attributes"].get("clear")
                        cell.preset = item["attributes"].get("preset")
                        clocked_on = item["attributes"].get("clocked_on", "")
                        cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", clocked_on))
                        cell.state = item["args"]
                    elif item["type"] in ("latch", "ff_bank", "latch_bank", "statetable") and cell.kind == "comb":
                        cell.kind = "box"
                    elif item["type"] == "test_cell":
                        for test_item in item["groups"]:
                            if test_item["type"] == "pin":
                                if test_item["attributes"].get("signal_type") in SCAN_SIGNALS:
                                    cell.test_pins.update(test_item["args"])
                            elif test_item["type"] == "ff":
                                cell.test_next_state = test_item["attributes"].get("next_state")
                if "clock_gating_integrated_cell" in attributes:
                    cell.kind = "gate"
                if not cell.outputs:
                    cell.kind = "none"
                elif cell.kind == "comb" and not all(cell.outputs.values()):
                    cell.kind = "box"
                library[cell.name] = cell
    return library


def scan_twin(library, master):
    cell = library[master]
    pins = set(cell.inputs) | set(cell.outputs)
    twins = []
    for other in library.values():
        if other.test_next_state is None or other.name == master:
            continue
        if set(other.inputs) | set(other.outputs) == pins | other.test_pins and other.test_next_state == cell.next_state \
                and other.clear == cell.clear and other.preset == cell.preset:
            suffix = other.name.rsplit("_", 1)[-1] == master.rsplit("_", 1)[-1]
            twins.append((not suffix, other.area, other.name))
    return min(twins)[2] if twins else None


def smallest_cell(library, inputs, mask, value):
    choices = []
    for cell in library.values():
        if cell.kind != "comb" or len(cell.outputs) != 1 or not cell.usable:
            continue
        output, function = next(iter(cell.outputs.items()))
        source, variables = function_source(function)
        if len(variables) != len(inputs):
            continue
        for order in itertools.permutations(variables):
            if compile_source(source)(mask, [inputs[order.index(variable)] for variable in variables]) == value:
                choices.append((cell.area, cell.name, order, output))
                break
    if not choices:
        raise PatchError(f"the library has no usable cell with {len(inputs)} inputs giving {value:b}")
    return min(choices)[1:]


# VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class Instance:
    __slots__ = ("master", "pins")

    def __init__(self, master, pins):
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.buses = {}
        self.instances = {}
        self.assigns = []

    def copy(self):
        other = Netlist()
        other.module = self.module
        other.ports = self.ports
        other.buses = self.buses
        other.instances = dict(self.instances)
        other.assigns = self.assigns
        return other

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
        self.path = path
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword == "module":
                if self.module is not None:
                    raise PatchError(f"{path}: more than one module, a flat netlist is expected")
                self.module = self.name(self.take())
                self.header()
            elif keyword in DIRECTIONS:
                self.declare(keyword)
            elif keyword in ("wire", "tri", "reg", "supply0", "supply1"):
                self.declare(None)
            elif keyword == "assign":
                self.assign()
            elif keyword not in ("endmodule", ";"):
                self.instance(keyword)
        del self.tokens
        return self

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self, offset=0):
        position = self.position + offset
        return self.tokens[position] if position < len(self.tokens) else ""

    def expect(self, token):
        found = self.take()
        if found != token:
            raise PatchError(f"{self.path}: expected '{token}' but found '{found}' near token {self.position}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def skip_parameters(self):
        self.expect("#")
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def bus_range(self):
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return high, low

    def bits(self, name):
        if name not in self.buses:
            return [name]
        high, low = self.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def header(self):
        if self.peek() == "#":
            self.skip_parameters()
        self.expect("(")
        direction = None
        width = None
        while self.peek() != ")":
            token = self.take()
            if token in DIRECTIONS:
                direction = token
                width = None
            elif token == "[":
                width = self.bus_range()
            elif token not in (",", "wire", "reg", "logic", "signed") and direction:
                self.add_port(self.name(token), direction, width)
        self.take()
        self.expect(";")

    def add_port(self, name, direction, width):
        if width:
            self.buses[name] = width
        self.ports.extend((bit, direction) for bit in self.bits(name))

    def declare(self, direction):
        width = None
        while True:
            token = self.take()
            if token == ";":
                return
            if token == "[":
                width = self.bus_range()
            elif token == "=":
                self.assigns.extend(zip(self.bits(name), self.expression()))
            elif token not in (",", "wire", "reg", "signed"):
                name = self.name(token)
                if direction:
                    self.add_port(name, direction, width)
                elif width:
                    self.buses[name] = width

    def assign(self):
        while True:
            targets = self.expression()
            self.expect("=")
            sources = self.expression()
            if len(targets) != len(sources):
                raise PatchError(f"{self.path}: assign of {len(sources)} bits to {len(targets)}")
            self.assigns.extend(zip(targets, sources))
            if self.take() == ";":
                return

    def expression(self):
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression()
                self.expect("}")
                return inner * count
            items = []
            while True:
                items.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return items
                if separator != ",":
                    raise PatchError(f"{self.path}: expected ',' in a concatenation near token {self.position}")
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            digits = re.sub(r"[xXzZ?]", "0", value.lstrip("sS")[1:].replace("_", ""))
            width = int(size) if size else 32
            number = int(digits, base)
            return ["1'b1" if number >> index & 1 else "1'b0" for index in range(width - 1, -1, -1)]
        if token.isdigit():
            number = int(token)
            return ["1'b1" if number >> index & 1 else "1'b0" for index in range(31, -1, -1)]
        name = self.name(token)
        if self.peek() != "[":
            return self.bits(name)
        self.take()
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            second = int(self.take())
            self.expect("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.expect("]")
        return [f"{name}[{first}]"]

    def instance(self, master):
        if self.peek() == "#":
            self.skip_parameters()
        name = self.name(self.take())
        if name in self.instances:
            raise PatchError(f"{self.path}: instance {name} appears twice")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise PatchError(f"{self.path}: instance {name} connects by position")
            pin = self.take()
            self.expect("(")
            if self.peek() == ")":
                self.take()
                continue
            bits = self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.take()
        self.expect(";")
        self.instances[name] = Instance(master, pins)


# SIMULATION MODEL
class Model:
    def __init__(self, netlist, library, held, ignored=()):
        self.netlist = netlist
        self.library = library
        self.names = ["1'b0", "1'b1"]
        self.index = {"1'b0": 0, "1'b1": 1}
        self.driver = {0: ("", "1'b0"), 1: ("", "1'b1")}
        self.loads = defaultdict(list)
        self.gates = []
        self.gate_of = {}
        self.repeater = {}
        self.sources = []
        self.source_of = {}
        self.observed = {}
        self.observed_pins = {}
        self.kind = {}

        # Pin directions
        boxes = []
        for name, instance in netlist.instances.items():
            cell = library.get(instance.master)
            if cell is None:
                self.kind[name] = "box"
                boxes.append(name)
                continue
            self.kind[name] = cell.kind
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.drive(self.net(net), name, pin)
                elif pin in cell.inputs:
                    self.loads[self.net(net)].append((name, pin))
        for bit, direction in netlist.ports:
            if direction == "input":
                self.drive(self.net(bit), "", bit)
            else:
                self.loads[self.net(bit)].append(("", bit))
        for target, source in netlist.assigns:
            self.drive(self.net(target), "", "assign")
            self.loads[self.net(source)].append(("", "assign"))

        # Macros have no Liberty model here, so a macro pin is an output when nothing else drives its net
        self.box_outputs = defaultdict(list)
        for name in boxes:
            for pin, net in netlist.instances[name].pins.items():
                identifier = self.net(net)
                if identifier in self.driver:
                    self.loads[identifier].append((name, pin))
                else:
                    self.drive(identifier, name, pin)
                    self.box_outputs[name].append(pin)

        # Gates, sources and observation points
        identity = compile_source("p[0]")
        for target, source in netlist.assigns:
            self.add_gate(self.index[target], identity, [self.index[source]], "", "buffer")
        for bit, direction in netlist.ports:
            if direction == "input":
                key = None if bit.split("[")[0] in held else f"port:{bit}"
                self.add_source(self.index[bit], key, identity)
            elif bit.split("[")[0] not in ignored:
                self.observe(f"output:{bit}", identity, [self.index[bit]], [("", bit)])
        for name, instance in netlist.instances.items():
            kind = self.kind[name]
            pins = instance.pins
            if kind == "box":
                for pin, net in pins.items():
                    if pin in self.box_outputs[name]:
                        self.add_source(self.index[net], f"box:{name}/{pin}", identity)
                    else:
                        self.observe(f"input:{name}/{pin}", identity, [self.index[net]], [(name, pin)])
                continue
            cell = library[instance.master]
            if kind == "comb":
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        source, variables = function_source(function)
                        inputs = [self.net(pins.get(variable, "1'b0")) for variable in variables]
                        self.add_gate(self.index[pins[pin]], compile_source(source), inputs, name,
                                      self.classify(source, variables))
            elif kind == "flop":
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        source, variables = function_source(function)
                        order = {cell.state[0]: "p[0]", cell.state[1]: "p[1]"}
                        source = re.sub(r"p\[(\d+)\]", lambda match: order[variables[int(match.group(1))]], source)
                        self.add_source(self.index[pins[pin]], f"reg:{name}", compile_source(source))
                for label, function in (("next", cell.next_state), ("clear", cell.clear), ("preset", cell.preset)):
                    if function:
                        self.observe_function(f"{label}:{name}", function, pins, name, cell)
            elif kind == "gate":
                for pin in cell.outputs:
                    if pin in pins:
                        self.add_source(self.index[pins[pin]], f"gate:{name}", identity)
                self.observe_function(f"enable:{name}", "+".join(cell.enable_pins), pins, name, cell)

        # Topological order
        self.fanout = defaultdict(list)
        waiting = []
        for gate, (output, function, inputs, name) in enumerate(self.gates):
            count = 0
            for net in set(inputs):
                self.fanout[net].append(gate)
                count += net in self.gate_of
            waiting.append(count)
        ready = [gate for gate, count in enumerate(waiting) if count == 0]
        self.order = []
        while ready:
            gate = ready.pop()
            self.order.append(gate)
            for successor in self.fanout[self.gates[gate][0]]:
                waiting[successor] -= 1
                if waiting[successor] == 0:
                    ready.append(successor)
        if len(self.order) != len(self.gates):
            looped = [self.gates[gate][3] for gate, count in enumerate(waiting) if count][:5]
            raise PatchError(f"combinational loop through {', '.join(looped)}")
        self.position = {gate: place for place, gate in enumerate(self.order)}
        self.observers = defaultdict(list)
        for key, (function, inputs) in self.observed.items():
            for net in set(inputs):
                self.observers[net].append(key)
        self.undriven = [self.names[net] for net in self.loads if net not in self.driver]

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def drive(self, net, name, pin):
        if net in self.driver:
            first = self.driver[net]
            raise PatchError(f"net {self.names[net]} has two drivers: {first[0]}/{first[1]} and {name}/{pin}")
        self.driver[net] = (name, pin)

    @staticmethod
    def classify(source, variables):
        if len(variables) != 1:
            return None
        value = compile_source(source)(3, [1])
        return {1: "buffer", 2: "inverter"}.get(value)

    def add_gate(self, output, function, inputs, name, repeater):
        self.gate_of[output] = len(self.gates)
        self.repeater[len(self.gates)] = repeater
        self.gates.append((output, function, inputs, name))

    def add_source(self, output, key, function):
        self.source_of[output] = key
        self.sources.append((output, key, function))

    def observe(self, key, function, inputs, pins):
        self.observed[key] = (function, inputs)
        self.observed_pins[key] = pins

    def observe_function(self, key, function, pins, name, cell):
        source, variables = function_source(function)
        inputs = [self.net(pins.get(variable, "1'b0")) for variable in variables]
        functional = [(name, variable) for variable in variables if variable not in cell.test_pins and variable in pins]
        self.observe(key, compile_source(source), inputs, functional)

    def simulate(self, patterns):
        mask = patterns.mask
        values = [0] * len(self.names)
        values[1] = mask
        for output, key, function in self.sources:
            variable = patterns.value(key)
            values[output] = function(mask, (variable, mask ^ variable))
        for gate in self.order:
            output, function, inputs, name = self.gates[gate]
            values[output] = function(mask, [values[net] for net in inputs])
        return values

    def outcomes(self, values, mask, keys=None):
        keys = self.observed if keys is None else keys
        return {key: self.observed[key][0](mask, [values[net] for net in self.observed[key][1]]) for key in keys}

    def functional_loads(self, net):
        loads = []
        for name, pin in self.loads.get(net, []):
            if name == "":
                loads.append((name, pin))
            elif self.kind[name] != "none":
                cell = self.library.get(self.netlist.instances[name].master)
                if cell is None or pin not in cell.test_pins:
                    loads.append((name, pin))
        return loads


# PATTERNS
class Patterns:
    def __init__(self, count, seed, neutral, focus=0, sources=()):
        self.random_count = count
        self.count = count + (focus if sources else 0)
        self.mask = (1 << self.count) - 1
        self.seed = seed
        self.neutral = neutral
        self.held_at_zero = random.Random(f"{seed}/neutral").getrandbits(count)
        self.cache = {}

        # Biased segments reach wide decodes that uniform patterns almost never hit
        segment = count // 8
        self.segments = [((1 << segment) - 1) << (segment * index) for index in range(8)]
        self.segments[-1] |= ((1 << count) - 1) ^ sum(self.segments)

        # A change deep in a control path shows on few random patterns (the retire test on about one
        # in 5,000), so copies of the patterns that show a difference, each with one variable in 16
        # flipped, exercise it far more often
        self.copies = defaultdict(int)
        for offset in range(self.count - count):
            self.copies[sources[offset % len(sources)]] |= 1 << (count + offset)

    def value(self, key):
        if key is None:
            return 0
        if key not in self.cache:
            generator = random.Random(f"{self.seed}/{key}")
            words = [generator.getrandbits(self.random_count) for _ in range(4)]
            mixes = [words[0], words[1], words[2], words[0] & words[1], words[0] | words[1],
                     words[0] & words[1] & words[2] & words[3], words[0] | words[1] | words[2] | words[3], words[3]]
            value = 0
            for segment, mix in zip(self.segments, mixes):
                value |= segment & mix
            if self.neutral and key.startswith("reg:") and self.neutral.search(key[4:]):
                value &= ~self.held_at_zero
            if self.copies:
                focus = self.count - self.random_count
                flips = generator.getrandbits(focus)
                for _ in range(3):
                    flips &= generator.getrandbits(focus)
                bits = bin(value)[:1:-1]
                copied = 0
                for source, targets in self.copies.items():
                    if source < len(bits) and bits[source] == "1":
                        copied |= targets
                value |= copied ^ (flips << self.random_count)
            self.cache[key] = value
        return self.cache[key]


def union(values):
    result = 0
    for value in values:
        result |= value
    return result


def select_patterns(base, revised, seed, arguments, neutral):
    plain = Patterns(arguments.patterns, seed, neutral)
    keys = sorted(set(base.observed) & set(revised.observed))
    base_outcomes = base.outcomes(base.simulate(plain), plain.mask, keys)
    revised_outcomes = revised.outcomes(revised.simulate(plain), plain.mask, keys)
    sources = set()
    for key in keys:
        difference = base_outcomes[key] ^ revised_outcomes[key]
        for _ in range(8):
            if not difference:
                break
            lowest = difference & -difference
            sources.add(lowest.bit_length() - 1)
            difference ^= lowest
    sources = sorted(sources)
    sources = sources[::len(sources) // 256 + 1]
    return Patterns(arguments.patterns, seed, neutral, arguments.focus, sources)


def mismatches(base_outcomes, revised_outcomes, keys):
    return {key for key in keys if base_outcomes[key] != revised_outcomes[key]}


def fan_in(model, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in model.gate_of:
            stack.extend(model.gates[model.gate_of[net]][2])
    return seen


def signature_table(model, values, prefix):
    # Logic outputs with loads come before repeater outputs, unloaded nets and new nets
    table = {}
    ranked = []
    for net in model.driver:
        gate = model.gate_of.get(net)
        repeated = gate is not None and model.repeater[gate] is not None
        ranked.append((repeated, not model.functional_loads(net), model.names[net].startswith(prefix), model.names[net], net))
    for *rank, net in sorted(ranked):
        if net > 1:
            table.setdefault(values[net], net)
    return table


def best_gate_fix(before, after, mask, options):
    can_or = before & ~after == 0
    can_and = after & ~before == 0
    best = None
    if not (can_or or can_and):
        return best
    for signature, cost, handle in options:
        for inverted in (False, True):
            value = mask ^ signature if inverted else signature
            if can_or and value & ~after == 0 and after & ~before & ~value == 0:
                kind = "or"
            elif can_and and after & ~value == 0 and value & before & ~after == 0:
                kind = "and"
            else:
                continue
            option = (cost() + 1, kind + " inverted" if inverted else kind, handle)
            if best is None or option[0] < best[0]:
                best = option
    return best


def tree_leaves(model, root):
    leaves = []
    stack = [(model.index[root], False)]
    while stack:
        net, inverted = stack.pop()
        branches = [gate for gate in model.fanout.get(net, []) if model.repeater[gate] and model.gates[gate][3]]
        stack.extend((model.gates[gate][0], inverted ^ (model.repeater[gate] == "inverter")) for gate in branches)
        if len(branches) < len(model.functional_loads(net)) and not inverted:
            leaves.append(model.names[net])
    return sorted(leaves)


def buffer_chain_head(model, name, pin):
    # Hold and repair buffers stay in front of the pin, so a move lands on the head of its buffer chain
    instances = model.netlist.instances
    net = model.index[instances[name].pins[pin]] if name else model.index[pin]
    while net in model.gate_of and model.repeater[model.gate_of[net]] == "buffer" \
            and len(model.functional_loads(net)) == 1 and model.gates[model.gate_of[net]][3]:
        gate = model.gate_of[net]
        name = model.gates[gate][3]
        pin = model.library[instances[name].master].inputs[0]
        net = model.gates[gate][2][0]
    return name, pin, net


# PATCH BUILDER
class Builder:
    def __init__(self, revised, revised_values, library, prefix, register_outputs):
        self.revised = revised
        self.revised_values = revised_values
        self.prefix = prefix
        self.register_outputs = register_outputs
        self.cells = []
        self.nets = []
        self.built = {}
        self.inverted = {}
        self.ties = {}
        self.purpose = ""
        self.kinds = {}
        for kind, inputs, mask, value in (("inverter", [1], 3, 2), ("or", [3, 5], 15, 7), ("and", [3, 5], 15, 1),
                                          ("or inverted", [3, 5], 15, 11), ("and inverted", [3, 5], 15, 2),
                                          ("tie0", [], 1, 0), ("tie1", [], 1, 1)):
            self.kinds[kind] = smallest_cell(library, inputs, mask, value)

    def use(self, model, values, table):
        self.model = model
        self.table = table
        self.mask = values[1]

    def new_net(self):
        name = f"{self.prefix}net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def new_cell(self, master, pins):
        name = f"{self.prefix}{len(self.cells) + 1}"
        self.cells.append({"name": name, "master": master, "pins": pins, "purpose": self.purpose})
        return name

    def add_gate(self, kind, inputs):
        master, variables, output_pin = self.kinds[kind]
        output = self.new_net()
        self.new_cell(master, {**dict(zip(variables, inputs)), output_pin: output})
        return output

    def invert(self, name):
        if name not in self.inverted:
            self.inverted[name] = self.add_gate("inverter", [name])
        return self.inverted[name]

    def lookup(self, net):
        signature = self.revised_values[net]
        if signature == 0:
            return "constant", 0
        if signature == self.mask:
            return "constant", 1
        if signature in self.table:
            return "direct", self.table[signature]
        if self.mask ^ signature in self.table:
            return "inverted", self.table[self.mask ^ signature]
        return None, None

    def cost(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in self.built or net in seen or net in self.register_outputs:
            return 0
        seen.add(net)
        how, target = self.lookup(net)
        if how == "direct":
            return 0
        if how == "inverted":
            return int(self.model.names[target] not in self.inverted)
        if how == "constant":
            return int(target not in self.ties)
        gate = self.revised.gate_of.get(net)
        if gate is None:
            raise PatchError(f"revised net {self.revised.names[net]} has no equal in the base and no logic to copy")
        own = int(self.revised.repeater[gate] != "buffer")
        return own + sum(self.cost(item, seen) for item in self.revised.gates[gate][2])

    def net(self, net):
        if net in self.built:
            return self.built[net]
        if net in self.register_outputs:
            return self.register_outputs[net]
        revised = self.revised
        how, target = self.lookup(net)
        if how == "direct":
            name = self.model.names[target]
        elif how == "inverted":
            name = self.invert(self.model.names[target])
        elif how == "constant":
            if target not in self.ties:
                self.ties[target] = self.add_gate(f"tie{target}", [])
            name = self.ties[target]
        else:
            if net not in revised.gate_of:
                raise PatchError(f"revised net {revised.names[net]} has no equal in the base and no logic to copy")
            gate = revised.gate_of[net]
            output, function, inputs, instance = revised.gates[gate]
            if revised.repeater[gate] == "buffer":
                name = self.net(inputs[0])
            else:
                cell = revised.netlist.instances[instance]
                outputs = revised.library[cell.master].outputs
                name = self.new_net()
                pins = {}
                for pin, connected in cell.pins.items():
                    if pin not in outputs:
                        pins[pin] = self.net(revised.index[connected])
                    elif revised.index[connected] == net:
                        pins[pin] = name
                self.new_cell(cell.master, pins)
        self.built[net] = name
        return name


def apply_patch(base, patch):
    netlist = base.copy()
    for cell in patch["new_cells"] + patch["new_registers"]:
        if cell["name"] in netlist.instances:
            raise PatchError(f"new instance {cell['name']} already exists in the base")
        netlist.instances[cell["name"]] = Instance(cell["master"], dict(cell["pins"]))
    for move in patch["pin_moves"]:
        instance = netlist.instances.get(move["instance"])
        if instance is None or instance.pins.get(move["pin"]) != move["old_net"]:
            raise PatchError(f"pin move {move['instance']}/{move['pin']} does not start from net {move['old_net']}")
        netlist.instances[move["instance"]] = Instance(instance.master, {**instance.pins, move["pin"]: move["new_net"]})
    for name in patch["removed_cells"]:
        if name not in netlist.instances:
            raise PatchError(f"removed cell {name} is not in the base")
        del netlist.instances[name]
    return netlist


# RECTIFICATION
def find_patch(base_netlist, revised_netlist, library, arguments, neutral, log):
    held = arguments.hold_zero
    ignored = arguments.test_outputs
    prefix = arguments.prefix
    base = Model(base_netlist, library, held, ignored)
    revised = Model(revised_netlist, library, held, ignored)
    log(f"base: {len(base_netlist.instances)} instances, revised: {len(revised_netlist.instances)} instances")
    for model, label in ((base, "base"), (revised, "revised")):
        if model.undriven:
            log(f"{label}: {len(model.undriven)} loaded nets have no driver, first {model.undriven[0]}")
    clashes = sorted(name for name in base_netlist.instances if name.startswith(prefix))
    if clashes:
        raise PatchError(f"base instance {clashes[0]} already uses the prefix {prefix}")

    # Registers
    base_registers = {name for name, kind in base.kind.items() if kind == "flop"}
    revised_registers = [name for name, kind in revised.kind.items() if kind == "flop"]
    added = [name for name in revised_registers if name not in base_registers]
    dropped = sorted(base_registers - set(revised_registers))
    if dropped:
        raise PatchError(f"{len(dropped)} base registers are not in the revision, first {dropped[0]}")
    for name, kind in revised.kind.items():
        if kind in ("gate", "box") and base.kind.get(name) != kind:
            raise PatchError(f"revised {kind} {name} has no counterpart in the base")
    if not any(neutral.search(name) for name in added):
        raise PatchError(f"no new register matches --neutral {neutral.pattern}")
    log(f"registers: {len(revised_registers) - len(added)} matched by name, {len(added)} new")

    # Simulation
    patterns = select_patterns(base, revised, arguments.seed, arguments, neutral)
    mask = patterns.mask
    base_values = base.simulate(patterns)
    revised_values = revised.simulate(patterns)
    common = sorted(set(base.observed) & set(revised.observed))
    base_outcomes = base.outcomes(base_values, mask, common)
    revised_outcomes = revised.outcomes(revised_values, mask, common)
    failing = mismatches(base_outcomes, revised_outcomes, common)
    changed = union(base_outcomes[key] ^ revised_outcomes[key] for key in failing)
    log(f"patterns: {patterns.random_count} random and {patterns.count - patterns.random_count} near a difference,"
        f" {bin(changed).count('1')} show one")
    only_base = sorted(set(base.observed) - set(revised.observed))
    log(f"observation points: {len(common)} compared, {len(failing)} differ before the patch"
        + (f", {len(only_base)} only in the base" if only_base else ""))

    # Equal nets
    register_outputs = {}
    for name in added:
        instance = revised_netlist.instances[name]
        for pin, connected in instance.pins.items():
            if pin in library[instance.master].outputs:
                register_outputs[revised.index[connected]] = None
    builder = Builder(revised, revised_values, library, prefix, register_outputs)
    for net in register_outputs:
        register_outputs[net] = builder.new_net()
    builder.use(base, base_values, signature_table(base, base_values, prefix))
    unmatched = {net for net in revised.gate_of if builder.lookup(net)[0] is None}
    log(f"revised nets: {len(revised.gate_of) - len(unmatched)} equal a base net, {len(unmatched)} have no equal")

    def leaves(net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in register_outputs:
                continue
            seen.add(current)
            how, target = builder.lookup(current)
            if how is None:
                stack.extend(revised.gates[revised.gate_of[current]][2])
            elif how != "constant":
                found.add(target)
        return found

    def gate_fix_cost(key, model, values):
        name, pin = model.observed_pins[key][0]
        revised_name, revised_pin = revised.observed_pins[key][0]
        target = revised.index[revised_netlist.instances[revised_name].pins[revised_pin]] if revised_name \
            else revised.index[revised_pin]
        head = buffer_chain_head(model, name, pin)
        options = [(values[net], lambda: 0, ("model", net)) for net in model.driver if net > 1]
        options += [(revised_values[net], lambda net=net: builder.cost(net), ("revised", net))
                    for net in sorted(fan_in(revised, [target])) if net in revised.gate_of]
        return head, target, best_gate_fix(values[head[2]], revised_values[target], mask, options)

    # Candidate cuts
    # The revision keeps the base function while the neutral registers are zero, so a cut net
    # equals the base net it replaces on exactly those patterns
    neutral_patterns = mask ^ union(patterns.value(f"reg:{name}") for name in added if neutral.search(name))
    revised_relevant = fan_in(revised, [net for key in failing for net in revised.observed[key][1]])
    base_relevant = fan_in(base, [net for key in failing for net in base.observed[key][1]])
    neutral_signatures = defaultdict(list)
    for net in base_relevant:
        gate = base.gate_of.get(net)
        signature = base_values[net] & neutral_patterns
        if gate is not None and base.gates[gate][3] and signature not in (0, neutral_patterns):
            neutral_signatures[signature].append(net)
    candidates = []
    for net in sorted(unmatched & revised_relevant, key=lambda item: revised.names[item]):
        signature = revised_values[net] & neutral_patterns
        if signature in (0, neutral_patterns):
            continue
        matches = {target: False for target in neutral_signatures.get(signature, [])}
        matches.update({target: True for target in neutral_signatures.get(neutral_patterns ^ signature, [])})
        roots = []
        for target, inverted in matches.items():
            gate = base.gate_of[target]
            sinks = base.loads.get(target, [])
            if base.repeater[gate] and base.gates[gate][2][0] in matches:
                continue
            if any(name == "" for name, pin in sinks):
                continue
            if any(pin in library[base_netlist.instances[name].master].clock_pins
                   for name, pin in sinks if base.kind[name] in ("flop", "gate")):
                continue
            roots.append((target, inverted))
        if roots:
            cost = builder.cost(net) + any(inverted for target, inverted in roots)
            candidates.append((cost, revised.names[net], net, sorted(roots, key=lambda item: base.names[item[0]])))
    candidates.sort(key=lambda item: (item[0], item[1]))
    log(f"cut candidates: {len(candidates)} revised nets equal a base net when the neutral registers are zero")

    # Cut search
    cut_values = list(base_values)
    outcomes = dict(base_outcomes)
    touched = set()
    used_leaves = set()
    cuts = []
    trials = 0
    for cost, label, net, roots in candidates:
        if not failing:
            break
        for group in [roots] + ([[root] for root in roots] if len(roots) > 1 else []):
            group = [(target, inverted) for target, inverted in group if target in base_relevant]
            if not group:
                continue
            trials += 1
            overrides = {target: revised_values[net] ^ (mask if inverted else 0) for target, inverted in group}
            cone = set()
            gates = []
            stack = list(overrides)
            while stack:
                source = stack.pop()
                for gate in base.fanout.get(source, []):
                    output = base.gates[gate][0]
                    if output not in cone and output not in overrides:
                        cone.add(output)
                        gates.append(gate)
                        stack.append(output)
            needed = leaves(net)
            if needed & (cone | touched | set(overrides)) or used_leaves & (cone | set(overrides)):
                continue
            trial_values = dict(overrides)
            for gate in sorted(gates, key=base.position.get):
                output, function, inputs, name = base.gates[gate]
                trial_values[output] = function(mask, [trial_values.get(item, cut_values[item]) for item in inputs])
            keys = sorted({key for item in trial_values for key in base.observers.get(item, []) if key in revised_outcomes})
            trial = {key: base.observed[key][0](mask, [trial_values.get(item, cut_values[item])
                                                       for item in base.observed[key][1]]) for key in keys}
            fixed = {key for key in keys if key in failing and trial[key] == revised_outcomes[key]}
            broken = {key for key in keys if key not in failing and trial[key] != revised_outcomes[key]}
            if not fixed or broken:
                continue

            # A cut that fixes one point competes with one gate at that point
            if len(fixed) == 1:
                head, target, fix = gate_fix_cost(next(iter(fixed)), base, cut_values)
                if fix and fix[0] < cost:
                    continue

            for item, value in trial_values.items():
                cut_values[item] = value
            outcomes.update(trial)
            failing = mismatches(outcomes, revised_outcomes, common)
            touched |= cone | set(overrides)
            used_leaves |= needed
            cuts.append((net, group, cost, len(fixed)))
            base_relevant = fan_in(base, [item for key in failing for item in base.observed[key][1]])
            break
    log(f"cut search: {trials} trials, {len(cuts)} cuts, {len(failing)} observation points left")

    # Cut logic
    moves = []
    cut_report = []
    for net, group, cost, fixed in cuts:
        builder.purpose = f"cut {revised.names[net]}"
        built = builder.net(net)
        for target, inverted in group:
            replacement = builder.invert(built) if inverted else built
            sinks = base.functional_loads(target)
            for name, pin in sorted(sinks):
                moves.append({"instance": name, "pin": pin, "old_net": base.names[target], "new_net": replacement})
            driver = base.driver[target][0]
            cut_report.append({
                "base_net": base.names[target],
                "driver": driver,
                "driver_master": base_netlist.instances[driver].master,
                "fanout": len(sinks),
                "revised_net": revised.names[net],
                "inverted": inverted,
                "cells": cost,
                "observation_points_fixed": fixed,
            })

    def register_records(connect):
        records = []
        for name in added:
            instance = revised_netlist.instances[name]
            pins = {pin: register_outputs[revised.index[net]] for pin, net in instance.pins.items()
                    if revised.index[net] in register_outputs}
            pins.update(connect(name, instance))
            records.append({"name": name, "master": instance.master, "pins": pins})
        return records

    # Interim netlist with the cuts
    # Nets behind the cuts now carry the revised function, so the logic still to build maps onto
    # them instead of copying the take and retire logic
    interim_netlist = apply_patch(base_netlist, {"new_cells": builder.cells, "pin_moves": moves, "removed_cells": [],
                                                 "new_registers": register_records(lambda name, instance: {})})
    interim = Model(interim_netlist, library, held, ignored)
    interim_values = interim.simulate(patterns)
    left = mismatches(interim.outcomes(interim_values, mask, common), revised_outcomes, common)
    if not left <= failing:
        raise PatchError(f"the cuts break {len(left - failing)} observation points that the search had fixed")
    builder.use(interim, interim_values, signature_table(interim, interim_values, prefix))

    # Points that no cut reaches
    rebuilt = []
    for key in sorted(left):
        if len(interim.observed_pins[key]) != 1 or len(revised.observed_pins[key]) != 1:
            raise PatchError(f"observation point {key} has more than one function input and cannot be rebuilt")
        (name, pin, net), target, fix = gate_fix_cost(key, interim, interim_values)
        if name == "":
            raise PatchError(f"output port {pin} would need a new driver")
        builder.purpose = key
        rebuild = builder.cost(target)
        if fix and fix[0] < rebuild:
            cost, kind, (where, source) = fix
            operand = interim.names[source] if where == "model" else builder.net(source)
            replacement = builder.add_gate(kind, [interim.names[net], operand])
            how = f"{kind} with {'base' if where == 'model' else 'revised'} net " \
                  f"{interim.names[source] if where == 'model' else revised.names[source]}"
        else:
            cost = rebuild
            replacement = builder.net(target)
            how = f"copy of revised net {revised.names[target]}"
        moves.append({"instance": name, "pin": pin, "old_net": interim.names[net], "new_net": replacement})
        rebuilt.append({"observation_point": key, "instance": name, "pin": pin, "old_net": interim.names[net],
                        "fix": how, "cells": cost})

    # Register inputs and clocks
    clocks = {}

    def connect(name, instance):
        cell = library[instance.master]
        pins = {}
        for pin, connected in instance.pins.items():
            if pin not in cell.outputs and pin not in cell.clock_pins:
                builder.purpose = f"{name}/{pin}"
                pins[pin] = builder.net(revised.index[connected])
        clock_pin = next(pin for pin in instance.pins if pin in cell.clock_pins)
        clock = revised.index[instance.pins[clock_pin]]
        while clock in revised.gate_of and revised.repeater[revised.gate_of[clock]] == "buffer":
            clock = revised.gates[revised.gate_of[clock]][2][0]
        source, source_pin = revised.driver[clock]
        if source and revised.kind[source] == "gate":
            clocks[name] = {"clock_gate": source, "net": base_netlist.instances[source].pins[source_pin]}
        elif not source and source_pin in base.index:
            clocks[name] = {"clock_port": source_pin, "net": source_pin}
        else:
            raise PatchError(f"the clock of new register {name} comes from neither a clock gate nor a port")
        pins[clock_pin] = clocks[name]["net"]
        return pins

    new_registers = register_records(connect)
    for record in new_registers:
        cell = library[record["master"]]
        reset = [record["pins"][pin] for pin in re.findall(r"[A-Za-z_]\w*", cell.clear or "") if pin in record["pins"]]
        record["scan_master"] = scan_twin(library, record["master"])
        record["clock"] = {**clocks[record["name"]], "leaf_nets": tree_leaves(interim, clocks[record["name"]]["net"])}
        record["reset_net"] = reset[0] if reset else None
        record["reset_leaf_nets"] = tree_leaves(interim, reset[0]) if reset else []
        record["revised_pins"] = dict(revised_netlist.instances[record["name"]].pins)

    # Cells left without loads
    patch = {"new_cells": builder.cells, "new_registers": new_registers, "pin_moves": moves, "removed_cells": []}
    final_netlist = apply_patch(base_netlist, patch)
    final = Model(final_netlist, library, held, ignored)
    removed = []
    stack = sorted({final.index[move["old_net"]] for move in moves})
    while stack:
        net = stack.pop()
        if final.functional_loads(net) or net not in final.gate_of:
            continue
        name = final.gates[final.gate_of[net]][3]
        if not name or name in removed or name.startswith(prefix):
            continue
        instance = final_netlist.instances[name]
        cell = library[instance.master]
        outputs = [final.index[instance.pins[pin]] for pin in cell.outputs if pin in instance.pins]
        if any(final.functional_loads(output) for output in outputs):
            continue
        removed.append(name)
        for output in outputs:
            removed.extend(load for load, pin in final.loads.get(output, []) if load and final.kind[load] == "none")
        for pin, connected in instance.pins.items():
            if pin in cell.inputs:
                identifier = final.index[connected]
                final.loads[identifier] = [load for load in final.loads[identifier] if load[0] != name]
                stack.append(identifier)
    removed = sorted(set(removed))

    figures = {
        "new_cells": len(builder.cells),
        "new_cells_by_master": dict(sorted(Counter(cell["master"] for cell in builder.cells).items())),
        "new_cells_by_purpose": dict(Counter(cell["purpose"] for cell in builder.cells)),
        "new_nets": len(builder.nets),
        "new_registers": len(new_registers),
        "pin_moves": len(moves),
        "removed_cells": len(removed),
        "removed_cells_by_master": dict(sorted(Counter(base_netlist.instances[name].master for name in removed).items())),
        "observation_points": len(revised.observed),
        "observation_points_differing_before": len(mismatches(base_outcomes, revised_outcomes, common)),
        "cut_candidates": len(candidates),
        "cut_trials": trials,
    }
    return {
        "base": arguments.base,
        "revised": arguments.revised,
        "prefix": prefix,
        "new_cells": builder.cells,
        "new_nets": builder.nets,
        "new_registers": new_registers,
        "pin_moves": moves,
        "removed_cells": removed,
        "cuts": cut_report,
        "rebuilt_observation_points": rebuilt,
        "figures": figures,
    }


# CHECK
def check_patch(base_netlist, revised_netlist, library, patch, arguments, neutral):
    held = arguments.hold_zero
    ignored = arguments.test_outputs
    base = Model(base_netlist, library, held, ignored)
    revised = Model(revised_netlist, library, held, ignored)
    patched = Model(apply_patch(base_netlist, patch), library, held, ignored)

    # Structure
    for cell in patch["new_cells"] + patch["new_registers"]:
        if cell["master"] not in library:
            raise PatchError(f"new instance {cell['name']} uses {cell['master']}, which the Liberty files lack")
        for pin, net in cell["pins"].items():
            identifier = patched.index.get(net)
            if pin in library[cell["master"]].inputs and (identifier is None or identifier not in patched.driver):
                raise PatchError(f"new instance {cell['name']} pin {pin} reads the undriven net {net}")
    undriven = sorted(set(patched.undriven) - set(base.undriven))
    if undriven:
        raise PatchError(f"the patch leaves {len(undriven)} loaded nets without a driver, first {undriven[0]}")
    missing = sorted(set(revised.observed) - set(patched.observed))
    if missing:
        raise PatchError(f"the patched netlist lacks {len(missing)} observation points, first {missing[0]}")

    # Function
    patterns = select_patterns(base, revised, arguments.seed + 1, arguments, neutral)
    mask = patterns.mask
    keys = sorted(revised.observed)
    common = [key for key in keys if key in base.observed]
    revised_outcomes = revised.outcomes(revised.simulate(patterns), mask, keys)
    patched_outcomes = patched.outcomes(patched.simulate(patterns), mask, keys)
    base_outcomes = base.outcomes(base.simulate(patterns), mask, common)
    shifted = union(patterns.value(key) for output, key, function in revised.sources
                    if key and key.startswith("reg:") and neutral.search(key[4:]))
    exercised = union(base_outcomes[key] ^ revised_outcomes[key] for key in common)
    failed = [key for key in keys if patched_outcomes[key] != revised_outcomes[key]]
    wrong = union(patched_outcomes[key] ^ revised_outcomes[key] for key in failed)
    return {
        "seed": arguments.seed + 1,
        "patterns": patterns.count,
        "patterns_random": patterns.random_count,
        "patterns_neutral": bin(mask & ~shifted).count("1"),
        "patterns_changed": bin(shifted).count("1"),
        "patterns_where_the_revision_differs": bin(exercised).count("1"),
        "observation_points": len(keys),
        "failing_points": len(failed),
        "failing_patterns_neutral": bin(wrong & mask & ~shifted).count("1"),
        "failing_patterns_changed": bin(wrong & shifted).count("1"),
    }, failed


# MAIN
def write_tcl(patch, path):
    def item(text):
        return "{" + text + "}"

    def pins(connections):
        return "{" + " ".join(f"{item(pin)} {item(net)}" for pin, net in sorted(connections.items())) + "}"

    lines = ["set eco_nets {"]
    lines += [f"    {item(net)}" for net in patch["new_nets"]]
    lines += ["}", "set eco_cells {"]
    lines += [f"    {{{item(cell['name'])} {item(cell['master'])} {pins(cell['pins'])}}}" for cell in patch["new_cells"]]
    lines += ["}", "set eco_moves {"]
    lines += [f"    {{{item(move['instance'])} {item(move['pin'])} {item(move['new_net'])}}}" for move in patch["pin_moves"]]
    lines += ["}", "set eco_removals {"]
    lines += [f"    {item(name)}" for name in patch["removed_cells"]]
    lines += ["}", "set eco_registers {"]

    # The clock and reset pins are left to the layout, which picks a leaf of
    # each tree near the new register.
    for register in patch["new_registers"]:
        data = {pin: net for pin, net in register["pins"].items() if pin not in ("CLK", "RESET_B")}
        source = register["clock"].get("clock_gate") or register["clock"]["net"]
        lines.append(f"    {{{item(register['name'])} {pins(data)} {item(source)} {item(register['reset_net'])}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from a routed netlist to a revised synthesized netlist.")
    parser.add_argument("--base", required=True, help="netlist of the routed base block")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, can be repeated")
    parser.add_argument("--hold-zero", nargs="+", default=["scan_en", "scan_mode"], help="input ports held at 0")
    parser.add_argument("--test-outputs", nargs="+", default=["scan_out"],
                        help="output ports that carry test data only and are not compared")
    parser.add_argument("--neutral", required=True,
                        help="regular expression for the new registers whose zero state keeps the base function")
    parser.add_argument("--output", help="patch file to write")
    parser.add_argument("--verify", help="check an existing patch file instead of writing one")
    parser.add_argument("--tcl", help="the patch as Tcl lists, for the layout stage")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--spares", help="regular expression of base instances to leave out")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns")
    parser.add_argument("--focus", type=int, default=8192, help="patterns near those where the netlists differ")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.output and not arguments.verify:
        parser.error("give --output or --verify")
    sys.setrecursionlimit(20000)
    start = time.time()
    neutral = re.compile(arguments.neutral)

    def log(text):
        print(f"[{time.time() - start:6.1f} s] {text}", flush=True)

    try:
        library = read_library(arguments.liberty)
        base_netlist = Netlist().read(arguments.base)
        revised_netlist = Netlist().read(arguments.revised)
        log(f"read {len(library)} Liberty cells and both netlists")
        if arguments.spares:
            # Spare cells and their ties drive nothing that the function reads,
            # so the patch is computed without them.
            spares = re.compile(arguments.spares)
            kept = {name: cell for name, cell in base_netlist.instances.items() if not spares.match(name)}
            log(f"base: {len(base_netlist.instances) - len(kept)} spare and tie cells left out")
            base_netlist.instances = kept
        if arguments.verify:
            with open(arguments.verify) as handle:
                patch = json.load(handle)
        else:
            patch = find_patch(base_netlist, revised_netlist, library, arguments, neutral, log)
        report, failed = check_patch(base_netlist, revised_netlist, library, patch, arguments, neutral)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    # Summary
    if not arguments.verify:
        figures = patch["figures"]
        print(f"new cells: {figures['new_cells']}")
        for master, count in figures["new_cells_by_master"].items():
            print(f"  {master:24} {count}")
        for purpose, count in figures["new_cells_by_purpose"].items():
            print(f"  {count:4} for {purpose}")
        print(f"new registers: {figures['new_registers']}")
        for register in patch["new_registers"]:
            source = register["clock"].get("clock_gate") or register["clock"].get("clock_port")
            print(f"  {register['name']} ({register['master']}, scan twin {register['scan_master']}),"
                  f" clock from {source} ({len(register['clock']['leaf_nets'])} leaf nets),"
                  f" reset {register['reset_net']} ({len(register['reset_leaf_nets'])} leaf nets)")
        print(f"pins moved: {figures['pin_moves']}")
        print(f"cells removed: {figures['removed_cells']}")
        for master, count in figures["removed_cells_by_master"].items():
            print(f"  {master:24} {count}")
        for cut in patch["cuts"]:
            print(f"cut: base net {cut['base_net']} (driver {cut['driver']} {cut['driver_master']}, fanout {cut['fanout']})"
                  f" takes revised net {cut['revised_net']}{' inverted' if cut['inverted'] else ''},"
                  f" {cut['cells']} cells, fixes {cut['observation_points_fixed']} observation points")
        for item in patch["rebuilt_observation_points"]:
            print(f"fixed: {item['observation_point']} at {item['instance']}/{item['pin']} (was {item['old_net']}),"
                  f" {item['fix']}, {item['cells']} cells")
    print(f"check: {report['patterns']} patterns with seed {report['seed']} ({report['patterns_random']} random),"
          f" {report['patterns_neutral']} with the neutral registers at zero and {report['patterns_changed']} without,"
          f" the revision differs from the base on {report['patterns_where_the_revision_differs']}")
    print(f"check: {report['observation_points']} observation points, {report['failing_points']} differ"
          f" from the revision")
    if failed:
        print(f"eco_patch: the patched netlist differs from the revision at {len(failed)} observation points"
              f" ({report['failing_patterns_neutral']} patterns with the neutral registers at zero,"
              f" {report['failing_patterns_changed']} without), first {', '.join(failed[:5])}", file=sys.stderr)
        print("eco_patch: patch rejected" if arguments.verify else "eco_patch: no patch written", file=sys.stderr)
        return 1
    if not arguments.verify:
        patch["check"] = report
        with open(arguments.output, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")
        print(f"wrote {arguments.output}")
    if arguments.tcl:
        write_tcl(patch, arguments.tcl)
        print(f"wrote {arguments.tcl}")
    print(f"run time {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
