#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

from check_floorplan import BUS_GROUPS, BUS_PLAN, Netlist, read_def, read_lef

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


# ROUTED WIRES
def wire_lengths(path, wanted):
    """Length per layer, in um, of the routed wires of the wanted nets, and the
    nets with no routing at all. Patches (RECT) and vias add no length."""
    lengths = {}
    routed = set()
    units = None
    net = None
    in_nets = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if units is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if words[0] == "NETS":
            in_nets = True
            continue
        if not in_nets:
            continue
        if words[0] == "END" and words[1:2] == ["NETS"]:
            break
        if words[0] == "-":
            net = words[1] if words[1] in wanted else None
            if net is not None:
                lengths[net] = defaultdict(float)
        if net is None:
            continue
        for start in (i for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")):
            add_statement(words[start + 1:], lengths[net], units)
            routed.add(net)
    missing = wanted - set(lengths)
    return lengths, missing, set(lengths) - routed


def add_statement(words, layers, units):
    layer = words[0]
    last = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None:
                layers[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            last = None
            index += 1
        elif word in ("NEW", "ROUTED", "FIXED", "COVER", ";") or word.startswith("+"):
            break
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            index += 1


def main():
    parser = argparse.ArgumentParser(description="Routed wire length of each bus of the bus plan, by layer.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    netlist = Netlist(design, masters)
    members = {group: netlist.members(pattern) for group, (pattern, _, _) in BUS_GROUPS.items()}

    # NETS OF EACH BUS
    buses = []
    for bus, _, hops in BUS_PLAN:
        nets = set()
        bits = []
        for source_group, sink_group in hops:
            traced = netlist.trace(members[source_group], members[sink_group])
            for source, (found, bit_nets) in traced.items():
                if found:
                    nets |= bit_nets
                    bits.append((source, bit_nets))
        if not nets:
            print(f"FAIL bus {bus}: no net found between its stations")
            return 1
        buses.append((bus, nets, bits))
    wanted = set().union(*(nets for _, nets, _ in buses))
    del design

    lengths, missing, unrouted = wire_lengths(args.def_file, wanted)
    unrouted = sorted(unrouted)
    if missing:
        print(f"FAIL {len(missing)} bus nets are not in the NETS section, first {sorted(missing)[0]}")
        return 1
    if unrouted:
        print(f"FAIL {len(unrouted)} of {len(wanted)} bus nets have no routed wire, first {unrouted[0]}")
        return 1

    # TABLE
    print(f"{'bus':14s} {'nets':>6s} {'total um':>9s} " + " ".join(f"{layer:>5s}" for layer in LAYERS)
          + f" {'longest bit um':>14s}  longest bit")
    unknown = set()
    for bus, nets, bits in buses:
        layers = defaultdict(float)
        for net in nets:
            for layer, length in lengths[net].items():
                layers[layer] += length
        unknown |= set(layers) - set(LAYERS)
        total = sum(layers.values())
        longest, name = max((sum(sum(lengths[n].values()) for n in bit_nets), source)
                            for source, bit_nets in bits)
        label = " ".join(part for part in name if part and part != "PIN").replace("\\", "")
        shares = " ".join(f"{100 * layers[layer] / total:4.1f}%" for layer in LAYERS)
        print(f"{bus:14s} {len(nets):6d} {total:9.0f} {shares} {longest:14.1f}  {label}")
    if unknown:
        print(f"FAIL bus wires on unexpected layers {sorted(unknown)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
