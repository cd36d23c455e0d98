#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

# CELL MODELS
# Every output bit depends on the same bit of each input.
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$bweqx"}
# Bit i of the output depends on bits 0 to i of each input.
RIPPLE = {"$add", "$sub", "$neg"}
# Every output bit depends on every input bit.
DENSE = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
         "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$mul",
         "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift",
         "$shiftx", "$lut", "$sop"}
SELECT = {"$mux", "$bwmux", "$pmux", "$bmux", "$demux", "$tribuf"}
IGNORED = {"$meminit", "$meminit_v2", "$memwr", "$memwr_v2", "$scopeinfo"}

# Flip-flops: the asynchronous control and the inputs that decide the next value.
FLOPS = {
    "$dff": (None, ["D"]),
    "$dffe": (None, ["D", "EN"]),
    "$sdff": (None, ["D", "SRST"]),
    "$sdffe": (None, ["D", "SRST", "EN"]),
    "$sdffce": (None, ["D", "SRST", "EN"]),
    "$adff": ("ARST", ["D"]),
    "$adffe": ("ARST", ["D", "EN"]),
    "$aldff": ("ALOAD", ["D"]),
    "$aldffe": ("ALOAD", ["D", "EN"]),
}

# ECP5 cells kept as black boxes. A register cell names its clock, its asynchronous
# control (active high), the value that control forces and the inputs of its next value.
COMBINATIONAL_CELLS = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "PFUMX": {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "OB": {"O": ["I"]},
    "BB": {"O": ["I", "T", "B"]},
}
REGISTER_CELLS = {
    "IFS1P3DX": ("SCLK", "CD", 0, ["D", "SP"], ["Q"]),
    "OFS1P3DX": ("SCLK", "CD", 0, ["D", "SP"], ["Q"]),
    "OFS1P3BX": ("SCLK", "PD", 1, ["D", "SP"], ["Q"]),
    "IDDRX2F": ("SCLK", "RST", 0, ["D", "ALIGNWD"], ["Q0", "Q1", "Q2", "Q3"]),
    "ODDRX1F": ("SCLK", "RST", 0, ["D0", "D1"], ["Q"]),
    "ODDRX2F": ("SCLK", "RST", 0, ["D0", "D1", "D2", "D3"], ["Q"]),
}
# Clock cells and the delay line's flag drive no reset and no register of a reset domain.
OPAQUE_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF"}
DELAY_CELL = "DELAYF"

# Gates whose output takes a value whenever one input takes a given value.
FORCING = {"$or": (1, 1), "$reduce_or": (1, 1), "$logic_or": (1, 1), "$reduce_bool": (1, 1),
           "$and": (0, 0), "$reduce_and": (0, 0), "$logic_and": (0, 0)}

VARIANTS = ("A", "B")


class InputError(Exception):
    pass


def forcing_bits(kind, bits, index):
    # a wide operand of a logical AND is zero only when every bit is, so no one bit forces it
    if kind in BITWISE:
        return bits[index:index + 1]
    if kind == "$logic_and" and len(bits) != 1:
        return []
    return bits


def parameter(cell, name, default=None):
    value = cell["parameters"].get(name, default)
    if value is None:
        raise InputError(f"cell {cell['name']} ({cell['type']}) has no parameter {name}")
    if isinstance(value, int):
        return value
    try:
        return int(value, 2)
    except ValueError:
        raise InputError(f"cell {cell['name']} parameter {name} is not a constant: {value}")


def bit_of(value, name):
    if isinstance(value, int):
        return value
    if value in ("0", "1", "x", "z"):
        return value
    raise InputError(f"connection {name} holds {value!r}, which is neither a net nor a constant")


