#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^\s()]+)\s*\)")
# The kit's single-input cells: buffers BUF* and HB*, inverters INV* and the clock inverters
# CKINVDC*, which repair also puts on enable nets.
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINVDC)")


def name_of(token):
    return token.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    spans = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), name_of(match.group(2))
        if cell in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {pin: name_of(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins)
        spans[name] = match.span()
        if (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = name

    # A net's source through buffers and inverters, and the parity of the inverters passed.
    def source(net):
        parity = 0
        for _ in range(64):
            if net not in drivers:
                return net, parity
            cell, pins = instances[drivers[net]]
            if INVERTER.match(cell):
                parity ^= 1
            net = pins["A"]
        return net, parity

    folded = {}
    failures = []
    for name, (cell, pins) in instances.items():
        if not cell.startswith("ICG") or "_clone_" not in name:
            continue
        original = name.split("_clone_")[0]
        if original not in instances or not instances[original][0].startswith("ICG"):
            failures.append(f"{name}: no gate {original}")
            continue
        gate_pins = instances[original][1]
        for pin in ("ENA", "SE"):
            if source(pins[pin]) != source(gate_pins[pin]):
                failures.append(f"{name}: {pin} from {source(pins[pin])}, the gate's from {source(gate_pins[pin])}")
        for which, clock in (("copy", pins["CLK"]), ("gate", gate_pins["CLK"])):
            if source(clock) != (args.clock, 0):
                failures.append(f"{name}: the {which}'s clock comes from {source(clock)}, not {args.clock}")
        folded[pins["GCLK"]] = gate_pins["GCLK"]

    if failures:
        for failure in failures:
            print("FAIL " + failure)
        sys.exit(1)

    # Remove the copies, and hang their loads on the gates' outputs.
    copies = [name for name, (cell, pins) in instances.items() if cell.startswith("ICG") and "_clone_" in name]
    pieces = []
    last = 0
    for start, end in sorted(spans[name] for name in copies):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    def rename(match):
        net = name_of(match.group(2))
        if net in folded:
            target = folded[net]
            return f".{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"
        return match.group(0)

    text = PIN.sub(rename, text)
    open(args.output, "w").write(text)
    print(f"gate copies folded: {len(copies)} into {len(set(folded.values()))} gates")


if __name__ == "__main__":
    main()
