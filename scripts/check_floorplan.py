#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

UTILIZATION_TARGET = 63.0
UTILIZATION_TOLERANCE = 2.0
PLACED_UTILIZATION_MAX = 75.0
SCAN_CHAINS = 16
BANKS = 32
COLUMNS = 8
LANES = 2
CODE_BITS = 39
ADDRESS_BITS = 11
REPEATER_SPACING = 150.0
FLUSH_TOLERANCE = 0.048
WEST_PORTS = ("tie_",)
EAST_PORTS = ("ftie_", "win_")
NORTH_PORTS = ("clk", "pclk", "rst_n", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata",
               "prdata", "pready", "pslverr", "irq", "scan_en", "scan_in", "scan_out")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []

# A rule that signoff/pending lists under check-floorplan, by the label before its first colon,
# is reported as open and allowed.
LISTED = set()
if os.path.exists("signoff/pending"):
    for row in open("signoff/pending"):
        fields = row.split(None, 1)
        if len(fields) == 2 and fields[0] == "check-floorplan":
            LISTED.add(fields[1].split(":")[0].strip())


def fail(message):
    if message.split(":")[0].strip() in LISTED:
        print(f"open {message} (listed in signoff/pending)")
        return
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": None}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                index = words.index(status)
                component["status"] = status
                component["location"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "location": None, "direction": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        design["pins"][words[1]] = pin

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";"):
        body = entry.split("+")[0]
        words = body.split()
        if len(words) < 2 or words[0] != "-":
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        design["nets"][words[1]] = terms

    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|SHAPE \w+)?\s(M\d|Pad)\s", special.group(1)))
    return design


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def transform(point, component, masters):
    # DEF orientations of a point given in the master's own frame
    width, height = masters[component["master"]]["size"]
    px, py = point
    x, y = component["location"]
    orient = component["orient"]
    if orient == "N":
        return (x + px, y + py)
    if orient == "FN":
        return (x + width - px, y + py)
    if orient == "FS":
        return (x + px, y + height - py)
    if orient == "S":
        return (x + width - px, y + height - py)
    raise ValueError(f"orientation {orient} is not handled")