class Netlist:
    def __init__(self, path, variant, top):
        self.variant = variant
        try:
            with open(path) as handle:
                data = json.load(handle)
            module = data["modules"][top]
        except (OSError, ValueError, KeyError) as error:
            raise InputError(f"cannot read {top} from {path}: {error}")

        self.names = defaultdict(list)
        self.by_name = {}
        for name, net in module["netnames"].items():
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for position, value in enumerate(net["bits"]):
                if not isinstance(value, int):
                    continue
                index = offset + (width - 1 - position if net.get("upto") else position)
                self.by_name[name if width == 1 else f"{name}[{index}]"] = value
                if width == 1 or name not in self.by_name:
                    self.by_name[name] = value
                if not net.get("hide_name", 0):
                    self.names[value].append((name, index, width))

        self.driver = {}          # bit: ("comb", inputs) or ("state", register bit) or ("stop",)
        self.registers = []       # bits of every register: name, clock, reset literal, inputs
        self.gates = {}           # bit: (type, input bits) for the reset derivation
        self.async_value = {}     # bit: (control literal, forced value, data bit)
        for name, port in module["ports"].items():
            for value in port["bits"]:
                if isinstance(value, int) and port["direction"] != "output":
                    self.drive(value, ("stop",), f"port {name}")
        for name, cell in module["cells"].items():
            cell["name"] = name
            self.add_cell(cell)

    def drive(self, bit, how, what):
        if not isinstance(bit, int):
            return
        if bit in self.driver:
            raise InputError(f"net bit {bit} ({self.net_name(bit)}) has two drivers, the second {what}")
        self.driver[bit] = how

    def driven(self, bit):
        if bit not in self.driver:
            raise InputError(f"net {self.net_name(bit)} has no driver")
        return self.driver[bit]

    def pins(self, cell, port):
        if port not in cell["connections"]:
            raise InputError(f"cell {cell['name']} ({cell['type']}) has no connection {port}")
        return [bit_of(value, f"{cell['name']}.{port}") for value in cell["connections"][port]]

    def add_cell(self, cell):
        kind = cell["type"]
        name = cell["name"]
        if kind in IGNORED:
            return
        if kind in FLOPS:
            return self.add_flop(cell)
        if kind in COMBINATIONAL_CELLS:
            return self.add_blackbox(cell, COMBINATIONAL_CELLS[kind])
        if kind in REGISTER_CELLS:
            return self.add_register_cell(cell)
        if kind in OPAQUE_CELLS:
            for port in self.outputs(cell):
                for bit in self.pins(cell, port):
                    self.drive(bit, ("stop",), name)
            return
        if kind == DELAY_CELL:
            self.add_blackbox(cell, {"Z": ["A"]}, stopped=["CFLAG"])
            return
        if kind in ("$memrd", "$memrd_v2"):
            return self.add_memory_read(cell)
        if kind in BITWISE | RIPPLE | DENSE | SELECT:
            return self.add_gate(cell)
        raise InputError(f"cell {name} has type {kind}, which the check does not model")

    def add_gate(self, cell):
        kind = cell["type"]
        outputs = self.pins(cell, "Y")
        if "port_directions" not in cell:
            raise InputError(f"cell {cell['name']} ({kind}) has no port directions")
        inputs = {port: self.pins(cell, port) for port, direction in cell["port_directions"].items()
                  if direction == "input"}
        width = len(outputs)

        def extend(port, index):
            bits = inputs[port]
            if index < len(bits):
                return [bits[index]]
            signed = parameter(cell, f"{port}_SIGNED", 0)
            return [bits[-1]] if signed and bits else []

        for index, bit in enumerate(outputs):
            if kind in BITWISE:
                deps = [b for port in inputs for b in extend(port, index)]
            elif kind in RIPPLE:
                deps = [b for port in inputs for b in inputs[port][:index + 1]]
                for port in inputs:
                    if index >= len(inputs[port]):
                        deps += extend(port, index)
            elif kind == "$mux":
                deps = inputs["A"][index:index + 1] + inputs["B"][index:index + 1] + inputs["S"]
            elif kind == "$bwmux":
                deps = [inputs[port][index] for port in ("A", "B", "S")]
            elif kind == "$pmux":
                deps = [inputs["A"][index]] + inputs["B"][index::width] + inputs["S"]
            elif kind == "$bmux":
                deps = inputs["A"][index::width] + inputs["S"]
            elif kind == "$demux":
                deps = [inputs["A"][index % len(inputs["A"])]] + inputs["S"]
            elif kind == "$tribuf":
                deps = [inputs["A"][index]] + inputs["EN"]
            else:
                deps = [b for bits in inputs.values() for b in bits]
            self.drive(bit, ("comb", [b for b in deps if isinstance(b, int)]), cell["name"])
            self.gates[bit] = (kind, inputs, index)

    def outputs(self, cell):
        directions = cell.get("port_directions", {})
        for port in cell["connections"]:
            if port not in directions:
                raise InputError(f"cell {cell['name']} ({cell['type']}) has no direction for {port}")
        return [port for port in cell["connections"] if directions[port] == "output"]

    def add_blackbox(self, cell, outputs, stopped=()):
        for port in self.outputs(cell):
            if port not in outputs and port not in stopped:
                raise InputError(f"cell {cell['name']} ({cell['type']}) drives {port}, which the check does not model")
        for port in stopped:
            for bit in cell["connections"].get(port, []):
                self.drive(bit_of(bit, f"{cell['name']}.{port}"), ("stop",), cell["name"])
        for port, sources in outputs.items():
            deps = [b for source in sources for b in self.pins(cell, source) if isinstance(b, int)]
            for bit in self.pins(cell, port):
                self.drive(bit, ("comb", deps), cell["name"])

    def add_memory_read(self, cell):
        if parameter(cell, "CLK_ENABLE", 0):
            arst = self.pins(cell, "ARST") if "ARST" in cell["connections"] else ["0"]
            if any(b != "0" for b in arst):
                raise InputError(f"memory read port {cell['name']} has an asynchronous reset, which the check does not model")
            for bit in self.pins(cell, "DATA"):
                self.drive(bit, ("stop",), cell["name"])
            return
        deps = [b for port in ("ADDR", "EN") for b in self.pins(cell, port) if isinstance(b, int)]
        for bit in self.pins(cell, "DATA"):
            self.drive(bit, ("comb", deps), cell["name"])

    def literal(self, cell, port, polarity):
        bits = self.pins(cell, port)
        if len(bits) != 1:
            raise InputError(f"cell {cell['name']} has a {len(bits)}-bit {port}")
        if not isinstance(bits[0], int):
            return None
        return (bits[0], polarity)

    def add_flop(self, cell):
        control, data_ports = FLOPS[cell["type"]]
        clock = self.pins(cell, "CLK")
        if len(clock) != 1 or not isinstance(clock[0], int):
            raise InputError(f"flop {cell['name']} has no clock net")
        outputs = self.pins(cell, "Q")
        reset = None
        values = [None] * len(outputs)
        if control:
            reset = self.literal(cell, control, parameter(cell, f"{control}_POLARITY"))
            if control == "ALOAD":
                values = self.pins(cell, "AD")
                if any(isinstance(v, int) for v in values):
                    raise InputError(f"flop {cell['name']} loads a net asynchronously, which the check does not model")
                values = [1 if v == "1" else 0 if v == "0" else None for v in values]
            else:
                word = parameter(cell, "ARST_VALUE")
                values = [(word >> i) & 1 for i in range(len(outputs))]
        inputs = {port: self.pins(cell, port) for port in data_ports}
        for index, bit in enumerate(outputs):
            deps = []
            for port, bits in inputs.items():
                deps += bits[index:index + 1] if port == "D" else bits
            self.add_register_bit(bit, cell["name"], clock[0], reset, values[index],
                                  [b for b in deps if isinstance(b, int)],
                                  inputs["D"][index] if len(inputs["D"]) == len(outputs) else None)

    def add_register_cell(self, cell):
        clock_port, control, value, data_ports, output_ports = REGISTER_CELLS[cell["type"]]
        for port in self.outputs(cell):
            if port not in output_ports:
                raise InputError(f"cell {cell['name']} ({cell['type']}) drives {port}, which the check does not model")
        clock = self.pins(cell, clock_port)
        if len(clock) != 1 or not isinstance(clock[0], int):
            raise InputError(f"cell {cell['name']} has no clock net")
        reset = self.literal(cell, control, 1)
        deps = [b for port in data_ports for b in self.pins(cell, port) if isinstance(b, int)]
        for port in output_ports:
            for bit in self.pins(cell, port):
                self.add_register_bit(bit, cell["name"], clock[0], reset, value, deps, None, name=cell["name"])

    def add_register_bit(self, bit, cell_name, clock, reset, value, deps, data, name=None):
        if not isinstance(bit, int):
            return
        index = len(self.registers)
        self.registers.append({"bit": bit, "cell": cell_name, "clock": clock, "reset": reset,
                               "deps": deps, "name": name or self.register_name(bit, cell_name)})
        self.drive(bit, ("state", index), cell_name)
        if reset is not None and value is not None:
            self.async_value[bit] = (reset, value, data)

    # NAMES
    # The frontend names a flop cell after the variable that it drives, which is the register's own
    # name, where a net may carry the name of a port further up.
    def register_name(self, bit, cell_name):
        prefix, marker, variable = cell_name.partition("$driver$")
        if marker:
            prefix = prefix.replace("$flatten", "").replace("\\", "")
            return prefix + re.sub(r"(\[[\d:]+\])+$", "", variable)
        names = self.names.get(bit)
        if not names:
            return cell_name
        return max(names, key=lambda n: (n[0].count("."), -len(n[0]), n[0]))[0]

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        name, index, width = min(names, key=lambda n: (n[0].count("."), len(n[0]), n[0]))
        return name if width == 1 else f"{name}[{index}]"

    def literal_name(self, literal):
        bit, level = literal
        return self.net_name(bit) if level else f"!{self.net_name(bit)}"

    def lookup(self, name):
        negate = name.startswith("!")
        bit = self.by_name.get(name.lstrip("!"))
        if bit is None:
            raise InputError(f"net {name.lstrip('!')} is not in the netlist of variant {self.variant}")
        return (bit, 0 if negate else 1)

    # RESET IMPLICATION
    # causes: literals whose assertion forces the literal to assert.
    def causes(self, literal, extra):
        found = {literal}
        stack = [literal]
        while stack:
            bit, level = stack.pop()
            more = list(extra.get((bit, level), []))
            if bit in self.async_value:
                control, value, data = self.async_value[bit]
                if value == level:
                    more.append(control)
            if bit in self.gates:
                kind, inputs, index = self.gates[bit]
                if kind in FORCING and FORCING[kind][1] == level:
                    force = FORCING[kind][0]
                    for bits in inputs.values():
                        more += [(b, force) for b in forcing_bits(kind, bits, index) if isinstance(b, int)]
                elif kind == "$not":
                    more += [(b, 1 - level) for b in inputs["A"][index:index + 1] if isinstance(b, int)]
                elif kind == "$logic_not" and len(inputs["A"]) == 1 and isinstance(inputs["A"][0], int):
                    more.append((inputs["A"][0], 1 - level))
            for item in more:
                if item not in found:
                    found.add(item)
                    stack.append(item)
        return found

    # roots: literals whose assertion edges are the only asynchronous ones of the literal.
    def roots(self, literal, seen=None):
        seen = set() if seen is None else seen
        if literal in seen:
            return set()
        seen.add(literal)
        bit, level = literal
        if bit in self.gates:
            kind, inputs, index = self.gates[bit]
            if kind in FORCING and FORCING[kind][1] == level:
                result = set()
                force = FORCING[kind][0]
                for bits in inputs.values():
                    for b in (bits[index:index + 1] if kind in BITWISE else bits):
                        if isinstance(b, int):
                            result |= self.roots((b, force), seen)
                        elif b == str(1 - force) or b not in ("0", "1"):
                            continue
                        else:
                            return {literal}
                return result
            if kind == "$not" and index < len(inputs["A"]) and isinstance(inputs["A"][index], int):
                return self.roots((inputs["A"][index], 1 - level), seen)
            return {literal}
        if bit in self.async_value:
            control, value, data = self.async_value[bit]
            if value != level:
                return {literal}
            result = self.roots(control, seen)
            # a synchronizer stage takes its asserted value only from the stage before it
            if data == str(1 - level):
                return result
            if isinstance(data, int) and data in self.async_value:
                return result | self.roots((data, level), seen)
            return result | {literal}
        return {literal}

    # A root is launched by the destination's clock when only registers of that clock drive it, and
    # their own asynchronous controls are implied or launched the same way. The source's reset
    # then asserts a path delay after an edge of that clock, which is a same-clock path.
    def launched_by(self, literal, clock, causes, seen=None):
        seen = set() if seen is None else seen
        if literal in seen:
            return True
        seen.add(literal)
        stack = [literal[0]]
        visited = set()
        controls = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            how = self.driven(bit)
            if how[0] == "stop":
                return False
            if how[0] == "state":
                register = self.registers[how[1]]
                if register["clock"] != clock:
                    return False
                if register["reset"]:
                    controls.add(register["reset"])
                continue
            stack.extend(how[1])
        for control in controls:
            for root in self.roots(control):
                if root not in causes and not self.launched_by(root, clock, causes, seen):
                    return False
        return True


