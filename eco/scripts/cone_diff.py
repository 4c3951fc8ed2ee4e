#!/usr/bin/env python3
"""Registers whose next-state logic differs between two synthesized netlists.

Usage: cone_diff.py OLD.v NEW.v LIBERTY LEF... > patch.tcl

Synthesis restructures the whole netlist after a small change, so cones are
compared by function, not by structure. Every leaf (register or macro output,
input port, constant) gets the same random 4,096-bit word in both netlists,
named by the register or port, and each cell computes its Liberty function on
the words. A register has changed when the word at one of its input pins
differs. Equal words are not a proof: the sign-off's equivalence check proves
the patched database against the new netlist. The output is a Tcl file for
eco/scripts/netlist.tcl with the changed registers and the new netlist's
cells that form their cones, each input given as a leaf or as another cone
cell's output.
"""
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbpq?|dlhq|dllrq|dlhr)_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
GENERATED = re.compile(r"_\d+_$")
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def lef_directions(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


def liberty_functions(path):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"\bI", text):
                    continue
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = text
    return functions


def word(name):
    """The random word of a leaf, the same in both netlists."""
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(WIDTH // 8), "big")


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = text.index(" ", index)
            current += text[index:end + 1]
            index = end + 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def split_bits(text):
    """Nets of a connection: a name, a bit, a constant or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(split_bits(part))
        return bits
    return [text]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions, functions):
        self.directions = directions
        self.functions = functions
        self.cells = {}
        self.inputs = set()
        self.driver = {}
        self.aliases = {}
        self.values = {}
        self.renamed = {}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
            name = clean(match.group(4))
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add("%s[%d]" % (name, bit))
            else:
                self.inputs.add(name)
        for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            left = [clean(bit) for bit in split_bits(match.group(1))]
            right = [clean(bit) for bit in split_bits(match.group(2))]
            for target, source in zip(left, right):
                self.aliases[target] = source
        cell_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
        for match in cell_pattern.finditer(text):
            master = match.group(1)
            name = clean(match.group(2))
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                pin = pin_match.group(1)
                bits = [clean(bit) for bit in split_bits(pin_match.group(2))]
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    # a concatenation lists the MSB first
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)

    def direction(self, master, pin):
        return self.directions.get(master, {}).get(pin.split("[")[0])

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def input_pins(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) == "INPUT")

    def key(self, name):
        """A register by its name, or by its output net where synthesis numbered it."""
        if name in self.renamed:
            return self.renamed[name]
        if GENERATED.match(name):
            return "Q:" + self.cells[name][1]["Q"]
        return name

    def registers(self):
        return {self.key(name): name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master)}

    def leaf(self, net):
        """The leaf that drives a net, or None for a cone cell's output."""
        net = self.resolve(net)
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if master in TIE:
            return ("const", TIE[master])
        if SEQUENTIAL.match(master) or master.startswith("RM_"):
            return ("pin", self.key(name), pin)
        return None

    def source(self, net):
        """The net behind any buffers."""
        net = self.resolve(net)
        while net in self.driver:
            name, _ = self.driver[net]
            if not BUFFER.match(self.cells[name][0]):
                break
            net = self.resolve(self.cells[name][1]["A"])
        return net

    def value(self, net):
        net = self.source(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = word(":".join(leaf))
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = [(input_pin, self.source(input_net)) for input_pin, input_net in self.input_pins(name)]
            missing = [input_net for _, input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.cells[name][0]
            values = {input_pin: self.values[input_net] for input_pin, input_net in inputs}
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                # a clock gate: its output is named by its inputs
                text = master + "." + pin + "".join("%s=%x" % item for item in sorted(values.items()))
                self.values[current] = word(text)
            else:
                self.values[current] = eval(function, {}, values) & MASK
            stack.pop()
        return self.values[net]


def main():
    old_path, new_path, liberty_path = sys.argv[1:4]
    directions = lef_directions(sys.argv[4:])
    functions = liberty_functions(liberty_path)
    old = Netlist(old_path, directions, functions)
    new = Netlist(new_path, directions, functions)

    # Registers by key, each with its instance name in either netlist; the
    # database keeps the old netlist's names
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))

    # Synthesis merges equal registers under either name: an added register
    # with the same inputs as a removed one is that register.
    def inputs(netlist, name):
        return tuple((pin, netlist.value(net)) for pin, net in netlist.input_pins(name))
    removed_inputs = {inputs(old, old_registers[key]): key for key in removed}
    for key in list(added):
        match = removed_inputs.get(inputs(new, new_registers[key]))
        if match is not None:
            new.renamed[new_registers[key]] = match
            sys.stderr.write("cone_diff: %s is the released %s\n" % (new_registers[key], old_registers[match]))
    if new.renamed:
        new.values = {}
        new_registers = new.registers()
        added = sorted(set(new_registers) - set(old_registers))
        removed = sorted(set(old_registers) - set(new_registers))
    changed = []
    for key in sorted(set(old_registers) & set(new_registers)):
        old_name = old_registers[key]
        new_name = new_registers[key]
        old_pins = {pin: old.value(net) for pin, net in old.input_pins(old_name)}
        new_pins = {pin: new.value(net) for pin, net in new.input_pins(new_name)}
        differing = sorted(pin for pin in new_pins if old_pins.get(pin) != new_pins[pin])
        if differing:
            changed.append((old_name, new_name, differing))

    # New cone cells, from each changed pin back to the leaves
    cone = set()
    roots = []
    stack = []
    # Synthesis' buffers are left out: they made the first ECO's cone 40
    # cells deep and 0.96 ns short at the slow corner. Repair buffers the
    # new nets again where their fanout needs it.
    for old_name, new_name, pins in changed:
        for pin in pins:
            net = new.source(new.cells[new_name][1][pin])
            roots.append((old_name, pin, net))
            stack.append(net)
    added_entries = []
    for key in added:
        name = new_registers[key]
        master, pins = new.cells[name]
        entry = [name, master, pins["Q"]]
        for pin in ("CLK", "RESET_B"):
            net = new.resolve(pins[pin])
            # released registers on the same clock or reset, nearest in name first
            siblings = [old_registers[other] for other in old_registers if other in new_registers
                        and new.resolve(new.cells[new_registers[other]][1].get(pin, "")) == net]
            siblings.sort(key=lambda other: (-len(common_prefix(other, name)), other))
            if not siblings:
                sys.exit("cone_diff: no released register shares %s of %s" % (pin, name))
            entry.append(siblings[:40])
        added_entries.append(entry)
        net = new.source(pins["D"])
        roots.append((name, "D", net))
        stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or new.leaf(net) is not None:
            continue
        seen.add(net)
        cell = new.driver[net][0]
        cone.add(cell)
        for _, input_net in new.input_pins(cell):
            stack.append(new.source(input_net))

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None:
            return "{cell {%s} %s}" % new.driver[net]
        if leaf[0] == "pin":
            leaf = ("pin", old_registers.get(leaf[1], new_registers.get(leaf[1], leaf[1])), leaf[2])
        return "{%s}" % " ".join("{%s}" % part for part in leaf)

    print("# Generated by eco/scripts/cone_diff.py from the release's and the patched")
    print("# synthesized netlists; do not edit.")
    print("set eco_registers_added {")
    for name, master, q_net, clock_siblings, reset_siblings in added_entries:
        print("    {{%s} %s {%s} {%s} {%s}}" % (name, master, q_net, " ".join("{%s}" % other for other in clock_siblings),
                                              " ".join("{%s}" % other for other in reset_siblings)))
    print("}")
    print("set eco_registers_removed {%s}" % " ".join("{%s}" % key for key in removed))
    print("set eco_registers_changed {")
    for old_name, _, pins in changed:
        print("    {{%s} {%s}}" % (old_name, " ".join(pins)))
    print("}")
    print("set eco_cone_cells {")
    for cell in sorted(cone):
        master, pins = new.cells[cell]
        connections = " ".join("{%s %s}" % (pin, reference(new.source(net))) for pin, net in new.input_pins(cell))
        outputs = " ".join(pin for pin in pins if new.direction(master, pin) == "OUTPUT")
        print("    {{%s} %s {%s} {%s}}" % (cell, master, outputs, connections))
    print("}")
    print("set eco_cone_roots {")
    for name, pin, net in roots:
        print("    {{%s} %s %s}" % (name, pin, reference(net)))
    print("}")
    sys.stderr.write("cone_diff: %d registers changed, %d added, %d removed, %d cone cells\n"
                     % (len(changed), len(added), len(removed), len(cone)))
    return 1 if removed else 0


if __name__ == "__main__":
    sys.exit(main())
