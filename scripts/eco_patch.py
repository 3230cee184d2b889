#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist"""

import argparse
import copy
import re
import sys
import zlib

import numpy as np

WORDS = 512
SUPPORT_LIMIT = 24
MATCH_TRIES = 8
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
REGISTER_SUFFIX = re.compile(r"\$_S?DFFE?_[PN]+([01])?[PN]*_$")


# Liberty

def read_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
            if match and depth == 1:
                name = match.group(1)
                cells[name] = {"inputs": [], "outputs": {}, "sequential": False}
                cell_depth = depth
            elif name is not None:
                if re.match(r"(ff|latch|statetable)\s*\(", text) or "clock_gating_integrated_cell" in text:
                    cells[name]["sequential"] = True
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
                if match and depth == cell_depth + 1:
                    pin = match.group(1)
                    pin_depth = depth
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        if match.group(1) == "input":
                            cells[name]["inputs"].append(pin)
                        elif match.group(1) == "output":
                            cells[name]["outputs"].setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        cells[name]["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if name is not None and depth <= cell_depth:
                name = None
    return cells


def compile_function(text, inputs):
    if text is None:
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    names = [name for name in re.findall(r"[A-Za-z_]\w*", expression) if name not in ("ZERO", "ONES")]
    unknown = set(names) - set(inputs)
    if unknown:
        raise ValueError(f"function {text} names {sorted(unknown)}")
    code = compile(expression, text, "eval")
    return code


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}:;,.=#]|\S")