def read_table(path, header):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: the first line must be the header {' '.join(header)}")
    columns = len(header)
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != columns or any(not f.strip() for f in fields):
            raise InputError(f"{path}:{number}: expected {columns} tab-separated fields, each filled")
        rows.append((number, [f.strip() for f in fields]))
    return rows


def read_variants(text, where):
    variants = [v.strip() for v in text.split(",")]
    if not variants or any(v not in VARIANTS for v in variants):
        raise InputError(f"{where}: variants must be a comma-separated list of {', '.join(VARIANTS)}")
    return variants


# CROSSINGS
def crossings(netlist, implications, stats):
    registers = netlist.registers
    driver = netlist.driver

    # source classes (clock, reset) reachable from each bit through logic
    reach = {}
    empty = frozenset()
    interned = {}

    def classes(start):
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in reach:
                continue
            how = netlist.driven(bit)
            if how[0] == "stop":
                reach[bit] = empty
                continue
            if how[0] == "state":
                register = registers[how[1]]
                value = frozenset([(register["clock"], register["reset"])]) if register["reset"] else empty
                reach[bit] = interned.setdefault(value, value)
                continue
            if expanded:
                active.discard(bit)
                value = frozenset().union(*(reach[d] for d in how[1])) if how[1] else empty
                reach[bit] = interned.setdefault(value, value)
                continue
            if bit in active:
                raise InputError(f"combinational loop through {netlist.net_name(bit)}")
            active.add(bit)
            stack.append((bit, True))
            for dep in how[1]:
                if dep not in reach:
                    if dep in active:
                        raise InputError(f"combinational loop through {netlist.net_name(dep)}")
                    stack.append((dep, False))
        return reach[start]

    # source registers of one class behind a bit
    sources_memo = {}

    def sources(start, wanted):
        key = (start, wanted)
        if key in sources_memo:
            return sources_memo[key]
        result = set()
        stack = [start]
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited or wanted not in classes(bit):
                continue
            visited.add(bit)
            how = driver[bit]
            if how[0] == "state":
                result.add(registers[how[1]]["name"])
            elif how[0] == "comb":
                stack.extend(how[1])
        sources_memo[key] = frozenset(result)
        return sources_memo[key]

    implied = {}

    def implies(source, destination, clock):
        key = (source, destination, clock)
        if key not in implied:
            derived = netlist.causes(destination, {})
            causes = netlist.causes(destination, implications)
            roots = netlist.roots(source)
            if all(root in derived for root in roots):
                implied[key] = "derived"
            elif all(root in causes for root in roots):
                implied[key] = "table"
            elif all(root in causes or netlist.launched_by(root, clock, causes) for root in roots):
                implied[key] = "synchronous"
            else:
                implied[key] = None
        return implied[key]

    found = defaultdict(set)
    for register in registers:
        if register["reset"] is None:
            continue
        stats["destinations"] += 1
        reached = set()
        for dep in register["deps"]:
            reached |= classes(dep)
        for clock, reset in reached:
            if clock != register["clock"] or reset == register["reset"]:
                continue
            stats["paths"] += 1
            verdict = implies(reset, register["reset"], clock)
            stats[(netlist.literal_name(reset), netlist.literal_name(register["reset"]),
                   netlist.net_name(clock), verdict or "crossing")] += 1
            if verdict:
                stats[verdict] += 1
                continue
            for dep in register["deps"]:
                for name in sources(dep, (clock, reset)):
                    found[(register["name"], netlist.literal_name(register["reset"]), name,
                           netlist.literal_name(reset), netlist.net_name(clock))].add(register["bit"])
    return found


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossing check of the elaborated netlists.")
    parser.add_argument("--netlist", action="append", required=True, metavar="VARIANT=JSON")
    parser.add_argument("--top", default="hi_top")
    parser.add_argument("--resets", required=True, help="implications between resets that the netlist does not show")
    parser.add_argument("--waivers", required=True)
    parser.add_argument("--findings", help="write every crossing found, before waivers, to this file")
    args = parser.parse_args()

    try:
        reset_rows = read_table(args.resets, ["variants", "asserting", "also_asserts", "reason"])
        waiver_rows = read_table(args.waivers, ["variants", "destination", "bits", "source", "reason"])
        netlists = []
        for item in args.netlist:
            variant, _, path = item.partition("=")
            if variant not in VARIANTS or not path:
                raise InputError(f"--netlist {item}: expected A=path or B=path")
            netlists.append((variant, path))

        findings = defaultdict(dict)       # key: variant: width
        for variant, path in netlists:
            netlist = Netlist(path, variant, args.top)
            extra = defaultdict(list)
            for number, (variants, asserting, implied, reason) in reset_rows:
                if variant in read_variants(variants, f"{args.resets}:{number}"):
                    extra[netlist.lookup(implied)].append(netlist.lookup(asserting))
            stats = defaultdict(int)
            found = crossings(netlist, extra, stats)
            resets = {r["reset"] for r in netlist.registers if r["reset"]}
            clocks = {r["clock"] for r in netlist.registers}
            print(f"variant {variant}: {len(netlist.registers)} register bits on {len(clocks)} clock nets, "
                  f"{stats['destinations']} with an asynchronous reset or set, {len(resets)} reset nets")
            print(f"variant {variant}: {stats['paths']} register bits fed from another reset in their clock, "
                  f"{stats['derived']} implied by the netlist, {stats['table']} by the reset table, "
                  f"{stats['synchronous']} launched by the destination clock, "
                  f"{len(found)} crossings")
            for key in sorted(k for k in stats if isinstance(k, tuple)):
                print(f"variant {variant}: {key[0]} to {key[1]} on {key[2]}: {key[3]}, {stats[key]} register bits")
            if not stats["destinations"] or not stats["paths"]:
                raise InputError(f"variant {variant}: no register with an asynchronous reset meets another reset, "
                                 "so the netlist was not read as intended")
            for key, bits in found.items():
                findings[key][variant] = len(bits)
            del netlist
    except InputError as error:
        print(f"error: {error}")
        return 1

    # WAIVERS
    ran = {variant for variant, _ in netlists}
    failed = False
    waived = {}
    for number, (variants, destination, bits, source, reason) in waiver_rows:
        try:
            wanted = read_variants(variants, f"{args.waivers}:{number}")
            if not bits.isdigit():
                raise InputError(f"{args.waivers}:{number}: the destination width must be a number of bits")
        except InputError as error:
            print(f"error: {error}")
            return 1
        # a waiver names the destination's width, so it never covers a wider register by accident
        for variant in wanted:
            if variant not in ran:
                continue
            matched = [key for key, per_variant in findings.items()
                       if per_variant.get(variant) == int(bits) and fnmatch.fnmatchcase(key[0], destination)
                       and fnmatch.fnmatchcase(key[2], source)]
            if not matched:
                print(f"FAIL stale waiver {args.waivers}:{number} matches no crossing of variant {variant}: "
                      f"{destination} ({bits} bits) from {source}")
                failed = True
            for key in matched:
                waived.setdefault((key, variant), number)

    lines = []
    for key in sorted(findings):
        destination, destination_reset, source, source_reset, clock = key
        per_variant = findings[key]
        variants = ",".join(sorted(per_variant))
        width = max(per_variant.values())
        open_variants = [v for v in sorted(per_variant) if (key, v) not in waived]
        if open_variants:
            failed = True
            status = "open"
            print(f"FAIL crossing ({','.join(open_variants)}): {destination} ({width} bits, reset {destination_reset}) "
                  f"from {source} (reset {source_reset}) on {clock}")
        else:
            status = "waived, line " + ",".join(map(str, sorted({waived[(key, v)] for v in per_variant})))
            print(f"{status} ({variants}): {destination} from {source}")
        lines.append(f"{destination}\t{destination_reset}\t{source}\t{source_reset}\t{clock}\t{variants}\t{width}\t{status}")
    if args.findings:
        with open(args.findings, "w") as handle:
            handle.write("destination\treset\tsource\treset\tclock\tvariants\tdestination bits\tstatus\n")
            handle.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"{len(findings)} crossings, {sum(1 for key in findings if all((key, v) in waived for v in findings[key]))} waived")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
