#!/usr/bin/env python3
import argparse
import re
import sys

MEAN_ARRIVAL_MAX = 480.0
CELLS_TO_REGISTER_MAX = 16
TREE_BUFFERS_MAX = 1400
SKEW_MAX = 35.0
BANK_LEAD_MIN = 65.0
BANK_COLUMNS = 8
PORT_TOLERANCE = 5.0
POWER_SAVING = 0.25
HOLD_BUFFERS_MAX = 1172

POWER_LINE = re.compile(r"^clock network power \(tree buffers, gates, clock nets without sink pins\): ([0-9.]+) mW$")
HOLD_LINE = re.compile(r"^all hold buffers\s+([0-9]+)$")


class InputError(Exception):
    pass


def read_text(path, what):
    if not path:
        raise InputError(f"no {what} given")
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}")


def read_clock_figures(path):
    figures = {}
    for line_number, line in enumerate(read_text(path, "clock figures").splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            raise InputError(f"{path} line {line_number} is not 'name<TAB>value': {line!r}")
        figures[fields[0]] = fields[1]
    if not figures:
        raise InputError(f"{path} holds no figure")
    return figures


def number(figures, name, kind=float):
    if name not in figures:
        raise InputError(f"clock figure {name} is missing")
    try:
        return kind(figures[name])
    except ValueError:
        raise InputError(f"clock figure {name} is {figures[name]!r}, not a number")


def read_port_offsets(path):
    offsets = {}
    unregistered = set()
    for line_number, line in enumerate(read_text(path, "port table").splitlines(), 1):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 10:
            raise InputError(f"{path} line {line_number} has {len(fields)} fields, not 10")
        mode, corner, group, clock = fields[:4]
        if mode != "func" or group == "all endpoints":
            continue
        if clock == "-":
            unregistered.add(group)
            continue
        try:
            offsets.setdefault((group, clock), {})[corner] = float(fields[9])
        except ValueError:
            raise InputError(f"{path} line {line_number}: offset {fields[9]!r} is not a number")
    if not offsets:
        raise InputError(f"{path} has no functional mode row with registers")
    return offsets, sorted(unregistered - {group for group, _ in offsets})


class Judge:
    def __init__(self):
        self.failed = 0

    def line(self, target, measured, bound, passed):
        result = "pass" if passed else "FAIL"
        if not passed:
            self.failed += 1
        print(f"{target:<58} {measured:>14} {bound:>16}  {result}")

    def error(self, target, error):
        self.failed += 1
        print(f"{target:<58} {'-':>14} {'-':>16}  FAIL  {error}")


def main():
    parser = argparse.ArgumentParser(description="Judge the clock tree targets of a routed layout.")
    parser.add_argument("--clock", required=True, help="clock.tsv of the clock report")
    parser.add_argument("--ports", required=True, help="ports.tsv of the port report")
    parser.add_argument("--hold", required=True, help="report of the hold buffers by class")
    parser.add_argument("--power", default="", help="clock power report")
    parser.add_argument("--power-before", default="", help="clock network power of the earlier tree, mW")
    parser.add_argument("--west-lead-ss", type=float, required=True, help="planned lead of the west input registers at SS, ps")
    parser.add_argument("--west-lead-ff", type=float, required=True, help="planned lead of the west input registers at FF, ps")
    arguments = parser.parse_args()

    judge = Judge()
    print(f"{'target':<58} {'measured':>14} {'bound':>16}  result")

    try:
        clock = read_clock_figures(arguments.clock)
    except InputError as error:
        clock = error

    def clock_target(target, measure):
        try:
            if isinstance(clock, InputError):
                raise clock
            judge.line(target, *measure(clock))
        except InputError as error:
            judge.error(target, error)

    # CLOCK TREE
    def mean_arrival(figures):
        value = number(figures, "clk_registers_SS_mean")
        return f"{value:.1f} ps", f"<= {MEAN_ARRIVAL_MAX:.0f} ps", value <= MEAN_ARRIVAL_MAX

    def cells_to_register(figures):
        deepest = number(figures, "clk_cells_to_register_max", int)
        unreached = number(figures, "clk_registers_unreached", int)
        measured = f"{deepest}" if not unreached else f"{deepest}, {unreached} unreached"
        return measured, f"<= {CELLS_TO_REGISTER_MAX}", deepest <= CELLS_TO_REGISTER_MAX and not unreached

    # Every register must hang from a tap, and the count below its tap must be one value for all.
    def cells_below_tap(figures):
        taps = number(figures, "clk_taps", int)
        if not taps:
            return "no tap", "one count", False
        outside = number(figures, "clk_registers_outside_taps", int)
        low = number(figures, "clk_cells_below_tap_min", int)
        high = number(figures, "clk_cells_below_tap_max", int)
        measured = f"{low} to {high}" + (f", {outside} off taps" if outside else "")
        return measured, "one count", low == high and not outside

    def tree_buffers(figures):
        count = number(figures, "clk_tree_buffers", int) + number(figures, "clk_tree_inverters", int)
        return f"{count}", f"<= {TREE_BUFFERS_MAX:,}", count <= TREE_BUFFERS_MAX

    def skew(figures):
        value = number(figures, "clk_registers_SS_skew")
        return f"{value:.1f} ps", f"<= {SKEW_MAX:.0f} ps", value <= SKEW_MAX

    def bank_lead(figures):
        columns = number(figures, "columns", int)
        if columns != BANK_COLUMNS:
            raise InputError(f"{columns} bank columns found, not {BANK_COLUMNS}")
        leads = [number(figures, f"column_{column}_bank_input_lead_FF_least") for column in range(columns)]
        least = min(leads)
        return f"{least:.1f} ps (col {leads.index(least)})", f">= {BANK_LEAD_MIN:.0f} ps", least >= BANK_LEAD_MIN

    def bank_hold_buffers(figures):
        count = number(figures, "bank_input_hold_buffers", int)
        return f"{count}", "0", count == 0

    clock_target("mean clk register arrival at SS", mean_arrival)
    clock_target("cells from clk to any register", cells_to_register)
    clock_target("cells below the tap, every register", cells_below_tap)
    clock_target("clk tree buffers and inverters", tree_buffers)
    clock_target("clk register skew at SS", skew)
    clock_target("bank lead over its input registers at FF, every column", bank_lead)
    clock_target("hold buffers ahead of a bank input", bank_hold_buffers)

    # PORT GROUPS
    # The west input registers are clocked ahead of the mean by a lead planned per corner, the
    # others at the mean.
    west_leads = {"SS": arguments.west_lead_ss, "FF": arguments.west_lead_ff}
    try:
        offsets, unregistered = read_port_offsets(arguments.ports)
        for (group, clock_name), corners in sorted(offsets.items()):
            for corner in ("SS", "FF"):
                planned = -west_leads[corner] if group == "west inputs" else 0.0
                target = f"{group} ({clock_name}) mean less clock mean at {corner}"
                if corner not in corners:
                    judge.error(target, f"no {corner} row in {arguments.ports}")
                    continue
                offset = corners[corner]
                judge.line(target, f"{offset:+.1f} ps", f"{planned:+.0f} +- {PORT_TOLERANCE:.0f} ps",
                           abs(offset - planned) <= PORT_TOLERANCE)
        for group in unregistered:
            print(f"{group + ' reaches no register':<58} {'-':>14} {'-':>16}  not judged")
    except InputError as error:
        judge.error("port groups against the clock mean", error)

    # CLOCK POWER
    target = "clock network power"
    try:
        if not arguments.power_before:
            raise InputError("CLOCK_POWER_BEFORE_MW is not set")
        try:
            before = float(arguments.power_before)
        except ValueError:
            raise InputError(f"CLOCK_POWER_BEFORE_MW {arguments.power_before!r} is not a number")
        if before <= 0:
            raise InputError(f"CLOCK_POWER_BEFORE_MW {before} is not positive")
        found = [POWER_LINE.match(line.strip()) for line in read_text(arguments.power, "power report").splitlines()]
        found = [match for match in found if match]
        if len(found) != 1:
            raise InputError(f"{len(found)} clock network power lines in {arguments.power}, not 1")
        power = float(found[0].group(1))
        bound = (1 - POWER_SAVING) * before
        judge.line(target, f"{power:.2f} mW", f"<= {bound:.2f} mW", power <= bound)
    except (InputError, ValueError) as error:
        judge.error(target, error)

    # HOLD BUFFERS
    target = "hold buffers"
    try:
        found = [HOLD_LINE.match(line.strip()) for line in read_text(arguments.hold, "hold buffer report").splitlines()]
        found = [match for match in found if match]
        if len(found) != 1:
            raise InputError(f"{len(found)} 'all hold buffers' lines in {arguments.hold}, not 1")
        count = int(found[0].group(1))
        judge.line(target, f"{count}", f"<= {HOLD_BUFFERS_MAX:,}", count <= HOLD_BUFFERS_MAX)
    except InputError as error:
        judge.error(target, error)

    print(f"clock targets: {judge.failed} failed")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
