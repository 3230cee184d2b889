#!/usr/bin/env python3
# Table memory control cones

import argparse
import os
import re
import sys
import time
from itertools import product

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MACRO_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", "{}_slow_1p08V_125C.lib")
TABLE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MACRO_PREFIX = "RM_IHPSG13_"
LEFT_OUT_PREFIX = "RM_IHPSG13_2P_"
CONTROL_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
BUFFER_PREFIX = "u_regs.buffer_"
TIE_CELLS = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
SHOWN = 20


class CheckError(Exception):
    pass


def say(text):
    print("macro controls: " + text, flush=True)


# Read a Liberty file

LIBERTY_TOKEN = re.compile(
    r'(?P<skip>[ \t\r\f]+|\\[ \t]*\r?\n|/\*.*?\*/)'
    r'|(?P<word>"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+)'
    r'|(?P<stray>.)', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty_groups(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")
    tokens = []
    for found in LIBERTY_TOKEN.finditer(text):
        if found.lastgroup == "word":
            tokens.append((found.group("word"), found.start()))
        elif found.lastgroup == "stray":
            line = text.count("\n", 0, found.start()) + 1
            raise CheckError(f"{path} line {line}: cannot read {found.group()!r}")

    def fault(index, message):
        position = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path} line {line}: {message}")

    def next_word(index):
        while index < len(tokens) and tokens[index][0] == "\n":
            index += 1
        return index

    root = Group("", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index][0]
        if word in ("\n", ";"):
            index += 1
            continue
        if word == "}":
            if len(stack) == 1:
                fault(index, "unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if word in "{():,":
            fault(index, f"unexpected {word!r}")
        after = next_word(index + 1)
        if after >= count:
            fault(index, f"statement {word!r} ends the file")
        if tokens[after][0] == ":":
            # Take a simple attribute up to ';' or the end of the line
            value = []
            index = after + 1
            while index < count and tokens[index][0] not in (";", "\n", "}"):
                value.append(tokens[index][0])
                index += 1
            stack[-1].attrs[word] = unquote(" ".join(value))
            continue
        if tokens[after][0] != "(":
            fault(after, f"expected ':' or '(' after {word!r}")
        close = after + 1
        while close < count and tokens[close][0] != ")":
            if tokens[close][0] in ("(", "{", "}"):
                fault(close, f"unexpected {tokens[close][0]!r} in the arguments of {word!r}")
            close += 1
        if close >= count:
            fault(after, f"unclosed '(' after {word!r}")
        joined = "".join(t for t, _ in tokens[after + 1:close] if t != "\n")
        args = [unquote(a) for a in re.split(r',(?=(?:[^"]*"[^"]*")*[^"]*$)', joined)] if joined else []
        index = next_word(close + 1)
        if index < count and tokens[index][0] == "{":
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attrs.setdefault(word, args)
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.buses = {}
        self.power_pins = set()
        self.functions = {}
        self.three_state = set()
        self.clock_pins = set()
        self.clock_gate = False
        self.statetable = False
        self.memory = False
        self.flops = []
        self.latches = []
        self.mission_state = None

    @property
    def inputs(self):
        return [p for p, d in self.direction.items() if d in ("input", "inout")]

    def kind(self):
        if self.memory or self.name.startswith(MACRO_PREFIX):
            return "memory"
        if self.latches:
            return "latch"
        if self.flops:
            return "flop"
        if self.clock_gate:
            return "clock gate"
        if self.clock_pins or self.statetable:
            return "sequential cell without ff group"
        return "combinational"


def bus_bits(name, bus_type, types):
    if bus_type not in types:
        raise CheckError(f"bus {name} has unknown bus_type {bus_type}")
    first, last = types[bus_type]
    step = -1 if first >= last else 1
    return [f"{name}[{k}]" for k in range(first, last + step, step)]


def add_pin(cell, name, attrs, direction=None):
    direction = attrs.get("direction", direction)
    if direction is None:
        raise CheckError(f"cell {cell.name} pin {name} has no direction")
    cell.direction[name] = direction
    if unquote(attrs.get("clock", "false")).lower() == "true":
        cell.clock_pins.add(name)
    if any(key.startswith("clock_gate_") for key in attrs):
        cell.clock_gate = True
    if "function" in attrs:
        cell.functions[name] = attrs["function"]
    if "three_state" in attrs:
        cell.three_state.add(name)


def read_liberty(path, cells):
    root = read_liberty_groups(path)
    libraries = [g for g in root.groups if g.kind == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]

    def types_of(group, inherited):
        types = dict(inherited)
        for item in group.groups:
            if item.kind == "type":
                try:
                    types[item.args[0]] = (int(item.attrs["bit_from"]), int(item.attrs["bit_to"]))
                except (KeyError, ValueError, IndexError):
                    raise CheckError(f"{path}: type {item.args} has no bit_from/bit_to")
        return types

    library_types = types_of(library, {})
    added = 0
    for group in library.groups:
        if group.kind != "cell":
            continue
        cell = LibertyCell(group.args[0])
        types = types_of(group, library_types)
        for item in group.groups:
            if item.kind == "pin":
                for name in item.args:
                    add_pin(cell, name, item.attrs)
            elif item.kind == "bus":
                name = item.args[0]
                bits = bus_bits(name, item.attrs.get("bus_type"), types)
                cell.buses[name] = bits
                direction = item.attrs.get("direction")
                for inner in item.groups:
                    if inner.kind == "pin" and "direction" in inner.attrs and direction is None:
                        direction = inner.attrs["direction"]
                for bit in bits:
                    add_pin(cell, bit, item.attrs, direction)
            elif item.kind == "bundle":
                raise CheckError(f"{path}: cell {cell.name} has a bundle, which this check does not read")
            elif item.kind == "pg_pin":
                cell.power_pins.update(item.args)
            elif item.kind == "ff":
                cell.flops.append((item.attrs.get("clear"), item.attrs.get("preset"), item.attrs.get("clocked_on"),
                                   item.attrs.get("next_state")))
            elif item.kind == "test_cell":
                # The test cell's flop gives the next state in mission mode
                for inner in item.groups:
                    if inner.kind == "ff" and inner.attrs.get("next_state"):
                        cell.mission_state = inner.attrs["next_state"]
            elif item.kind == "latch":
                cell.latches.append((item.attrs.get("clear"), item.attrs.get("preset")))
            elif item.kind == "statetable":
                cell.statetable = True
            elif item.kind == "memory":
                cell.memory = True
        cells.setdefault(cell.name, cell)
        added += 1
    return added


# Parse Liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found:
            raise CheckError(f"cannot read Liberty expression {text!r}")
        tokens.append(found.group(1))
        position = found.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", "^", ")", "'"):
                break
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if peek() != ")":
                raise CheckError(f"unbalanced Liberty expression {text!r}")
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot read Liberty expression {text!r}")
        return ("pin", token)

    tree = either()
    if index != len(tokens):
        raise CheckError(f"cannot read Liberty expression {text!r}")
    return tree


def expression_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for part in tree[1:]:
            expression_pins(part, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Read a flat netlist

NETLIST_TOKEN = re.compile(
    r"\s*(//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S)", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.vectors = {}
        self.scalars = set()
        self.port_direction = {}
        self.names = []
        self.masters = []
        self.pins = []
        self.driver = {}
        self.extra_drivers = {}
        self.assigns = 0
        self.text = ""
        self.tokens = []
        self.index = 0

    # Locate a token for a message
    def fault(self, message, index=None):
        index = self.index if index is None else index
        count = -1
        line = "?"
        for found in NETLIST_TOKEN.finditer(self.text):
            token = found.group(1)
            if token.startswith(("//", "/*", "(*")):
                continue
            count += 1
            if count >= index:
                line = self.text.count("\n", 0, found.start(1)) + 1
                break
        raise CheckError(f"{self.path} line {line}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fault("the netlist ends inside a statement", len(self.tokens) - 1)
        if expected is not None and token != expected:
            self.fault(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if re.match(r"[A-Za-z_][\w$]*$", token):
            return token
        self.fault(f"expected a name, found {token!r}", self.index - 1)

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fault(f"expected a number, found {token!r}", self.index - 1)
        return int(token)

    def span(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def add_driver(self, net, driver):
        if net in self.driver:
            self.extra_drivers.setdefault(net, [self.driver[net]]).append(driver)
        else:
            self.driver[net] = driver

    # Expand one expression into bits, most significant first
    def bits(self):
        token = self.peek()
        if token == "{":
            self.take()
            if (self.peek() or "").isdigit() and self.peek(1) == "{":
                times = self.number()
                self.take("{")
                inner = []
                while True:
                    inner += self.bits()
                    if self.peek() == ",":
                        self.take()
                        continue
                    break
                self.take("}")
                self.take("}")
                return inner * times
            result = []
            while True:
                result += self.bits()
                if self.peek() == ",":
                    self.take()
                    continue
                break
            self.take("}")
            return result
        constant = CONSTANT.match(token or "")
        if constant:
            self.take()
            if not constant.group(1):
                self.fault(f"unsized constant {token!r}", self.index - 1)
            width = int(constant.group(1))
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                if base != 2:
                    self.fault(f"constant {token!r} holds unknown digits", self.index - 1)
                digits = digits.rjust(width, "0")[-width:]
                return ["1'bx" if d in "xXzZ?" else "1'b" + d for d in digits]
            value = int(digits, base)
            return ["1'b%d" % ((value >> k) & 1) for k in range(width - 1, -1, -1)]
        if token is not None and token.isdigit():
            self.fault(f"unsized constant {token!r}")
        name = self.identifier()
        if self.peek() == "[":
            if name not in self.vectors:
                self.fault(f"bit select of {name}, which is not declared as a vector", self.index - 1)
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                selected = range(high, low + step, step)
            else:
                self.take("]")
                selected = [high]
            first, last = self.vectors[name]
            for k in selected:
                if not min(first, last) <= k <= max(first, last):
                    self.fault(f"bit {k} of {name} is outside [{first}:{last}]", self.index - 1)
            return [f"{name}[{k}]" for k in selected]
        if name in self.vectors:
            first, last = self.vectors[name]
            step = -1 if first >= last else 1
            return [f"{name}[{k}]" for k in range(first, last + step, step)]
        return [name]

    def declare(self, keyword, name, width):
        if width is not None:
            if name in self.vectors and self.vectors[name] != width:
                self.fault(f"{name} is declared with two ranges", self.index - 1)
            self.vectors[name] = width
        else:
            self.scalars.add(name)
        if keyword in ("input", "output", "inout"):
            self.port_direction[name] = keyword

    def declaration(self, keyword):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.span() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if self.peek() == "=":
                self.fault(f"net declaration assignment of {name} is not read by this check")
            self.declare(keyword, name, width)
            if keyword in ("supply0", "supply1"):
                for bit in self.expand(name):
                    self.add_driver(bit, ("const", 1 if keyword == "supply1" else 0))
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def expand(self, name):
        if name in self.vectors:
            first, last = self.vectors[name]
            step = -1 if first >= last else 1
            return [f"{name}[{k}]" for k in range(first, last + step, step)]
        return [name]

    def assign(self):
        while True:
            start = self.index
            left = self.bits()
            self.take("=")
            right = self.bits()
            if self.peek() not in (",", ";"):
                self.fault("only nets, selects, concatenations and constants are read on the right of an assign")
            if len(left) != len(right):
                self.fault(f"assign of {len(right)} bits to {len(left)} bits", start)
            for target, source in zip(left, right):
                if target.startswith("1'b"):
                    self.fault("assign to a constant", start)
                self.add_driver(target, ("assign", source))
                self.assigns += 1
            if self.take() == ";":
                return

    def instance(self):
        start = self.index
        master = self.identifier()
        if self.peek() == "#":
            self.fault(f"parameters on instance of {master} are not read by this check")
        name = self.identifier()
        if self.peek() == "[":
            self.fault(f"instance array {name} is not read by this check")
        cell = self.cells.get(master)
        if cell is None and master.startswith(MACRO_PREFIX):
            cell = load_macro(master, self.cells)
        if cell is None:
            self.fault(f"instance {name}: master {master} is not in the Liberty and is not a known memory", start)
        self.take("(")
        pins = {}
        index = len(self.names)
        while self.peek() != ")":
            if self.peek() != ".":
                self.fault(f"instance {name}: connection by position is not read by this check")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            nets = [] if self.peek() == ")" else self.bits()
            self.take(")")
            if pin in cell.buses:
                targets = cell.buses[pin]
            elif pin in cell.direction:
                targets = [pin]
            elif pin in cell.power_pins:
                targets = []
                nets = []
            else:
                self.fault(f"instance {name}: {master} has no pin {pin}", self.index - 1)
            if nets and len(nets) != len(targets):
                self.fault(f"instance {name} pin {pin}: {len(nets)} bits on a pin of {len(targets)}", self.index - 1)
            for target, net in zip(targets, nets):
                if target in pins:
                    self.fault(f"instance {name}: pin {target} is connected twice", self.index - 1)
                pins[target] = net
                if cell.direction[target] in ("output", "inout"):
                    if net.startswith("1'b"):
                        self.fault(f"instance {name}: output {target} drives a constant", self.index - 1)
                    self.add_driver(net, ("cell", index, target))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.names.append(name)
        self.masters.append(cell)
        self.pins.append(pins)

    def header(self):
        self.take("module")
        self.top = self.identifier()
        if self.peek() == "#":
            self.fault("module parameters are not read by this check")
        self.header_ports = []
        if self.peek() == "(":
            self.take("(")
            keyword = None
            width = None
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    keyword = self.take()
                    while self.peek() in ("wire", "reg", "logic", "signed"):
                        self.take()
                    width = self.span() if self.peek() == "[" else None
                name = self.identifier()
                if keyword:
                    self.declare(keyword, name, width)
                self.header_ports.append(name)
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")

    def read(self):
        try:
            self.text = open(self.path, errors="replace").read()
        except OSError as error:
            raise CheckError(f"cannot read {self.path}: {error}")
        self.tokens = [t for t in NETLIST_TOKEN.findall(self.text) if not t.startswith(("//", "/*", "(*"))]
        if not self.tokens or self.tokens[0] != "module":
            self.fault("expected 'module'", 0)
        self.header()
        while True:
            token = self.peek()
            if token is None:
                self.fault("the netlist ends without 'endmodule'", len(self.tokens) - 1)
            if token == "endmodule":
                self.take()
                break
            if token in DECLARATIONS:
                self.take()
                self.declaration(token)
            elif token == "assign":
                self.take()
                self.assign()
            elif token.startswith("\\") or re.match(r"[A-Za-z_][\w$]*$", token):
                if token in ("module", "always", "initial", "generate", "function", "task", "defparam",
                             "specify", "parameter", "localparam", "reg", "wand", "wor", "tri0", "tri1"):
                    self.fault(f"'{token}' is not read by this check")
                self.instance()
            else:
                self.fault(f"unexpected {token!r}")
        if self.index != len(self.tokens):
            self.fault("the netlist holds more than one module, a flat netlist is expected")

        # Check ports and names
        for name in self.header_ports:
            if name not in self.port_direction:
                self.fault(f"port {name} has no direction", 0)
        for name, direction in self.port_direction.items():
            if direction in ("input", "inout"):
                for bit in self.expand(name):
                    self.add_driver(bit, ("port", bit))
        for name in self.vectors:
            for bit in self.expand(name):
                if bit in self.scalars:
                    raise CheckError(f"{self.path}: net {bit} is both a bit of vector {name} and an escaped name")
        self.text = ""
        self.tokens = []


def load_macro(master, cells):
    path = MACRO_LIBERTY.format(master)
    if not os.path.exists(path):
        return None
    say(f"reading memory Liberty {path}")
    read_liberty(path, cells)
    return cells.get(master)


# Trace the cones

class Checker:
    def __init__(self, netlist):
        self.netlist = netlist
        self.constant = {}
        self.flop_faults = {}
        self.trees = {}

    def tree(self, text):
        if text not in self.trees:
            self.trees[text] = parse_expression(text)
        return self.trees[text]

    def drivers(self, net):
        if net in self.netlist.extra_drivers:
            return self.netlist.extra_drivers[net]
        driver = self.netlist.driver.get(net)
        return [driver] if driver else []

    # Find the constant level of a net, or None
    # A tie can reach a pin through buffers or assigns, so the level is
    # evaluated from the cells' Liberty functions.
    def value(self, net, active=None):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return 1
        if net in self.constant:
            return self.constant[net]
        active = set() if active is None else active
        if net in active:
            return None
        active.add(net)
        result = None
        drivers = self.drivers(net)
        if len(drivers) == 1:
            driver = drivers[0]
            if driver[0] == "const":
                result = driver[1]
            elif driver[0] == "assign":
                result = self.value(driver[1], active)
            elif driver[0] == "cell":
                _, index, pin = driver
                cell = self.netlist.masters[index]
                if cell.name in TIE_CELLS:
                    result = TIE_CELLS[cell.name]
                elif (cell.kind() == "combinational" and pin in cell.functions
                      and pin not in cell.three_state):
                    result = self.combine(index, cell, pin, active)
        active.discard(net)
        self.constant[net] = result
        return result

    def combine(self, index, cell, pin, active):
        tree = self.tree(cell.functions[pin])
        known = {}
        unknown = []
        for name in expression_pins(tree):
            net = self.netlist.pins[index].get(name)
            level = self.value(net, active) if net is not None else None
            if level is None:
                unknown.append(name)
            else:
                known[name] = level
        if len(unknown) > 8:
            return None
        results = set()
        for levels in product((0, 1), repeat=len(unknown)):
            known.update(zip(unknown, levels))
            results.add(evaluate(tree, known))
            if len(results) > 1:
                return None
        return results.pop()

    # Check the asynchronous clear and preset of one flop
    def flop_check(self, index):
        if index in self.flop_faults:
            return self.flop_faults[index]
        cell = self.netlist.masters[index]
        pins = self.netlist.pins[index]
        faults = []
        for clear, preset, _, _ in cell.flops:
            for label, text in (("clear", clear), ("preset", preset)):
                if not text:
                    continue
                tree = self.tree(text)
                levels = {}
                live = []
                for name in sorted(expression_pins(tree)):
                    if name not in cell.direction:
                        raise CheckError(f"{cell.name}: {label} {text!r} names {name}, which is not a pin")
                    net = pins.get(name)
                    level = self.value(net) if net is not None else None
                    if level is None:
                        live.append((name, net if net is not None else "unconnected"))
                    else:
                        levels[name] = level
                if live:
                    faults += [(label, name, net) for name, net in live]
                elif evaluate(tree, levels):
                    faults += [(label + " held active", name, pins.get(name)) for name in sorted(levels)]
        self.flop_faults[index] = faults
        return faults

    # Find the nets of a flop's next state in mission mode
    def data_nets(self, index):
        cell = self.netlist.masters[index]
        pins = self.netlist.pins[index]
        if len(cell.flops) != 1:
            raise CheckError(f"{cell.name} has {len(cell.flops)} ff groups, this check reads one")
        text = cell.mission_state or cell.flops[0][3]
        if not text:
            raise CheckError(f"{cell.name} has no next_state")
        nets = []
        for name in sorted(expression_pins(self.tree(text))):
            if name not in cell.direction:
                raise CheckError(f"{cell.name}: next_state {text!r} names {name}, which is not a pin")
            nets.append(pins.get(name, f"unconnected {name} of {self.netlist.names[index]}"))
        return nets

    # Walk a flop's clock back through buffers and inverters, and return the
    # first cell that is neither
    def clock_source(self, index):
        cell = self.netlist.masters[index]
        clocks = [name for name in cell.inputs if name in cell.clock_pins]
        if len(clocks) != 1:
            raise CheckError(f"{cell.name} has {len(clocks)} clock pins, this check reads one")
        net = self.netlist.pins[index].get(clocks[0])
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"net {net} with {len(drivers)} drivers"
            driver = drivers[0]
            if driver[0] == "port":
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell":
                return f"constant on net {net}"
            _, source, _ = driver
            master = self.netlist.masters[source]
            inputs = master.inputs
            if master.kind() == "combinational" and len(inputs) == 1:
                net = self.netlist.pins[source].get(inputs[0])
                continue
            return f"{master.kind()} {self.netlist.names[source]} ({master.name})"
        return f"clock net {net} is unconnected or loops"

    # Walk back from the pins of one group
    def cone(self, nets):
        flops = set()
        memories = set()
        problems = []
        constants = 0
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                constants += 1
                continue
            if net == "1'bx":
                problems.append("an unknown constant 1'bx")
                continue
            drivers = self.drivers(net)
            if not drivers:
                problems.append(f"undriven net {net}")
                continue
            if len(drivers) > 1:
                problems.append(f"net {net} has {len(drivers)} drivers")
                continue
            driver = drivers[0]
            if driver[0] == "const":
                constants += 1
            elif driver[0] == "port":
                problems.append(f"top-level input {driver[1]}")
            elif driver[0] == "assign":
                stack.append(driver[1])
            else:
                _, index, pin = driver
                cell = self.netlist.masters[index]
                kind = cell.kind()
                name = self.netlist.names[index]
                if cell.name in TIE_CELLS:
                    constants += 1
                elif kind == "flop":
                    flops.add(index)
                elif kind == "memory":
                    # A memory output ends the cone, since it changes only on a
                    # clock edge and takes no reset.
                    memories.add(index)
                elif kind == "combinational":
                    pins = self.netlist.pins[index]
                    for input_pin in cell.inputs:
                        if input_pin in pins:
                            stack.append(pins[input_pin])
                        else:
                            problems.append(f"input {input_pin} of {name} ({cell.name}) is unconnected")
                else:
                    problems.append(f"{kind} {name} ({cell.name}) output {pin} on net {net}")
        return flops, memories, constants, problems


def main():
    parser = argparse.ArgumentParser(description="Trace the control and data inputs of the table memories, and what the posted buffer loads from, to their flops.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file, repeatable (default: the slow corner)")
    parser.add_argument("--report", help="write every flop of every cone to this file")
    arguments = parser.parse_args()
    started = time.time()

    # Read the Liberty
    cells = {}
    for path in arguments.liberty or [CELL_LIBERTY]:
        say(f"reading Liberty {path}")
        count = read_liberty(path, cells)
        say(f"{count} cells")

    # Read the netlist
    say(f"reading netlist {arguments.netlist}")
    netlist = Netlist(arguments.netlist, cells)
    netlist.read()
    say(f"module {netlist.top}: {len(netlist.names)} instances, {len(netlist.driver)} driven nets, "
        f"{netlist.assigns} assigned bits, {len(netlist.extra_drivers)} nets with several drivers "
        f"({time.time() - started:.1f} s)")

    # Find the memories
    by_name = sorted(range(len(netlist.names)), key=lambda k: netlist.names[k])
    tables = [k for k in by_name if netlist.masters[k].name == TABLE_MASTER]
    left_out = [k for k in by_name if netlist.masters[k].name.startswith(LEFT_OUT_PREFIX)]
    other = sorted({cell.name for cell in netlist.masters
                    if cell.kind() == "memory" and cell.name != TABLE_MASTER and not cell.name.startswith(LEFT_OUT_PREFIX)})
    say(f"{len(tables)} table memories ({TABLE_MASTER}):")
    for index in tables:
        say(f"  {netlist.names[index]}")
    say(f"left out: {len(left_out)} two-port memories ({LEFT_OUT_PREFIX}*), whose words are rewritten before they are read")
    for master in other:
        say(f"left out: memory master {master}, which is not a table memory")
    if not tables:
        raise CheckError(f"no instance of {TABLE_MASTER} in the netlist")

    # Trace each pin group
    checker = Checker(netlist)
    all_flops = set()
    bad_flops = set()
    fault_count = 0
    listing = []
    for index in tables:
        memory = netlist.names[index]
        cell = netlist.masters[index]
        pins = netlist.pins[index]
        for group in CONTROL_PINS:
            targets = cell.buses.get(group, [group])
            nets = []
            problems = []
            for target in targets:
                if target not in cell.direction:
                    raise CheckError(f"{TABLE_MASTER} has no pin {target}")
                if target in pins:
                    nets.append(pins[target])
                else:
                    problems.append(f"pin {target} is unconnected")
            flops, memories, constants, found = checker.cone(nets)
            problems += sorted(set(found))
            offending = []
            for flop in sorted(flops, key=lambda k: netlist.names[k]):
                faults = checker.flop_check(flop)
                master = netlist.masters[flop].name
                if faults:
                    offending.append((flop, faults))
                    text = "; ".join(f"{label} pin {pin} on net {net}" for label, pin, net in faults)
                    listing.append(f"{memory}\t{group}\t{netlist.names[flop]}\t{master}\tASYNC\t{text}")
                else:
                    listing.append(f"{memory}\t{group}\t{netlist.names[flop]}\t{master}\tsync")
            for item in sorted(memories):
                listing.append(f"{memory}\t{group}\t{netlist.names[item]}\t{netlist.masters[item].name}\tmemory output")
            for problem in problems:
                listing.append(f"{memory}\t{group}\t-\t-\tFAULT\t{problem}")
            all_flops |= flops
            bad_flops |= {flop for flop, _ in offending}
            fault_count += len(problems)
            print(f"{memory} {group}: {len(flops)} flops, {len(offending)} with an asynchronous clear or preset, "
                  f"{len(memories)} memory outputs, {constants} constant nets, {len(problems)} other faults", flush=True)
            for flop, faults in offending[:SHOWN]:
                text = "; ".join(f"{label} pin {pin} on net {net}" for label, pin, net in faults)
                print(f"    {netlist.names[flop]} ({netlist.masters[flop].name}): {text}")
            if len(offending) > SHOWN:
                print(f"    and {len(offending) - SHOWN} more flops of {len(offending)}")
            for problem in problems[:SHOWN]:
                print(f"    {problem}")
            if len(problems) > SHOWN:
                print(f"    and {len(problems) - SHOWN} more faults of {len(problems)}")

    # Trace what the posted buffer loads from
    # The buffer's flops are found among the cones above by their name. Their
    # mission-mode next state is traced back to the flops that feed it, which
    # must change on clock edges alone too. The scan input and enable are left
    # out, because only shift mode selects them.
    buffer = sorted((flop for flop in all_flops if netlist.names[flop].startswith(BUFFER_PREFIX)),
                    key=lambda k: netlist.names[k])
    say(f"posted buffer: {len(buffer)} flops named {BUFFER_PREFIX}* in the cones above")
    if not buffer:
        listing.append(f"{BUFFER_PREFIX}*\tfeed\t-\t-\tFAULT\tno flop of the posted buffer found")
        print(f"posted buffer: no flop named {BUFFER_PREFIX}* drives a table memory")
        fault_count += 1
    feed_flops = set()
    feed_bad = set()
    feed_problems = []
    for flop in buffer:
        name = netlist.names[flop]
        flops, memories, constants, found = checker.cone(checker.data_nets(flop))
        feed_problems += [f"{name}: {problem}" for problem in sorted(set(found))]
        for item in sorted(memories):
            feed_problems.append(f"{name}: memory output of {netlist.names[item]}")
        gate = checker.clock_source(flop)
        if gate:
            feed_problems.append(f"{name}: clock comes from {gate}, whose enable is not traced")
        feed_flops |= flops
    for flop in sorted(feed_flops, key=lambda k: netlist.names[k]):
        faults = checker.flop_check(flop)
        master = netlist.masters[flop].name
        if faults:
            feed_bad.add(flop)
            text = "; ".join(f"{label} pin {pin} on net {net}" for label, pin, net in faults)
            listing.append(f"{BUFFER_PREFIX}*\tfeed\t{netlist.names[flop]}\t{master}\tASYNC\t{text}")
        else:
            listing.append(f"{BUFFER_PREFIX}*\tfeed\t{netlist.names[flop]}\t{master}\tsync")
    for problem in feed_problems:
        listing.append(f"{BUFFER_PREFIX}*\tfeed\t-\t-\tFAULT\t{problem}")
    print(f"posted buffer feed: {len(feed_flops)} flops, {len(feed_bad)} with an asynchronous clear or preset, "
          f"{len(feed_problems)} other faults", flush=True)
    shown = sorted(feed_bad, key=lambda k: netlist.names[k])
    for flop in shown[:SHOWN]:
        text = "; ".join(f"{label} pin {pin} on net {net}" for label, pin, net in checker.flop_check(flop))
        print(f"    {netlist.names[flop]} ({netlist.masters[flop].name}): {text}")
    if len(shown) > SHOWN:
        print(f"    and {len(shown) - SHOWN} more flops of {len(shown)}")
    for problem in feed_problems[:SHOWN]:
        print(f"    {problem}")
    if len(feed_problems) > SHOWN:
        print(f"    and {len(feed_problems) - SHOWN} more faults of {len(feed_problems)}")
    bad_flops |= feed_bad
    fault_count += len(feed_problems)

    # Write the cone listing
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"# {arguments.netlist}\n")
            report.write("# memory\tpin group\tflop or source\tmaster\tresult\tdetail\n")
            report.write("\n".join(listing) + "\n")
        say(f"wrote {arguments.report}")

    say(f"{time.time() - started:.1f} s")
    if bad_flops or fault_count:
        print(f"CHECK-MACRO-CONTROLS FAIL: {len(tables)} table memories, {len(all_flops)} flops in their control "
              f"and data cones, {len(buffer)} of them the posted buffer's, {len(feed_flops)} flops feeding the buffer, "
              f"{len(bad_flops)} with an asynchronous clear or preset, {fault_count} other faults")
        return 1
    print(f"CHECK-MACRO-CONTROLS PASS: {len(tables)} table memories, {len(all_flops)} flops in their control and data "
          f"cones, {len(buffer)} of them the posted buffer's, {len(feed_flops)} flops feeding the buffer, "
          "none with an asynchronous clear or preset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"CHECK-MACRO-CONTROLS FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"CHECK-MACRO-CONTROLS FAIL: the check stopped on {type(error).__name__}: {error}")
        raise
