#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+?)\s*;")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


def net_name(text):
    return text.strip().lstrip("\\")


# LEF PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# NETLIST
def read_netlist(path, directions):
    drivers = {}
    loads = defaultdict(list)
    masters = {}
    pins = {}
    ports = {}
    statement = ""
    in_module = False
    for line in open(path):
        if line.startswith("module "):
            in_module = True
            statement = line
            continue
        if not in_module or not line.strip():
            continue
        if line.startswith("endmodule"):
            break
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text = statement
        statement = ""
        if text.startswith("module "):
            continue
        port = PORT.match(text)
        if port:
            direction, _, high, low, names = port.groups()
            for name in names.split(","):
                name = net_name(name)
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                for bit in bits:
                    ports[bit] = direction
                    if direction == "input":
                        drivers[bit] = ("port", bit)
                    else:
                        loads[bit].append(("port", bit))
            continue
        if re.match(r"^\s*(wire|assign|module|\))", text):
            if text.lstrip().startswith("assign"):
                sys.exit(f"unexpected assign statement: {text.strip()}")
            continue
        instance = INSTANCE.match(text)
        if not instance:
            sys.exit(f"cannot read statement: {text.strip()[:120]}")
        master, name, body = instance.groups()
        name = net_name(name)
        if master not in directions:
            sys.exit(f"{name}: master {master} is not in the LEF")
        masters[name] = master
        pins[name] = {}
        for pin, net in CONNECTION.findall(body):
            net = net_name(net)
            if not net:
                continue
            pins[name][pin] = net
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"{name}: pin {pin} is not a pin of {master}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return masters, pins, ports, drivers, loads


# CHAIN TRACING
# From a net, buffers and inverters are followed to the next scan input or
# scan output port. Exactly one such end must be found.
def next_stops(net, masters, pins, loads):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads[current]:
            if instance == "port":
                stops.append(("port", pin, inversions))
                continue
            master = masters[instance]
            if pin == "SI":
                stops.append(("flop", instance, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = pins[instance].get("Y")
                if output:
                    pending.append((output, inversions + bool(INVERTER.match(master))))
    return stops


def trace(chain, masters, pins, loads):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        stops = [stop for stop in next_stops(net, masters, pins, loads)
                 if stop[0] == "flop" or stop[1].startswith("scan_out[")]
        if len(stops) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            found = ", ".join(stop[1] for stop in stops) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the chain reaches {found}")
        kind, name, path_inversions = stops[0]
        inversions += path_inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends on {name}")
            return flops, inversions % 2
        if name in visited:
            raise ValueError(f"chain {chain} comes back to {name}")
        visited.add(name)
        flops.append(name)
        inversions += 1
        net = pins[name].get("QN")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no connected QN")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True, help="simulator arguments written for the scan bench")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    masters, pins, _, _, loads = read_netlist(args.netlist, directions)
    scan_flops = {name for name, master in masters.items()
                  if "SI" in directions[master] and "SE" in directions[master]}

    errors = []
    chained = set()
    lines = []
    for chain in range(args.chains):
        try:
            flops, inverts = trace(chain, masters, pins, loads)
        except ValueError as error:
            errors.append(str(error))
            continue
        chained.update(flops)
        lines.append(f"+chain_length_{chain}={len(flops)}")
        lines.append(f"+chain_inverts_{chain}={inverts}")
        print(f"chain {chain:2d}  {len(flops):5d} flops  {'inverting' if inverts else 'non-inverting'}  "
              f"ends on {flops[-1] if flops else '-'}")

    missing = scan_flops - chained
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
    print(f"scan flops {len(scan_flops)}, chained {len(chained)}")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)

    with open(args.plusargs, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