# FLOW SETTINGS
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer", "M7")
    top_supply = routing.get("top_supply_layer", "M9")
    if LAYER_ORDER.index(settings["MAX_ROUTING_LAYER"]) <= LAYER_ORDER.index(top):
        passed(f"signal routing {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, limit {top}")
    else:
        fail(f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']} is above the limit {top}")
    if settings["MIN_ROUTING_LAYER"] != "M2":
        fail(f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}, signals start on M2")
    if LAYER_ORDER.index(settings["MAX_ROUTING_LAYER"]) >= LAYER_ORDER.index("M8"):
        fail("signal routing reaches the power layers M8 and M9")
    if int(settings["SCAN_CHAINS"]) != SCAN_CHAINS:
        fail(f"SCAN_CHAINS is {settings['SCAN_CHAINS']}, the plan has {SCAN_CHAINS}")
    return top, top_supply


# CHECKS
def check_outline(design, settings, masters, floorplan):
    side = float(settings["CORE_SIDE"])
    margin = float(settings["CORE_MARGIN"])
    x0, y0, x1, y1 = design["die"]
    if abs((x1 - x0) - (y1 - y0)) > 1e-6:
        fail(f"die is {x1 - x0:.3f} by {y1 - y0:.3f} um, not square")
    elif abs((x1 - x0) - (side + 2 * margin)) > 1e-3:
        fail(f"die side {x1 - x0:.3f} um differs from CORE_SIDE + 2 CORE_MARGIN = {side + 2 * margin:.3f}")
    else:
        passed(f"square die {x1 - x0:.3f} um, core {side:.3f} um")
    core = (x0 + margin, y0 + margin, x0 + margin + side, y0 + margin + side)

    for label, layout in (("starting", floorplan), ("placed", design)):
        if layout is None:
            continue
        area = 0.0
        for component in layout["components"].values():
            master = masters[component["master"]]
            width, height = master["size"]
            area += width * height
        utilization = 100.0 * area / (side * side)
        if label == "starting":
            if abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE:
                passed(f"starting utilization {utilization:.1f}% (target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
            else:
                fail(f"starting utilization {utilization:.1f}%, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
        elif utilization <= PLACED_UTILIZATION_MAX:
            passed(f"placed utilization {utilization:.1f}% (at most {PLACED_UTILIZATION_MAX:.0f})")
        else:
            fail(f"placed utilization {utilization:.1f}%, above {PLACED_UTILIZATION_MAX:.0f}")
    return core


def check_banks(design, masters, sram, core):
    lef = masters[sram]
    width, height = lef["size"]
    signal_pins = [p for p in lef["pins"].values() if p["use"] not in ("POWER", "GROUND")]
    read_pins = [p for name, p in lef["pins"].items() if name.startswith("rd_out")]
    pin_x = sum((r[0] + r[2]) / 2 for p in signal_pins for r in p["rects"][:1]) / len(signal_pins)
    read_y = sum((r[1] + r[3]) / 2 for p in read_pins for r in p["rects"][:1]) / len(read_pins)
    band_middle = (core[1] + core[3]) / 2
    channel = (core[2] - core[0] - 2 * COLUMNS * width) / COLUMNS

    banks = {}
    for name, component in design["components"].items():
        if component["master"] == sram:
            bank = int(re.search(r"(\d+)", name).group(1))
            banks[bank] = component
    if sorted(banks) != list(range(BANKS)):
        fail(f"found banks {sorted(banks)}, expected 0 to {BANKS - 1}")
        return
    errors = 0
    for bank, component in sorted(banks.items()):
        column, member = divmod(bank, 4)
        north = member < 2
        west = member % 2 == 0
        box = placed_box(component, masters)
        expected_x = core[0] + column * (2 * width + channel) + (0 if west else width + channel)
        if abs(box[0] - expected_x) > 1e-3:
            fail(f"bank {bank} at x {box[0]:.3f}, column {column} puts it at {expected_x:.3f}")
            errors += 1
        edge_gap = core[3] - box[3] if north else box[1] - core[1]
        if not 0 <= edge_gap < FLUSH_TOLERANCE:
            fail(f"bank {bank} lies {edge_gap:.3f} um from the core's {'top' if north else 'bottom'} edge")
            errors += 1
        pin_side = transform((pin_x, height / 2), component, masters)[0]
        if west != (pin_side > (box[0] + box[2]) / 2):
            fail(f"bank {bank} ({component['orient']}) faces its pins away from the channel")
            errors += 1
        read_at = transform((width / 2, read_y), component, masters)[1]
        if abs(read_at - band_middle) >= abs((box[1] + box[3]) / 2 - band_middle):
            fail(f"bank {bank} ({component['orient']}) faces its read data away from the band")
            errors += 1
        if component["status"] not in ("FIXED", "FIRM"):
            fail(f"bank {bank} is {component['status']}, not fixed")
            errors += 1
    if errors == 0:
        passed(f"{BANKS} banks in {COLUMNS} columns, flush, pins to the channels, read data to the band")


# BUS PLAN
# Station groups of each bus by register name, with their count and region.
# The west and east regions reach twice the west input block's offset from the
# core edge, and "toward" a group means between the register's own column and
# that group.
BUS_GROUPS = {
    "record pins": (r"PIN tie_data\[", 128, None),
    "input register": (r"u_west\.input_data\[", 128, "west"),
    "encoder": (r"u_west\.encode_(data|address|strobe)\[", 4 * CODE_BITS + ADDRESS_BITS + COLUMNS, "middle"),
    "write station 1": (r"u_west\.first_station_(data|address|strobe)\[", 4 * CODE_BITS + ADDRESS_BITS + COLUMNS,
                        "middle"),
    "write station 2": (r"u_west\.write_(data|address|strobe)\[", 4 * CODE_BITS + ADDRESS_BITS + COLUMNS, "middle"),
    "bank input": (r"gen_bank\[\d+\]\.u_bank\.(data|address|chip_enable|write_select)\b",
                   BANKS * (CODE_BITS + ADDRESS_BITS + 2), "channel"),
    "bank address": (r"gen_bank\[\d+\]\.u_bank\.(address|chip_enable)\b", BANKS * (ADDRESS_BITS + 1), "channel"),
    "sequencer request": (r"u_seq\.request_(address|column|bank)\[", LANES * (ADDRESS_BITS + COLUMNS + 2), "band"),
    "column read address": (r"u_xbar\.(read_address\[|gen_column\[\d\]\.column_read\[)",
                            COLUMNS * (ADDRESS_BITS + 4), "toward sequencer request"),
    "bank read data": (r"SRAM rd_out\[", BANKS * CODE_BITS, None),
    "read capture": (r"u_xbar\.gen_column\[\d\]\.(north|south)_capture\[", COLUMNS * 2 * CODE_BITS, "column"),
    "column register": (r"u_xbar\.gen_column\[\d\]\.column_data\[", COLUMNS * CODE_BITS, "toward lane select"),
    "band station": (r"u_xbar\.gen_column\[\d\]\.band_station\[", COLUMNS * CODE_BITS, "toward lane select"),
    "lane select": (r"u_xbar\.lane_code\[", LANES * CODE_BITS, "middle"),
    "lane output": (r"gen_lane\[\d\]\.u_lane\.out_sample\[", LANES * 16, "band"),
    "lane output tag": (r"gen_lane\[\d\]\.u_lane\.(out_sample\[|tag_q\[|valid_q\[)", None, None),
    "east station": (r"u_east\.station_(sample|slot|valid)\b", LANES * 16 + 3, "east of lane output"),
    "east output": (r"u_east\.u_(beat|result)_fifo\.out_(data\[|valid\b)", 128 + 64 + 2, "east"),
    "east pins": (r"PIN (ftie|win)_(data\[|valid)", 128 + 64 + 2, None),
}

# Rows of the bus plan: the station groups whose place is checked, and the
# hops from one group to the next.
BUS_PLAN = [
    ("record in", ["input register"], [("record pins", "input register")]),
    ("write, band", ["encoder", "write station 1", "write station 2"],
     [("input register", "encoder"), ("encoder", "write station 1"), ("write station 1", "write station 2")]),
    ("write, banks", ["bank input"], [("write station 2", "bank input")]),
    ("read address", ["sequencer request", "column read address"],
     [("sequencer request", "column read address"), ("column read address", "bank address")]),
    ("bank read", ["read capture"], [("bank read data", "read capture")]),
    ("column read", ["column register", "band station", "lane select"],
     [("read capture", "column register"), ("column register", "band station"), ("band station", "lane select")]),
    ("lane out", ["lane output", "east station"], [("lane output tag", "east station")]),
    ("east out", ["east output"], [("east output", "east pins")]),
]


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_nets = defaultdict(list)
        for net, terms in design["nets"].items():
            for instance, pin in terms:
                if instance == "PIN":
                    output = design["pins"].get(pin, {}).get("direction") == "INPUT"
                else:
                    master = masters[design["components"][instance]["master"]]
                    output = master["pins"].get(pin, {}).get("direction") == "OUTPUT"
                if output:
                    self.driver[net] = (instance, pin)
                    self.output_nets[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
        self.kind = {}
        for name, component in design["components"].items():
            master = masters[component["master"]]
            if master["class"].startswith("BLOCK"):
                self.kind[name] = "macro"
            elif "CLK" in master["pins"]:
                self.kind[name] = "register"
            elif any(p["direction"] == "OUTPUT" for p in master["pins"].values()):
                self.kind[name] = "logic"

    def position(self, instance, pin):
        if instance == "PIN":
            return self.design["pins"][pin]["location"]
        component = self.design["components"][instance]
        if self.kind.get(instance) == "macro":
            rect = self.masters[component["master"]]["pins"][pin]["rects"][0]
            return transform(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), component, self.masters)
        box = placed_box(component, self.masters)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def members(self, pattern):
        # Ports as "PIN name", bank outputs as "SRAM pin", registers by name
        found = []
        if pattern.startswith("PIN "):
            for name in self.design["pins"]:
                if re.match(pattern[4:], name):
                    found.append(("PIN", name))
        elif pattern.startswith("SRAM "):
            for name, kind in self.kind.items():
                if kind == "macro":
                    for net in self.output_nets[name]:
                        if re.match(pattern[5:], self.driver[net][1].replace("\\", "")):
                            found.append(self.driver[net])
        else:
            for name, kind in self.kind.items():
                if kind == "register" and re.match(pattern, name.replace("\\", "")):
                    found.append((name, None))
        return found

    def trace(self, sources, sinks, depth_limit=24):
        """For each source, the sinks reached through logic, with the longest
        driver to load stretch on the way and the nets passed."""
        sink_terms = set()
        for instance, pin in sinks:
            sink_terms.add((instance, pin) if instance == "PIN" else (instance, "D"))
        memo = {}

        def reach(net, depth):
            start = self.position(*self.driver[net])
            found = {}
            nets = {net}
            for load in self.loads.get(net, []):
                stretch = manhattan(start, self.position(*load))
                if load in sink_terms:
                    sink = load[1] if load[0] == "PIN" else load[0]
                    found[sink] = max(stretch, found.get(sink, 0.0))
                elif self.kind.get(load[0]) == "logic" and depth < depth_limit:
                    below, below_nets = onward(load[0], depth + 1)
                    if below:
                        nets |= below_nets
                        for sink, worst in below.items():
                            found[sink] = max(found.get(sink, 0.0), worst, stretch)
            return found, nets

        def onward(instance, depth):
            if instance not in memo:
                memo[instance] = ({}, set())
                found = {}
                nets = set()
                for net in self.output_nets[instance]:
                    below, below_nets = reach(net, depth)
                    if below:
                        nets |= below_nets
                        for sink, worst in below.items():
                            found[sink] = max(found.get(sink, 0.0), worst)
                memo[instance] = (found, nets)
            return memo[instance]

        result = {}
        for instance, pin in sources:
            if instance == "PIN":
                net = self.design["pins"][pin]["net"]
                found, nets = reach(net, 0) if net in self.driver else ({}, set())
                result[("PIN", pin)] = (found, nets)
            elif pin is not None:
                net = [n for n in self.output_nets[instance] if self.driver[n][1] == pin][0]
                result[(instance, pin)] = reach(net, 0)
            else:
                result[(instance, None)] = onward(instance, 0)
        return result


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def column_of(name):
    match = re.search(r"gen_column\[(\d+)\]", name)
    if match:
        return int(match.group(1))
    match = re.search(r"gen_bank\[(\d+)\]", name)
    if match:
        return int(match.group(1)) // 4
    match = re.search(r"read_address\[(\d+)\]", name)
    if match:
        return int(match.group(1)) // ADDRESS_BITS
    return None


def check_bus_plan(design, masters, sram, core, settings):
    netlist = Netlist(design, masters)
    width, height = masters[sram]["size"]
    channel = (core[2] - core[0] - 2 * COLUMNS * width) / COLUMNS
    pitch = 2 * width + channel
    band = (core[1] + height, core[3] - height)
    middle = (core[0] + core[2]) / 2
    edge_reach = 2 * float(settings["WEST_INPUT_OFFSET"])
    # The read data pins lie along the bank's edge that faces the band, up to this far from it.
    read_reach = max(r[3] for name, p in masters[sram]["pins"].items() if name.startswith("rd_out")
                     for r in p["rects"])
    banks = {}
    for name, component in design["components"].items():
        if component["master"] == sram:
            banks[int(re.search(r"(\d+)", name).group(1))] = placed_box(component, masters)

    members = {}
    spans = {}
    for group, (pattern, _, _) in BUS_GROUPS.items():
        members[group] = netlist.members(pattern)
        xs = [netlist.position(*member)[0] for member in members[group]]
        spans[group] = (min(xs), max(xs)) if xs else (0.0, 0.0)

    def column_span(name):
        left = core[0] + column_of(name) * pitch
        return left, left + pitch

    def misplaced(instance, rule):
        name = instance.replace("\\", "")
        x, y = netlist.position(instance, None)
        in_band = band[0] <= y <= band[1]
        if rule == "west":
            return x - core[0] > edge_reach or not in_band
        if rule == "east":
            return core[2] - x > edge_reach or not in_band
        if rule == "middle":
            return abs(x - middle) > pitch or not in_band
        if rule == "band":
            return not in_band
        if rule == "channel":
            bank_number = int(re.search(r"gen_bank\[(\d+)\]", name).group(1))
            bank = banks[bank_number]
            if bank_number % 2 == 0:
                near = bank[2] <= x <= bank[2] + channel
            else:
                near = bank[0] - channel <= x <= bank[0]
            return not (near and bank[1] <= y <= bank[3])
        if rule == "column":
            left, right = column_span(name)
            beside_read_pins = band[0] - read_reach <= y <= band[1] + read_reach
            return not left <= x <= right or not beside_read_pins
        if rule.startswith("toward "):
            left, right = column_span(name)
            other = spans[rule[7:]]
            return not min(left, other[0]) <= x <= max(right, other[1]) or not in_band
        if rule.startswith("east of "):
            return not spans[rule[8:]][0] <= x <= core[2] or not in_band
        raise ValueError(f"unknown region {rule}")

    descriptions = {
        "west": f"within {edge_reach:.0f} um of the west edge",
        "east": f"within {edge_reach:.0f} um of the east edge",
        "middle": f"within a column pitch ({pitch:.2f} um) of the middle",
        "band": "in the band",
        "channel": "in their bank's channel",
        "column": "under their column, in the band or beside the read pins",
    }
    for _, _, rule in BUS_GROUPS.values():
        if rule and rule.startswith("toward "):
            descriptions[rule] = f"between their column and the {rule[7:]}"
        elif rule and rule.startswith("east of "):
            descriptions[rule] = f"between the {rule[8:]} and the east edge"

    for bus, stations, hops in BUS_PLAN:
        groups = stations + [group for hop in hops for group in hop]
        placed = []
        errors = []
        for group in dict.fromkeys(groups):
            pattern, expected, rule = BUS_GROUPS[group]
            found = members[group]
            if expected is not None and len(found) != expected:
                errors.append(f"{len(found)} {group} registers, the plan has {expected}")
            if group not in stations:
                continue
            wrong = [instance for instance, _ in found if misplaced(instance, rule)]
            if wrong:
                x, y = netlist.position(wrong[0], None)
                errors.append(f"{len(wrong)} of {len(found)} {group} registers not "
                              f"{descriptions.get(rule, rule)}, first {wrong[0].replace(chr(92), '')} "
                              f"at ({x:.1f}, {y:.1f})")
            else:
                placed.append(f"{len(found)} {group} {descriptions.get(rule, rule)}")
        if errors:
            for error in errors:
                fail(f"bus {bus}: {error}")
        else:
            passed(f"bus {bus}: " + ", ".join(placed))

        count = 0
        long_hops = 0
        longest = (0.0, "")
        worst = (0.0, "")
        over = 0
        unreached = 0
        for source_group, sink_group in hops:
            sources = members[source_group]
            sinks = members[sink_group]
            traced = netlist.trace(sources, sinks)
            for source, (found, _) in traced.items():
                if not found:
                    unreached += BUS_GROUPS[source_group][1] is not None
                    continue
                start = netlist.position(*source)
                for sink, stretch in found.items():
                    end = netlist.position("PIN", sink) if sink in design["pins"] else netlist.position(sink, None)
                    length = manhattan(start, end)
                    count += 1
                    label = f"{(source[0] if source[0] != 'PIN' else source[1])} to {sink}".replace("\\", "")
                    if length > longest[0]:
                        longest = (length, label)
                    if length <= REPEATER_SPACING:
                        continue
                    long_hops += 1
                    if stretch > worst[0]:
                        worst = (stretch, label)
                    if stretch > REPEATER_SPACING:
                        over += 1
        summary = f"{count} hops, longest {longest[0]:.1f} um, {long_hops} over {REPEATER_SPACING:.0f} um"
        if long_hops:
            summary += f" with stretches up to {worst[0]:.1f} um"
        if count == 0:
            fail(f"bus {bus}: no hop found between its stations")
        elif over:
            fail(f"bus {bus}: {over} hops with a stretch over {REPEATER_SPACING:.0f} um, {summary} ({worst[1]})")
        else:
            passed(f"bus {bus}: {summary}")
        if unreached:
            fail(f"bus {bus}: {unreached} station registers reach no register of the next station")


def check_keep_outs(design, masters, sram, halo):
    boxes = [placed_box(c, masters) for c in design["components"].values() if c["master"] == sram]
    inside = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["master"] == sram or component["location"] is None:
            continue
        x0, y0, x1, y1 = placed_box(component, masters)
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 + halo - 1e-6 and x1 > bx0 - halo + 1e-6 and y0 < by1 + halo - 1e-6 and y1 > by0 - halo + 1e-6:
                if "WELLTAP" not in master["class"] or (x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0):
                    inside += 1
                    if inside <= 5:
                        fail(f"{name} lies inside the halo of a bank")
                break
    if inside == 0:
        passed(f"no cell within {halo} um of a bank")
    else:
        fail(f"{inside} cells within the bank halo")


def check_pins(design, core, ram_height, top_layer):
    band = (core[1] + ram_height, core[3] - ram_height)
    die = design["die"]
    errors = 0
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if pin["location"] is None:
            fail(f"port {name} has no placed pin")
            errors += 1
            continue
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer):
            fail(f"port {name} is on {pin['layer']}, above {top_layer}")
            errors += 1
        x, y = pin["location"]
        base = name.split("[")[0]
        if base.startswith(WEST_PORTS):
            side_ok = abs(x - die[0]) < 0.1 and band[0] <= y <= band[1]
            expected = "west edge at band height"
        elif base.startswith(EAST_PORTS):
            side_ok = abs(x - die[2]) < 0.1 and band[0] <= y <= band[1]
            expected = "east edge at band height"
        elif base in NORTH_PORTS:
            side_ok = abs(y - die[3]) < 0.1
            expected = "north edge"
        else:
            side_ok = False
            expected = "a side of its own"
        if not side_ok:
            fail(f"port {name} at ({x:.2f}, {y:.2f}) is not on the {expected}")
            errors += 1
    if errors == 0:
        passed(f"{len(signal_pins)} ports on their edges, at most {top_layer}")


def check_chains(design, masters):
    outputs = {}
    net_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    outputs[net] = ("PIN", pin)
                continue
            master = masters[design["components"][instance]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                outputs[net] = (instance, pin)

    def single_input(instance):
        master = masters[design["components"][instance]["master"]]
        inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = outputs.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = design["components"][driver[0]]["master"]
            pin = "CLK" if master.startswith("ICG") else single_input(driver[0])
            if pin is None:
                return None
            net = net_of.get((driver[0], pin))
        return None

    def source(net):
        for _ in range(64):
            driver = outputs.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            pin = single_input(driver[0])
            if pin is None:
                return driver
            net = net_of.get((driver[0], pin))
        return None

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain_flops = [name for name, c in design["components"].items()
                   if re.match(r"(DFF|DHL|DLL|SDFL)", c["master"])]
    if plain_flops:
        fail(f"{len(plain_flops)} flops are not scan flops, first {plain_flops[0]}")
    domain = {flop: clock_root(flop) for flop in scan_flops}

    def first_stage(flop):
        if "first_stage" in flop:
            return True
        driver = source(net_of.get((flop, "D")))
        if driver is None:
            return False
        if driver[0] == "PIN":
            return driver[1] in ("rst_n", "presetn")
        return driver[0] in domain and domain[driver[0]] != domain[flop]

    # Loads reached from a net through buffers and inverters, as repair may
    # put them into a chain.
    def reached(net):
        found = []
        nets = [net]
        for _ in range(32):
            following = []
            for current in nets:
                for term in design["nets"].get(current, []):
                    if term[0] == "PIN":
                        found.append(term)
                        continue
                    if outputs.get(current) == term:
                        continue
                    if single_input(term[0]) == term[1] and term[0] not in scan_flops:
                        output = [p for p, d in masters[design["components"][term[0]]["master"]]["pins"].items()
                                  if d["direction"] == "OUTPUT"]
                        following.append(net_of.get((term[0], output[0])))
                    else:
                        found.append(term)
            nets = [n for n in following if n]
            if not nets:
                break
        return found

    on_chain = set()
    errors = 0
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        order = []
        reaches_port = False
        while net is not None:
            loads_here = reached(net)
            if ("PIN", f"scan_out[{chain}]") in loads_here:
                reaches_port = True
            next_flop = [i for i, p in loads_here if p == "SI" and i in scan_flops]
            if len(next_flop) != 1:
                if len(next_flop) > 1:
                    fail(f"chain {chain} forks after {order[-1] if order else 'its input'}")
                    errors += 1
                break
            flop = next_flop[0]
            if flop in on_chain or flop in order:
                fail(f"chain {chain} meets {flop} twice")
                errors += 1
                break
            order.append(flop)
            net = net_of.get((flop, "QN"))
        if not order:
            fail(f"chain {chain} holds no flop")
            errors += 1
            continue
        if not reaches_port:
            fail(f"chain {chain} does not end at scan_out[{chain}]")
            errors += 1
        domains = {domain[flop] for flop in order}
        if len(domains) != 1 or None in domains:
            fail(f"chain {chain} mixes clock domains {sorted(str(d) for d in domains)}")
            errors += 1
        if first_stage(order[-1]):
            fail(f"chain {chain} ends on the synchronizer first stage {order[-1]}")
            errors += 1
        unenabled = [flop for flop in order if source(net_of.get((flop, "SE"))) != ("PIN", "scan_en")]
        if unenabled:
            fail(f"chain {chain}: {len(unenabled)} flops without scan_en, first {unenabled[0]}")
            errors += 1
        on_chain.update(order)
        lengths.append(len(order))
    missing = scan_flops - on_chain
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
        errors += 1
    if errors == 0:
        passed(f"{SCAN_CHAINS} chains, {len(on_chain)} flops, lengths {min(lengths)} to {max(lengths)}, "
               f"one clock each, none ending on a first stage")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow settings to the floorplan and scan plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--flow", required=True, help="flow settings (flow/flow.mk)")
    parser.add_argument("--limits", required=True, help="locked limits (signoff/jtf.limits.toml)")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    settings = read_settings(args.flow)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    design = read_def(args.def_file)
    floorplan = read_def(args.floorplan_def) if args.floorplan_def else None
    sram = settings["SRAM_MASTER"]

    top_layer, top_supply = check_settings(settings, limits)
    core = check_outline(design, settings, masters, floorplan)
    check_banks(design, masters, sram, core)
    check_keep_outs(design, masters, sram, float(settings["MACRO_HALO_X"]))
    check_bus_plan(design, masters, sram, core, settings)
    check_pins(design, core, masters[sram]["size"][1], top_layer)
    unknown = sorted(layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply))
    if unknown:
        fail(f"supply wires on {unknown}, above {top_supply}")
    else:
        passed(f"supply wires at most on {top_supply}")
    check_chains(design, masters)

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