def tokens_of(text):
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.buses = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            self.read_statement(list(tokens_of(statement)))

    def read_statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("module", "endmodule"):
            return
        if head in ("input", "output", "inout", "wire"):
            self.read_declaration(head, tokens[1:])
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.bits(tokens[1:equal])
            right = self.bits(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.assigns.append((target, source))
            return
        master, name = tokens[0], tokens[1]
        pins = {}
        position = tokens.index("(", 2) + 1
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                start = position + 3
                level = 1
                end = start
                while level:
                    if tokens[end] == "(":
                        level += 1
                    elif tokens[end] == ")":
                        level -= 1
                    end += 1
                expression = tokens[start:end - 1]
                pins[pin] = self.bits(expression) if expression else []
                position = end
            else:
                position += 1
        self.instances[name] = (master, pins)

    def read_declaration(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[5:]
        for name in [token for token in tokens if token != ","]:
            if width:
                self.buses[name] = width
            bits = self.bits([name])
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def bits(self, tokens):
        """Bit names of an expression, most significant first"""
        if tokens and tokens[0] == "{":
            result = []
            level = 0
            part = []
            for token in tokens[1:-1]:
                if token in "{(":
                    level += 1
                elif token in "})":
                    level -= 1
                if token == "," and level == 0:
                    result.extend(self.bits(part))
                    part = []
                else:
                    part.append(token)
            result.extend(self.bits(part))
            return result
        if len(tokens) == 1 and "'" in tokens[0]:
            size, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
        name = tokens[0]
        if len(tokens) == 1:
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise ValueError(f"{self.path}: cannot read expression {' '.join(tokens)}")


def register_polarity(name):
    """1 where the register holds the complement of its RTL value"""
    match = REGISTER_SUFFIX.search(name)
    return int(match.group(1)) if match and match.group(1) else 0


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


# Simulation

class Model:
    """Combinational view of a netlist between registers, ports and macros"""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if cell is not None and pin in cell["outputs"]:
                        self.driver[bit] = (name, pin)
                    elif cell is not None:
                        self.loads.setdefault(bit, []).append((name, pin))
                    elif macro_output(pin):
                        self.driver[bit] = (name, f"{pin}[{len(bits) - 1 - index}]")
                    else:
                        self.loads.setdefault(bit, []).append((name, f"{pin}[{len(bits) - 1 - index}]"))
            if cell and cell["sequential"] and "D" in pins:
                self.registers[register_base(name)] = name
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source)
        self.compiled = {}
        for master, cell in cells.items():
            if cell["sequential"]:
                continue
            for pin, function in cell["outputs"].items():
                self.compiled[(master, pin)] = compile_function(function, cell["inputs"])

    def boundary(self, bit):
        """Key of a net that no combinational cell drives, with its inversion"""
        if bit.startswith("1'b"):
            return ("constant", int(bit[3]))
        if bit in self.held:
            return ("constant", self.held[bit])
        driver = self.driver.get(bit)
        if driver is None:
            return (f"port:{bit}", 0)
        if driver[0] == "assign":
            return None
        name, pin = driver
        cell = self.cells.get(self.netlist.instances[name][0])
        if cell is None:
            return (f"macro:{name}/{pin}", 0)
        if cell["sequential"]:
            if "D" in self.netlist.instances[name][1]:
                return ("register:" + register_base(name), register_polarity(name) ^ (pin == "Q_N"))
            return (f"gate:{name}/{pin}", 0)
        return None

    def inputs_of(self, bit):
        driver = self.driver[bit]
        if driver[0] == "assign":
            return [driver[1]]
        master, pins = self.netlist.instances[driver[0]]
        return [pins[pin][0] for pin in self.cells[master]["inputs"] if pins.get(pin)]

    def cone(self, wanted):
        """Nets of the cones of the wanted nets in evaluation order, and their boundary keys"""
        order = []
        support = set()
        state = {}
        stack = list(wanted)
        while stack:
            bit = stack.pop()
            if state.get(bit) == 2:
                continue
            key = self.boundary(bit)
            if key is not None:
                state[bit] = 2
                order.append(bit)
                if key[0] != "constant":
                    support.add(key[0])
                continue
            inputs = self.inputs_of(bit)
            if state.get(bit) == 1:
                state[bit] = 2
                order.append(bit)
                continue
            state[bit] = 1
            stack.append(bit)
            for source in inputs:
                if state.get(source) == 1:
                    raise ValueError(f"combinational loop at {source}")
                if source not in state:
                    stack.append(source)
        return order, support

    def simulate(self, sources, words, wanted=None):
        """Values of the cones of the wanted nets (of every net by default)"""
        if wanted is None:
            wanted = list(self.driver) + list(self.loads)
        order, support = self.cone(wanted)
        values = {}
        for bit in order:
            key = self.boundary(bit)
            if key is None:
                values[bit] = self.evaluate(bit, values, words)
            elif key[0] == "constant":
                values[bit] = np.full(words, ALL_ONES if key[1] else 0, dtype=np.uint64)
            else:
                value = sources(key[0])
                values[bit] = ~value if key[1] else value
        return values

    def evaluate(self, bit, values, words):
        driver = self.driver[bit]
        if driver[0] == "assign":
            return values[driver[1]]
        name, pin = driver
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        scope = {"ZERO": np.zeros(words, dtype=np.uint64), "ONES": np.full(words, ALL_ONES, dtype=np.uint64)}
        for input_pin in cell["inputs"]:
            bits = pins.get(input_pin)
            scope[input_pin] = values[bits[0]] if bits else scope["ZERO"]
        code = self.compiled[(master, pin)]
        if code is None:
            raise ValueError(f"{master}/{pin} has no function")
        return np.asarray(eval(code, {}, scope), dtype=np.uint64)


def random_sources(seed):
    """Biased random words for each boundary key, the same in every netlist"""
    cache = {}

    def value(key):
        if key not in cache:
            generator = np.random.default_rng([seed, zlib.crc32(key.encode())])
            cache[key] = biased(generator.integers(0, 2**64, size=(3, WORDS), dtype=np.uint64))
        return cache[key]
    return value


def exhaustive_sources(keys):
    """Every assignment of the keys, one pattern a bit"""
    keys = sorted(keys)
    patterns = 1 << len(keys)
    words = max(1, patterns // 64)
    lanes = np.arange(64, dtype=np.uint64)
    index = np.arange(words, dtype=np.uint64)
    table = {}
    for position, key in enumerate(keys):
        if position < 6:
            word = np.uint64(0)
            for lane in range(64):
                if (lane >> position) & 1:
                    word |= np.uint64(1) << np.uint64(lane)
            table[key] = np.full(words, word, dtype=np.uint64)
        else:
            bits = (index >> np.uint64(position - 6)) & np.uint64(1)
            table[key] = np.where(bits == 1, ALL_ONES, np.uint64(0)).astype(np.uint64)
    del lanes
    return (lambda key: table[key]), words


def biased(draws):
    """Random words, one in each eight of probability 1/2, the others 1/8, 1/4, 3/4 or 7/8"""
    value = draws[0].copy()
    group = np.arange(WORDS) % 8
    value[group == 1] &= draws[1][group == 1] & draws[2][group == 1]
    value[group == 2] &= draws[1][group == 2]
    value[group == 3] |= draws[1][group == 3]
    value[group == 4] |= draws[1][group == 4] | draws[2][group == 4]
    value[group == 5] &= draws[1][group == 5] & draws[2][group == 5]
    value[group == 6] |= draws[1][group == 6] | draws[2][group == 6]
    return value


def macro_output(pin):
    return pin in ("A_DOUT", "B_DOUT")


# Endpoints: register next states, macro inputs and output ports

def endpoints(model):
    result = {}
    for base, name in model.registers.items():
        master, pins = model.netlist.instances[name]
        result[f"register:{base}"] = (pins["D"][0], register_polarity(name))
    for name, (master, pins) in model.netlist.instances.items():
        if master in model.cells:
            continue
        for pin, bits in pins.items():
            if macro_output(pin):
                continue
            for index, bit in enumerate(bits):
                result[f"macro:{name}/{pin}[{len(bits) - 1 - index}]"] = (bit, 0)
    for bit in model.netlist.outputs:
        result[f"port:{bit}"] = (bit, 0)
    return result


def signature(value):
    return value.tobytes()


class Patch:
    """Edits that give the routed netlist the patched netlist's function"""

    def __init__(self, start, patched, prefix, seed, max_fanout):
        self.start = start
        self.patched = patched
        self.prefix = prefix
        self.seed = seed
        self.count = 0
        self.created_cells = {}
        self.created_nets = []
        self.connections = []
        self.disconnections = []
        self.removed = []
        self.flipped = {}
        self.added_loads = {}
        self.max_fanout = max_fanout
        self.changed = []
        self.memo = {}
        self.copied = {}
        self.proved = 0
        self.report = []

    def log(self, text):
        print(f"eco_patch: {text}", flush=True)
        self.report.append(text)

    def new_name(self, kind):
        self.count += 1
        return f"{self.prefix}{kind}{self.count}"

    # Compare every endpoint of the two netlists on the same random state
    def find_changes(self):
        self.log(f"simulating {len(self.start.netlist.instances)} cells of the start netlist")
        self.start_values = self.start.simulate(random_sources(self.seed), WORDS)
        self.log(f"simulating {len(self.patched.netlist.instances)} cells of the patched netlist")
        self.patched_values = self.patched.simulate(random_sources(self.seed), WORDS)
        start_ends = endpoints(self.start)
        patched_ends = endpoints(self.patched)
        missing = sorted(set(start_ends) ^ set(patched_ends))
        if missing:
            raise SystemExit(f"eco_patch: endpoints in one netlist only: {missing[:20]}")
        for key in sorted(patched_ends):
            start_net, start_polarity = start_ends[key]
            patched_net, patched_polarity = patched_ends[key]
            start_value = self.start_values[start_net] ^ (ALL_ONES if start_polarity else np.uint64(0))
            patched_value = self.patched_values[patched_net] ^ (ALL_ONES if patched_polarity else np.uint64(0))
            if start_polarity != patched_polarity or not np.array_equal(start_value, patched_value):
                self.changed.append(key)
                reason = "reset value" if start_polarity != patched_polarity else "next state"
                self.log(f"changed {key} ({reason})")
        self.log(f"{len(self.changed)} of {len(patched_ends)} endpoints changed")

    # Bring each changed endpoint's cone in, reusing every net of equal function
    # Of several equal nets, those of the cones being replaced come first, the
    # nearest to their endpoint first, so that new cells read what the old
    # cells read.
    def build(self):
        index = {}
        for net, value in self.start_values.items():
            if net.startswith("1'b"):
                continue
            index.setdefault(signature(value), []).append(net)
        self.index = index
        self.preference = {}
        for key in self.changed:
            kind, name = key.split(":", 1)
            if kind != "register":
                raise SystemExit(f"eco_patch: no edit for a changed {kind} endpoint {name}")
            start_cell = self.start.registers[name]
            order, support = self.start.cone([self.start.netlist.instances[start_cell][1]["D"][0]])
            for rank, net in enumerate(order):
                self.preference[net] = max(self.preference.get(net, -1), rank)
        for key in self.changed:
            self.flip_register(key)
        for key in self.changed:
            name = key.split(":", 1)[1]
            start_cell = self.start.registers[name]
            patched_cell = self.patched.registers[name]
            start_net = self.start.netlist.instances[start_cell][1]["D"][0]
            patched_net = self.patched.netlist.instances[patched_cell][1]["D"][0]
            pin = (start_cell, "D")
            net = self.copy(patched_net)
            self.added_loads[net] = self.added_loads.get(net, 0) + 1
            if net != start_net:
                self.disconnections.append((start_net, pin))
                self.connections.append((net, pin))
                self.log(f"{start_cell}/D moves from {start_net} to {net}")
        self.sweep()

    # A register whose reset value changes holds the complement from now on
    def flip_register(self, key):
        name = key.split(":", 1)[1]
        start_cell = self.start.registers[name]
        patched_cell = self.patched.registers[name]
        if register_polarity(start_cell) == register_polarity(patched_cell):
            return
        start_q = self.start.netlist.instances[start_cell][1]["Q"][0]
        patched_q = self.patched.netlist.instances[patched_cell][1]["Q"][0]
        complement = self.new_name("net")
        self.created_nets.append(complement)
        inverter = self.new_name("cell")
        self.created_cells[inverter] = ("sg13g2_inv_1", {"A": complement, "Y": start_q})
        self.disconnections.append((start_q, (start_cell, "Q")))
        self.connections.append((complement, (start_cell, "Q")))
        scan_loads = [load for load in self.start.loads.get(start_q, []) if load[1] == "SCD"]
        for load in scan_loads:
            self.disconnections.append((start_q, load))
            self.connections.append((complement, load))
        self.memo[patched_q] = complement
        self.flipped[start_cell] = (complement, inverter)
        self.log(f"{start_cell} holds the complement on {complement}; {inverter} drives {start_q} "
                 f"for its {len(self.start.loads.get(start_q, [])) - len(scan_loads)} functional loads, "
                 f"and {len(scan_loads)} scan input stays on the register")

    def copy(self, net):
        if net in self.memo:
            return self.memo[net]
        match = self.verified_match(net)
        if match is not None:
            self.memo[net] = match
            return match
        key = self.patched.boundary(net)
        if key is not None:
            self.memo[net] = self.boundary_net(net, key)
            return self.memo[net]
        name, pin = self.patched.driver[net]
        master, pins = self.patched.netlist.instances[name]
        cell = self.patched.cells[master]
        instance = self.new_name("cell")
        output = self.new_name("net")
        self.created_nets.append(output)
        self.memo[net] = output
        connections = {pin: output}
        for input_pin in cell["inputs"]:
            if pins.get(input_pin):
                connections[input_pin] = self.copy(pins[input_pin][0])
                self.added_loads[connections[input_pin]] = self.added_loads.get(connections[input_pin], 0) + 1
        self.created_cells[instance] = (master, connections)
        self.copied[instance] = name
        return output

    # Registers, ports and memories are found by name
    def boundary_net(self, net, key):
        kind, name = key[0].split(":", 1)
        if kind == "register":
            cell = self.start.registers[name]
            if cell in self.flipped:
                complement, inverter = self.flipped[cell]
                return complement if key[1] else self.start.netlist.instances[cell][1]["Q"][0]
            if register_polarity(cell) == key[1]:
                return self.start.netlist.instances[cell][1]["Q"][0]
        elif kind == "port":
            return name
        elif kind == "macro":
            instance, pin = name.split("/")
            bus, bit = pin.rstrip("]").split("[")
            bits = self.start.netlist.instances[instance][1][bus]
            return bits[len(bits) - 1 - int(bit)]
        raise SystemExit(f"eco_patch: {net} ({key[0]}) has no counterpart in the start netlist")

    # A net of the start netlist with the same signature, proved equal over its whole support
    def verified_match(self, net):
        candidates = self.index.get(signature(self.patched_values[net]), [])
        candidates = sorted(candidates, key=lambda candidate: -self.preference.get(candidate, -1))
        tries = 0
        for candidate in candidates:
            if tries == MATCH_TRIES:
                break
            fanout = len(self.start.loads.get(candidate, [])) + self.added_loads.get(candidate, 0)
            if fanout >= self.max_fanout:
                continue
            tries += 1
            patched_order, patched_support = self.patched.cone([net])
            start_order, start_support = self.start.cone([candidate])
            support = patched_support | start_support
            if len(support) > SUPPORT_LIMIT:
                self.log(f"{net} is like {candidate} on random states, but its support of {len(support)} is too large to prove")
                continue
            sources, words = exhaustive_sources(support)
            left = self.patched.simulate(sources, words, [net])[net]
            right = self.start.simulate(sources, words, [candidate])[candidate]
            if not np.array_equal(left, right):
                self.log(f"{net} is like {candidate} on random states, but not on all {1 << len(support)} states of its support")
                continue
            self.proved += 1
            return candidate
        return None

    # Remove the cells that no longer drive anything
    def sweep(self):
        loads = {net: set(items) for net, items in self.start.loads.items()}
        for net, pin in self.disconnections:
            loads.get(net, set()).discard(pin)
        for net, pin in self.connections:
            loads.setdefault(net, set()).add(pin)
        for name, (master, pins) in self.created_cells.items():
            cell = self.start.cells[master]
            for pin in cell["inputs"]:
                if pin in pins:
                    loads.setdefault(pins[pin], set()).add((name, pin))
        ports = set(self.start.netlist.outputs)
        queue = [(net, pin[0]) for net, pin in self.disconnections]
        removed = set()
        self.origin = {}
        while queue:
            net, origin = queue.pop()
            driver = self.start.driver.get(net)
            if driver is None or driver[0] == "assign" or driver[0] in removed or net in ports:
                continue
            name = driver[0]
            master, pins = self.start.netlist.instances[name]
            cell = self.start.cells.get(master)
            if cell is None or cell["sequential"]:
                continue
            outputs = [pins[pin][0] for pin in cell["outputs"] if pins.get(pin)]
            live = False
            for output in outputs:
                for load_name, load_pin in loads.get(output, set()):
                    load_master = self.start.netlist.instances.get(load_name, (None,))[0]
                    load_cell = self.start.cells.get(load_master)
                    if load_cell is not None and not load_cell["outputs"]:
                        continue
                    live = True
            if live:
                continue
            removed.add(name)
            self.removed.append(name)
            self.origin[name] = origin
            for output in outputs:
                for load_name, load_pin in list(loads.get(output, set())):
                    if load_name not in removed:
                        removed.add(load_name)
                        self.removed.append(load_name)
                        self.origin[load_name] = origin
            for pin in cell["inputs"]:
                if pins.get(pin):
                    loads.get(pins[pin][0], set()).discard((name, pin))
                    queue.append((pins[pin][0], origin))
        for name in self.removed:
            self.log(f"remove {name} {self.start.netlist.instances[name][0]}, of the old cone of {self.origin[name]}")

    # Apply the edits to the start netlist and compare every endpoint again
    def check(self, seed):
        netlist = self.start.netlist
        instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                     for name, (master, pins) in netlist.instances.items()}
        for net, (name, pin) in self.disconnections:
            bits = instances[name][1][pin]
            bits[bits.index(net)] = None
        for net, (name, pin) in self.connections:
            bits = instances[name][1][pin]
            bits[bits.index(None)] = net
        for name, (master, pins) in self.created_cells.items():
            instances[name] = (master, {pin: [net] for pin, net in pins.items()})
        for name in self.removed:
            del instances[name]
        for name, (master, pins) in instances.items():
            for pin, bits in pins.items():
                if None in bits:
                    raise SystemExit(f"eco_patch: {name}/{pin} left unconnected")
        for name in self.flipped:
            base = register_base(name)
            patched_name = self.patched.registers[base]
            instances[patched_name] = instances.pop(name)
        edited_netlist = copy.copy(netlist)
        edited_netlist.instances = instances
        edited = Model(edited_netlist, self.start.cells, self.start.held)
        start_ends = endpoints(edited)
        patched_ends = endpoints(self.patched)
        values = edited.simulate(random_sources(seed), WORDS)
        patched_values = self.patched.simulate(random_sources(seed), WORDS)
        differ = []
        for key, (net, polarity) in patched_ends.items():
            start_net, start_polarity = start_ends[key]
            left = values[start_net] ^ (ALL_ONES if start_polarity else np.uint64(0))
            right = patched_values[net] ^ (ALL_ONES if polarity else np.uint64(0))
            if not np.array_equal(left, right):
                differ.append(key)
        if differ:
            raise SystemExit(f"eco_patch: after the edits {len(differ)} endpoints still differ: {differ[:10]}")
        self.log(f"after the edits all {len(patched_ends)} endpoints agree on a second random state")

    def write(self, path, report, sources):
        self.log(f"{len(self.created_cells)} cells added, {len(self.removed)} removed, "
                 f"{self.proved} nets of the patched netlist proved equal to nets of the start")
        removed = set(self.removed)
        pins = {}
        for name, (master, connections) in self.start.netlist.instances.items():
            for pin, bits in connections.items():
                for bit in bits:
                    pins[bit] = pins.get(bit, 0) + (0 if name in removed else 1)
        for net, pin in self.disconnections:
            pins[net] -= 1
        for net, pin in self.connections:
            pins[net] = pins.get(net, 0) + 1
        for name, (master, connections) in self.created_cells.items():
            for net in connections.values():
                pins[net] = pins.get(net, 0) + 1
        ports = set(self.start.netlist.inputs) | set(self.start.netlist.outputs)
        emptied = sorted(net for net, count in pins.items()
                         if count == 0 and net not in ports and not net.startswith("1'b"))
        moves = list(zip(self.disconnections, self.connections))
        lines = ["# ECO 1 netlist changes", "#",
                 "# Generated by scripts/eco_patch.py; do not edit. From",
                 *[f"#   {source}" for source in sources],
                 f"# {len(self.changed)} endpoints changed: "
                 + ", ".join(key.split(':', 1)[1] for key in self.changed), ""]
        lines.append("# New nets")
        lines.extend(f"make_net {net}" for net in self.created_nets)
        lines.append("")
        lines.append("# Pins moved to other nets")
        for (old_net, (cell, pin)), (new_net, _) in moves:
            lines.append(f"disconnect_pin {tcl_name(old_net)} {tcl_name(cell + '/' + pin)}")
            lines.append(f"connect_pin {tcl_name(new_net)} {tcl_name(cell + '/' + pin)}")
        lines.append("")
        lines.append("# New cells and their pins")
        for name, (master, connections) in self.created_cells.items():
            origin = f"  ;# {self.copied[name]}" if name in self.copied else "  ;# inverts a register that holds the complement"
            lines.append(f"make_instance {name} {master}{origin}")
            for pin, net in connections.items():
                lines.append(f"connect_pin {tcl_name(net)} {name}/{pin}")
        lines.append("")
        lines.append("# Cells left without loads")
        for name in self.removed:
            lines.append(f"delete_instance [get_cells {tcl_name(name)}]  ;# {self.start.netlist.instances[name][0]} for {self.origin[name]}")
        lines.append("")
        lines.append("# Nets left without pins")
        for net in emptied:
            lines.append(f"delete_net [get_nets {tcl_name(net)}]")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        self.log(f"{len(emptied)} nets left without pins; changes written to {path}")
        with open(report, "w") as handle:
            handle.write("\n".join(self.report) + "\n")


def tcl_name(name):
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return "{" + escaped + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"],
                        help="input held in functional mode, NAME=0|1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-fanout", type=int, default=8, help="loads a reused net may reach")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    print(f"eco_patch: reading {arguments.liberty}", flush=True)
    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    print(f"eco_patch: reading {arguments.start}", flush=True)
    start = Model(Netlist(arguments.start), cells, held)
    print(f"eco_patch: reading {arguments.netlist}", flush=True)
    patched = Model(Netlist(arguments.netlist), cells, held)
    patch = Patch(start, patched, arguments.prefix, arguments.seed, arguments.max_fanout)
    patch.find_changes()
    patch.build()
    patch.check(arguments.seed + 1)
    patch.write(arguments.out, arguments.report, [arguments.start, arguments.netlist])


if __name__ == "__main__":
    sys.exit(main())
