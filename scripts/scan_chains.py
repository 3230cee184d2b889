#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
REGISTER_CLOCK = "reg_clk"
CORE_CLOCK = "clk"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
RESET_PORTS = ("rst_n", "reg_rst_n")

# Kit cells that pass a signal on unchanged, or inverted, in one cycle
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate4sd")
AND_GATES = ("sg13g2_and2_",)
INVERTERS = ("sg13g2_inv_",)
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
LOCKUP_LATCHES = ("sg13g2_dllrq_", "sg13g2_dllr_")
TIE_HIGH = ("sg13g2_tiehi",)
TIE_LOW = ("sg13g2_tielo",)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Cell:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.outputs = set()
        self.widths = {}


def read_cell_models(paths):
    """Return {cell: Cell} with the port directions of the kit's models."""
    cells = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for found in header.finditer(text):
            cell = Cell(found.group(1))
            cell.ports = [p.strip() for p in found.group(2).split(",") if p.strip()]
            body = text[found.end():text.find("endmodule", found.end())]
            for direction, width, names in re.findall(
                    r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", body):
                for port in names.split(","):
                    port = port.strip()
                    if not port:
                        continue
                    if direction == "output":
                        cell.outputs.add(port)
                    if width:
                        high, low = (int(v) for v in re.findall(r"\d+", width))
                        cell.widths[port] = (high, low)
            cells[cell.name] = cell
    return cells


class Netlist:
    """Bit-level connectivity of the top module of a structural netlist."""

    def __init__(self, path, top, cells):
        self.cells = cells
        self.ranges = {}
        self.port_direction = {}
        self.instances = {}
        self.master = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.unknown_masters = set()
        self.read(path, top)

    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit in self.alias and self.alias[bit] != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.alias[first] = second

    def bits(self, tokens):
        """Bit names, most significant first, of one expression."""
        if not tokens:
            return []
        if tokens[0] == "{":
            result = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return result + self.bits(part)
        first = tokens[0]
        constant = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", first)
        if constant:
            width = int(constant.group(1) or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * width
            value = int(digits, base)
            return ["1'b%d" % ((value >> k) & 1) for k in range(width - 1, -1, -1)]
        if re.match(r"\d+$", first):
            value = int(first)
            return ["1'b%d" % ((value >> k) & 1) for k in range(31, -1, -1)]
        name = first[1:] if first.startswith("\\") else first
        if len(tokens) > 1 and tokens[1] == "[":
            inside = tokens[2:tokens.index("]")]
            if ":" in inside:
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, k) for k in range(high, low + step, step)]
            return ["%s[%s]" % (name, inside[0])]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, k) for k in range(high, low + step, step)]
        return [name]

    def read(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        tokens = TOKEN.findall(text)
        position = 0
        inside = False
        found_top = False
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if not inside:
                if token == "module" and tokens[position] in (top, "\\" + top):
                    inside = True
                    found_top = True
                    while tokens[position] != ";":
                        position += 1
                    position += 1
                continue
            if token == "endmodule":
                break
            if token != ";":
                statement.append(token)
                continue
            if statement:
                self.statement(statement)
            statement = []
        if not found_top:
            raise SystemExit("scan chains: module %s not found in %s" % (top, path))

    def statement(self, words):
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
            rest = words[1:]
            if rest and rest[0] in ("wire", "reg", "logic"):
                rest = rest[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if span:
                    self.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    self.port_direction[name] = keyword
            return
        if keyword == "assign":
            equal = words.index("=")
            left = self.bits(words[1:equal])
            right = self.bits(words[equal + 1:])
            right = right[-len(left):] if len(right) >= len(left) else ["1'b0"] * (len(left) - len(right)) + right
            for target, source in zip(left, right):
                self.join(target, source)
            return
        if keyword in ("timeunit", "timeprecision", "parameter", "localparam", "specify", "`timescale"):
            return
        master = keyword
        index = 1
        if words[index] == "#":
            depth = 0
            while True:
                index += 1
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = words[index]
        name = name[1:] if name.startswith("\\") else name
        self.instances[name] = {}
        self.master[name] = master
        cell = self.cells.get(master)
        if cell is None:
            self.unknown_masters.add(master)
        body = words[index + 2:-1]
        position = 0
        while position < len(body):
            if body[position] != ".":
                position += 1
                continue
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = body[position + 3:end]
            position = end + 1
            connected = self.bits(expression)
            if not connected:
                continue
            if cell is not None and pin in cell.widths:
                high, low = cell.widths[pin]
                step = -1 if high >= low else 1
                pins = ["%s[%d]" % (pin, k) for k in range(high, low + step, step)]
            else:
                pins = [pin] if len(connected) == 1 else \
                    ["%s[%d]" % (pin, k) for k in range(len(connected) - 1, -1, -1)]
            for pin_bit, net in zip(pins, connected):
                self.instances[name][pin_bit] = net

    def resolve(self):
        """Record the driver and the loads of every net after aliasing."""
        for name, pins in self.instances.items():
            cell = self.cells.get(self.master[name])
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                base = pin.split("[")[0]
                if cell is not None and base in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.ports = {}
        for port, direction in self.port_direction.items():
            names = self.bits([port])
            for bit in names:
                self.ports[bit] = (self.find(bit), direction)
        self.input_of_net = {}
        for bit, (net, direction) in self.ports.items():
            if direction == "input":
                self.input_of_net[net] = bit

    def source(self, net):
        """What drives a net: ('port', name), ('const', value), ('cell', instance, pin) or ('none',)."""
        if net.startswith("1'b"):
            return ("const", net[3:])
        if net in self.input_of_net:
            return ("port", self.input_of_net[net])
        if net in self.driver:
            instance, pin = self.driver[net]
            return ("cell", instance, pin)
        return ("none",)

    def kind(self, instance):
        master = self.master[instance]
        if master.startswith(BUFFERS):
            return "buffer"
        if master.startswith(INVERTERS):
            return "inverter"
        if master.startswith(CLOCK_GATES):
            return "clock_gate"
        if master.startswith(LOCKUP_LATCHES):
            return "latch"
        if master.startswith(AND_GATES):
            return "and"
        if master.startswith(TIE_HIGH):
            return "tie1"
        if master.startswith(TIE_LOW):
            return "tie0"
        cell = self.cells.get(master)
        if cell is not None and "SCD" in cell.ports and "SCE" in cell.ports:
            return "scan_flop"
        if cell is not None and "CLK" in cell.ports and "D" in cell.ports and "Q" in cell.outputs:
            return "flop"
        return "other"

    def trace_back(self, net, through):
        """Follow a net back through the given cell kinds; return its source and inversion."""
        inverted = False
        seen = set()
        while True:
            source = self.source(net)
            if source[0] != "cell":
                if source[0] == "const" and inverted and source[1] in "01":
                    return ("const", "1" if source[1] == "0" else "0"), False
                return source, inverted
            instance = source[1]
            kind = self.kind(instance)
            if kind == "tie1":
                return ("const", "0" if inverted else "1"), False
            if kind == "tie0":
                return ("const", "1" if inverted else "0"), False
            if kind not in through or instance in seen:
                return source, inverted
            seen.add(instance)
            pins = self.instances[instance]
            if kind == "inverter":
                inverted = not inverted
                net = pins.get("A")
            elif kind == "buffer":
                net = pins.get("A")
            elif kind == "clock_gate":
                net = pins.get("CLK")
            elif kind == "latch":
                net = pins.get("D")
            elif kind == "and":
                enable, enable_inverted = self.trace_back(pins.get("B"), ("buffer", "inverter"))
                if enable != ("port", SCAN_ENABLE) or enable_inverted:
                    return source, inverted
                net = pins.get("A")
            if net is None:
                return ("none",), inverted


def trace(netlist):
    """Return (flops, chains, errors) of a netlist."""
    errors = []
    netlist.resolve()
    scan_flops = [name for name in netlist.instances if netlist.kind(name) == "scan_flop"]
    plain_flops = [name for name in netlist.instances if netlist.kind(name) == "flop"]
    if plain_flops:
        errors.append("%d flops without scan, such as %s" % (len(plain_flops), plain_flops[0]))

    # Clock domain of every flop
    domain = {}
    for name in scan_flops + plain_flops:
        clock = netlist.instances[name].get("CLK")
        source, inverted = netlist.trace_back(clock, ("buffer", "inverter", "clock_gate")) if clock else (("none",), False)
        if source[0] == "port" and not inverted:
            domain[name] = source[1]
        else:
            domain[name] = None
            errors.append("flop %s has no rising clock from a port (%s)" % (name, source))

    # Scan enable of every flop
    enable_missing = 0
    for name in scan_flops:
        enable = netlist.instances[name].get("SCE")
        source, inverted = netlist.trace_back(enable, ("buffer", "inverter")) if enable else (("none",), False)
        if source != ("port", SCAN_ENABLE) or inverted:
            enable_missing += 1
            if enable_missing <= 5:
                errors.append("scan flop %s has SCE from %s, not %s" % (name, source, SCAN_ENABLE))
    if enable_missing > 5:
        errors.append("%d scan flops in all without %s on SCE" % (enable_missing, SCAN_ENABLE))

    # Predecessor of every scan flop along the scan path
    successors = defaultdict(list)
    orphans = []
    for name in scan_flops:
        data = netlist.instances[name].get("SCD")
        source, inverted = netlist.trace_back(data, ("buffer", "inverter", "latch")) if data else (("none",), False)
        if source[0] == "port" and source[1].startswith(SCAN_IN + "["):
            successors[source[1]].append((name, inverted))
        elif source[0] == "cell" and netlist.kind(source[1]) == "scan_flop" and source[2] in ("Q", "Q_N"):
            successors[source[1]].append((name, inverted ^ (source[2] == "Q_N")))
        else:
            orphans.append((name, source))
    for name, source in orphans[:5]:
        errors.append("scan flop %s takes SCD from %s, not from a chain" % (name, source))
    if len(orphans) > 5:
        errors.append("%d scan flops in all off every chain" % len(orphans))
    for start, following in successors.items():
        if len(following) > 1:
            errors.append("the chain branches after %s into %s" % (start, ", ".join(f for f, _ in following[:4])))

    # Walk each chain from its scan input to its scan output
    chains = []
    on_chain = set()
    for k in range(CHAINS):
        port = "%s[%d]" % (SCAN_IN, k)
        flops = []
        parity = False
        node = port
        while successors.get(node):
            node, inverted = successors[node][0]
            if node in on_chain:
                errors.append("chain %d runs into %s a second time" % (k, node))
                break
            on_chain.add(node)
            parity ^= inverted
            flops.append(node)
        out_net = netlist.ports.get("%s[%d]" % (SCAN_OUT, k), (None,))[0]
        # The chain reaches its port through buffers and the gate that scan_en opens
        source, inverted = netlist.trace_back(out_net, ("buffer", "inverter", "and")) if out_net else (("none",), False)
        if source[0] == "cell" and source[2] == "Q_N":
            inverted = not inverted
        end = source[1] if source[0] == "cell" else source
        if not flops:
            errors.append("chain %d: %s reaches no scan flop" % (k, port))
        elif end != flops[-1]:
            errors.append("chain %d: %s[%d] shows %s, not the last flop %s" % (k, SCAN_OUT, k, end, flops[-1]))
        chains.append({"index": k, "flops": flops, "invert": parity ^ inverted})

    return scan_flops, domain, chains, errors


def first_stage(netlist, name, domain):
    """Why a flop is the first stage of a synchronizer, or None."""
    data = netlist.instances[name].get("D")
    if data is None:
        return None
    source, _ = netlist.trace_back(data, ("buffer", "inverter"))
    if source[0] == "cell" and netlist.kind(source[1]) in ("scan_flop", "flop"):
        other = domain.get(source[1])
        if other is not None and other != domain.get(name):
            return "its D comes from %s on %s" % (source[1], other)
    if source[0] == "const":
        reset = netlist.instances[name].get("RESET_B")
        if reset is not None:
            origin, _ = netlist.trace_back(reset, ("buffer", "inverter"))
            if origin[0] == "port" and origin[1] in RESET_PORTS:
                return "it is the first stage of the %s synchronizer" % origin[1]
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="coypu_demod")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the kit's cells and macros")
    parser.add_argument("--table", help="write chain lengths and inversions for the shift testbench")
    parser.add_argument("--report", help="write the chain report here too")
    parser.add_argument("--order", help="write every chain's flops in shift order")
    arguments = parser.parse_args()

    print("scan chains: reading %s" % arguments.netlist, flush=True)
    netlist = Netlist(arguments.netlist, arguments.top, read_cell_models(arguments.cells))
    if netlist.unknown_masters:
        raise SystemExit("scan chains: no model for %s" % ", ".join(sorted(netlist.unknown_masters)))
    print("scan chains: %d instances" % len(netlist.instances), flush=True)
    scan_flops, domain, chains, errors = trace(netlist)

    # Check domains and chain ends
    lines = []
    lines.append("%-5s %6s %-8s %-6s %-50s %s" % ("chain", "length", "domain", "invert", "first flop", "last flop"))
    for chain in chains:
        k = chain["index"]
        flops = chain["flops"]
        domains = sorted({str(domain.get(f)) for f in flops})
        wanted = REGISTER_CLOCK if k == 0 else CORE_CLOCK
        if flops and domains != [wanted]:
            counts = ", ".join("%d on %s" % (sum(1 for f in flops if str(domain.get(f)) == d), d) for d in domains)
            errors.append("chain %d must hold only %s flops, holds %s" % (k, wanted, counts))
        if flops:
            reason = first_stage(netlist, flops[-1], domain)
            if reason:
                errors.append("chain %d ends on %s, and %s" % (k, flops[-1], reason))
        lines.append("%-5d %6d %-8s %-6s %-50s %s" % (
            k, len(flops), "/".join(domains) if flops else "-", "yes" if chain["invert"] else "no",
            flops[0] if flops else "-", flops[-1] if flops else "-"))
    total = sum(len(c["flops"]) for c in chains)
    lines.append("%d scan flops, %d on chains" % (len(scan_flops), total))
    if total != len(scan_flops):
        placed = {f for c in chains for f in c["flops"]}
        example = next(f for f in scan_flops if f not in placed)
        errors.append("%d scan flops are on no chain (a loop or a branch), such as %s"
                      % (len(scan_flops) - total, example))

    # List the synchronizer first stages and where they sit
    position = {f: (c["index"], k) for c in chains for k, f in enumerate(c["flops"])}
    for name in sorted(scan_flops):
        reason = first_stage(netlist, name, domain)
        if reason:
            chain, place = position.get(name, (None, None))
            where = "flop %d of %d in chain %d" % (place + 1, len(chains[chain]["flops"]), chain) \
                if chain is not None else "on no chain"
            lines.append("first stage %s, %s: %s" % (name, where, reason))
    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines + ["error: " + e for e in errors]) + "\n")

    # Write the flops of each chain in order
    if arguments.order:
        with open(arguments.order, "w") as order:
            for chain in chains:
                for place, flop in enumerate(chain["flops"]):
                    order.write("%d %d %s\n" % (chain["index"], place, flop))
        print("scan chains: wrote %s" % arguments.order)

    # Write the table for the shift testbench
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("// chain lengths\n@0\n")
            for chain in chains:
                table.write("%08x\n" % len(chain["flops"]))
            table.write("// chain inversions\n@%x\n" % CHAINS)
            for chain in chains:
                table.write("%08x\n" % int(chain["invert"]))
        print("scan chains: wrote %s" % arguments.table)

    for error in errors:
        print("scan chains: error: %s" % error)
    if errors:
        print("SCAN CHAINS FAIL: %d errors" % len(errors))
        return 1
    print("SCAN CHAINS PASS: %d chains, %d flops" % (CHAINS, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
