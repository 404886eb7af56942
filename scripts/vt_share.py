#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
NOT_LOGIC = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                classes[master] = ""
            elif master and words and words[0] == "CLASS" and not classes[master]:
                classes[master] = " ".join(words[1:]).rstrip(" ;")
    return classes


def def_masters(path):
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            return
        elif in_components and line.lstrip().startswith("-"):
            words = line.split()
            if len(words) < 3:
                sys.exit(f"cannot read component line: {line.strip()}")
            yield words[2]


def verilog_masters(path):
    for line in open(path):
        instance = VERILOG_INSTANCE.match(line)
        if instance and instance.group(1) not in VERILOG_KEYWORDS:
            yield instance.group(1)


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold voltage among the logic cells.")
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    args = parser.parse_args()

    classes = read_classes(args.lef)
    masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)

    counts = Counter()
    skipped = Counter()
    for master in masters:
        if master not in classes:
            sys.exit(f"FAIL {master} is not a master of the LEF files")
        cell_class = classes[master]
        if not cell_class.startswith("CORE") or cell_class.startswith(NOT_LOGIC):
            skipped[cell_class] += 1
            continue
        vt = VT_SUFFIX.search(master)
        if not vt:
            sys.exit(f"FAIL no threshold voltage in the name of {master}")
        counts[vt.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL no logic cells in {args.design}")
    for kind, count in sorted(skipped.items()):
        print(f"not counted: {count} cells of class {kind}")
    for vt in ("L", "R", "SL"):
        print(f"{VT_NAMES[vt]:5s} {counts[vt]:7d}  {100.0 * counts[vt] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    print(f"logic cells {total}, SLVT share {share:.1f}%, limit {args.max_slvt_pct:.0f}%")
    if share > args.max_slvt_pct:
        print("FAIL SLVT share over the limit")
        sys.exit(1)


if __name__ == "__main__":
    main()
