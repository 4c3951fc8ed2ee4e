#!/usr/bin/env python3
"""Register stages around the detector's two fixed loops, counted on the
flattened RTL netlist that Yosys writes as JSON."""

import argparse
import json
import sys

# Cells that hold state. Each maps its data inputs to its outputs one cycle
# later. Asynchronous reset and load pins and clocks are not data.
REGISTER_DATA_PORTS = {
    "$dff": ("D",), "$dffe": ("D", "EN"), "$adff": ("D",), "$adffe": ("D", "EN"),
    "$aldff": ("D",), "$aldffe": ("D", "EN"), "$sdff": ("D", "SRST"),
    "$sdffe": ("D", "EN", "SRST"), "$sdffce": ("D", "EN", "SRST"),
    "$dffsr": ("D",), "$dffsre": ("D", "EN"), "$dlatch": ("D", "EN"),
    "$adlatch": ("D", "EN"),
}
IGNORED = {"$check", "$assert", "$assume", "$cover", "$print", "$scopeinfo"}


class Netlist:
    def __init__(self, module):
        self.names = module["netnames"]
        self.consumers = {}   # bit -> [(kind, cell, port)]
        self.drivers = {}     # bit -> (kind, cell)
        self.cells = []
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            index = len(self.cells)
            self.cells.append((name, cell))
            directions = cell.get("port_directions", {})
            registered = kind in REGISTER_DATA_PORTS or kind.startswith("$mem") or not kind.startswith("$")
            for port, bits in cell["connections"].items():
                direction = directions.get(port, "input")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit] = ("register" if registered else "logic", index)
                    else:
                        self.consumers.setdefault(bit, []).append(index)

    def bits(self, name):
        if name not in self.names:
            raise KeyError(f"no signal {name} in the design")
        return {bit for bit in self.names[name]["bits"] if not isinstance(bit, str)}

    def step(self, index, bit):
        """Output bits of a cell that an input bit reaches, and whether the
        cell is a register."""
        name, cell = self.cells[index]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in REGISTER_DATA_PORTS:
            data = connections["D"]
            q = connections["Q"]
            reached = set()
            if bit in data:
                reached.update(q[i] for i, value in enumerate(data) if value == bit)
            for port in REGISTER_DATA_PORTS[kind][1:]:
                if bit in connections.get(port, []):
                    reached.update(q)
            return reached, True
        outputs = set()
        for port, bits in connections.items():
            if cell.get("port_directions", {}).get(port) == "output":
                outputs.update(b for b in bits if not isinstance(b, str))
        registered = kind.startswith("$mem") or not kind.startswith("$")
        return outputs, registered

    def next_stage(self, frontier):
        """Register output bits one clock edge after the given ones."""
        seen = set(frontier)
        stack = list(frontier)
        registers = set()
        while stack:
            bit = stack.pop()
            for index in self.consumers.get(bit, ()):
                reached, registered = self.step(index, bit)
                if registered:
                    registers.update(b for b in reached if not isinstance(b, str))
                    continue
                for out in reached:
                    if out not in seen:
                        seen.add(out)
                        stack.append(out)
        return registers

    def stages(self, sources, targets, limit):
        """Fewest clock edges from any source bit to any target bit."""
        frontier = set(sources)
        visited = set(frontier)
        for stage in range(1, limit + 1):
            frontier = self.next_stage(frontier)
            if frontier & targets:
                return stage, visited
            frontier -= visited
            visited |= frontier
            if not frontier:
                break
        return None, visited

    def inputs_of(self, index, bit):
        """Input bits that a cell's output bit depends on."""
        name, cell = self.cells[index]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in REGISTER_DATA_PORTS:
            q = connections["Q"]
            found = [connections["D"][i] for i, value in enumerate(q) if value == bit]
            for port in REGISTER_DATA_PORTS[kind][1:]:
                found.extend(connections.get(port, []))
            return {b for b in found if not isinstance(b, str)}
        found = set()
        for port, bits in connections.items():
            if cell.get("port_directions", {}).get(port, "input") != "output":
                found.update(b for b in bits if not isinstance(b, str))
        return found

    def previous_stage(self, frontier):
        """Register output bits one clock edge before the given ones."""
        stack = []
        for bit in frontier:
            kind, index = self.drivers.get(bit, (None, None))
            if kind == "register":
                stack.extend(self.inputs_of(index, bit))
        seen = set(stack)
        registers = set()
        while stack:
            bit = stack.pop()
            kind, index = self.drivers.get(bit, (None, None))
            if kind == "register":
                registers.add(bit)
            elif kind == "logic":
                for source in self.inputs_of(index, bit):
                    if source not in seen:
                        seen.add(source)
                        stack.append(source)
        return registers

    def reach_all(self, sources, forward=True):
        frontier = set(sources)
        reached = set()
        while frontier:
            frontier = (self.next_stage(frontier) if forward else self.previous_stage(frontier)) - reached
            reached |= frontier
        return reached

    def name_of(self, bit):
        for name, net in self.names.items():
            if bit in net["bits"] and not net.get("hide_name"):
                return name
        return str(bit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--top", default="rdc_track")
    parser.add_argument("--limit", type=int, default=8)
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    netlist = Netlist(design["modules"][args.top])
    failed = False

    # Add-compare-select: the state metrics must feed themselves through
    # logic alone, and no other register may sit in the loop.
    metric = netlist.bits("u_detector.metric")
    stages, _ = netlist.stages(metric, metric, 16)
    loop_registers = (netlist.reach_all(metric) & netlist.reach_all(metric, forward=False)) - metric
    others = sorted({netlist.name_of(bit) for bit in loop_registers})
    if stages == 1 and not others:
        print(f"acs_recursion: PASS 1 cycle, u_detector.metric feeds itself through logic alone")
    else:
        failed = True
        detail = f", other registers in the loop: {' '.join(others)}" if others else ""
        print(f"acs_recursion: FAIL {stages if stages else 'no'} cycles around u_detector.metric{detail}")

    # Timing loop: interpolator input register to the NCO register, whose
    # fraction is mu
    window = netlist.bits("u_interpolator.window")
    phase = netlist.bits("u_timing.next_bit")
    forward_stages, _ = netlist.stages(window, phase, 32)
    back_stages, _ = netlist.stages(phase, netlist.bits("u_interpolator.mu_0"), 32)
    if forward_stages is None or back_stages is None:
        failed = True
        print("timing_loop: FAIL the loop through u_interpolator.window and u_timing.next_bit is not closed")
    elif forward_stages <= args.limit:
        print(f"timing_loop: PASS {forward_stages} cycles from the interpolator input register to mu "
              f"(limit {args.limit}), {forward_stages + back_stages} around the loop")
    else:
        failed = True
        print(f"timing_loop: FAIL {forward_stages} cycles from the interpolator input register to mu "
              f"(limit {args.limit})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
