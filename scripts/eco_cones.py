#!/usr/bin/env python3
"""Compare the fan-in cones of two synthesized netlists and write the functional ECO patch."""
import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_PINS = {"CLK", "clk"}


def function_of(master):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_(L|R|SL)$", "", master)


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def cell_functions(liberty_paths):
    """Output functions of the Liberty cells, as Python expressions on bit-parallel integers."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", text)
                    text = text.replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", text)
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"{path}: assign statements are not handled")
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        cell_re = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in cell_re.finditer(text):
            master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                sys.exit(f"{path}: no LEF for {master} ({name})")
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
                value = pin_match.group(2).strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    connections = {f"{pin_match.group(1)}[{len(bits) - 1 - index}]": bit
                                   for index, bit in enumerate(bits)}
                else:
                    connections = {pin_match.group(1): value}
                for pin, net in connections.items():
                    net = net.lstrip("\\")
                    if "'b" in net:
                        sys.exit(f"{path}: constant {net} on {name}/{pin} is not handled")
                    pins[pin] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.memo = {}
        self.values = {}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"}

    def endpoints(self):
        """Register, clock gate and macro inputs, and output ports, each with its net."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.is_sequential(name):
                for pin, net in self.inputs(name).items():
                    if pin not in CLOCK_PINS:
                        points[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[port] = port
        return points

    def clock_of(self, name):
        for pin, net in self.inputs(name).items():
            if pin in CLOCK_PINS:
                return net
        return None

    def signature(self, net):
        """Structural hash of what drives a net. Buffers are transparent, and sizes and
        thresholds are ignored."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.cells[name][0]
            inputs = self.inputs(name)
            if master.startswith("BUF"):
                source = next(iter(inputs.values()))
                if source in self.memo:
                    self.memo[current] = self.memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            missing = [source for source in inputs.values() if source not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            key = (function_of(master), pin, tuple(sorted((p, self.memo[n]) for p, n in inputs.items())))
            self.memo[current] = hashlib.sha1(repr(key).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def value(self, net, functions, patterns):
        """Bit-parallel simulation of a net over random leaf values; a leaf's values follow
        from its name, so both netlists see the same ones."""
        mask = (1 << patterns) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                seed = int(hashlib.sha1(repr(leaf).encode()).hexdigest()[:16], 16)
                self.values[current] = random.Random(seed).getrandbits(patterns)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.cells[name][0]
            inputs = self.inputs(name)
            missing = [source for source in inputs.values() if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin_name: self.values[source] for pin_name, source in inputs.items()}
            scope["MASK"] = mask
            for output, function in functions[master].items():
                if output in self.cells[name][1]:
                    self.values[self.cells[name][1][output]] = eval(function, {}, scope) & mask
            stack.pop()
        return self.values[net]

    def leaf(self, net):
        """A cone ends at an input port, a register, clock gate or macro output."""
        if self.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            sys.exit(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.is_sequential(name):
            return ("register", name, pin)
        return None

    def cone(self, net, cells):
        """Combinational cells that drive a net, down to the leaves."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name = self.driver[current][0]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(self.inputs(name).values())
        return cells


def tcl(value):
    """A Tcl word: a dict or list as a braced list, a string in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\]", text):
        sys.exit(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns per endpoint")
    parser.add_argument("--patch", required=True, help="JSON patch for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    release = Netlist(args.release, directions)
    patched = Netlist(args.patched, directions)

    # CHANGED ENDPOINTS
    release_points = release.endpoints()
    patched_points = patched.endpoints()
    removed = sorted(set(release_points) - set(patched_points))
    functions = cell_functions(args.liberty)
    changed = []
    structural = 0
    for point, net in sorted(patched_points.items()):
        if point not in release_points:
            changed.append(point)
        elif release.signature(release_points[point]) != patched.signature(net):
            structural += 1
            if (release.value(release_points[point], functions, args.patterns)
                    != patched.value(net, functions, args.patterns)):
                changed.append(point)

    # REGISTERS
    new_registers = sorted(name for name in patched.cells
                           if patched.is_sequential(name) and name not in release.cells)
    clock_changes = []
    for name in patched.cells:
        if patched.is_sequential(name) and name in release.cells:
            if patched.signature(patched.clock_of(name)) != release.signature(release.clock_of(name)):
                clock_changes.append(name)
            if function_of(patched.cells[name][0]) != function_of(release.cells[name][0]):
                clock_changes.append(name)
    if clock_changes or removed:
        sys.exit(f"registers whose clock or cell changed: {clock_changes}; endpoints removed: {removed}")

    # CONES TO COPY
    cone_cells = set()
    for point in changed:
        cone_cells = patched.cone(patched_points[point], cone_cells)

    nets = {}

    def net_key(net):
        """A leaf is named by where it sits in the release; any other net is new."""
        if net in nets:
            return nets[net]
        leaf = patched.leaf(net)
        if leaf is None:
            key = {"new": f"eco_net_{len(nets)}"}
        elif leaf[0] == "port":
            key = {"port": leaf[1]}
        elif leaf[1] in new_registers:
            key = {"new": f"eco_net_{len(nets)}"}
        else:
            key = {"register": leaf[1], "pin": leaf[2]}
        nets[net] = key
        return key

    cells = []
    for index, name in enumerate(sorted(cone_cells)):
        master, pins = patched.cells[name]
        unit, _, base = name.rpartition(".")
        cells.append({"name": (unit + "." if unit else "") + "eco_" + base.strip("_") + f"_{index}",
                      "source": name, "master": master,
                      "pins": {pin: net_key(net) for pin, net in pins.items()}})
    registers = []
    for name in new_registers:
        master, pins = patched.cells[name]
        clock = patched.clock_of(name)
        clock_leaf = patched.leaf(clock)
        registers.append({"name": name, "master": master,
                          "clock": {"port": clock_leaf[1]} if clock_leaf[0] == "port"
                          else {"register": clock_leaf[1], "pin": clock_leaf[2]},
                          "pins": {pin: net_key(net) for pin, net in pins.items() if pin not in CLOCK_PINS}})
    rewires = []
    for point in changed:
        net = patched_points[point]
        if "/" in point:
            name, pin = point.rsplit("/", 1)
            if name in new_registers:
                continue
            rewires.append({"register": name, "pin": pin, "net": net_key(net)})
        else:
            rewires.append({"port": point, "net": net_key(net)})

    patch = {"cells": cells, "registers": registers, "rewires": rewires}
    with open(args.patch, "w") as stream:
        json.dump(patch, stream, indent=1)
    with open(args.patch.rsplit(".", 1)[0] + ".tcl", "w") as stream:
        stream.write("# generated by scripts/eco_cones.py\n")
        stream.write(f"set patch {tcl(patch)}\n")

    # REPORT
    def unit(name):
        return name.split(".")[0] if "." in name else "top"

    with open(args.report, "w") as stream:
        stream.write(f"endpoints: {len(patched_points)} in the patched netlist, {structural} with another "
                     f"structure, {len(changed)} changed in function or new ({args.patterns} random "
                     f"patterns)\n")
        stream.write(f"registers added: {len(new_registers)}\n")
        stream.write(f"endpoints rewired: {len(rewires)}\n")
        stream.write(f"cone cells copied: {len(cone_cells)}\n")
        stream.write("by unit (changed endpoints, copied cells):\n")
        points_by_unit = Counter(unit(point) for point in changed)
        cells_by_unit = Counter(unit(name) for name in cone_cells)
        for name in sorted(set(points_by_unit) | set(cells_by_unit)):
            stream.write(f"  {name} {points_by_unit[name]} {cells_by_unit[name]}\n")
        stream.write("changed endpoints:\n")
        for point in changed:
            stream.write(f"  {point}{' (new)' if point not in release_points else ''}\n")
    print(open(args.report).read().split("changed endpoints:")[0], end="")


if __name__ == "__main__":
    main()
