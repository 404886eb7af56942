#!/usr/bin/env python3
import argparse
import re
import sys

# BUMP PLAN
BUMP_PITCH = 25.0  # um, checkerboard of VDD and VSS
BUMP_SITES = 17  # per row and column, centred on the die
PAD_SIZE = 16.0  # um, square
FEED_LAYER = "M9"
PER_LINE = 4

MARKER = "# Written by scripts/feed_points.py from the M9 straps of the final DEF (make feed-points)."

NET = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)"
)


def read_straps(def_path):
    """Die size and the upright feed-layer straps of VDD and VSS, in um."""
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                match = NET.match(line)
                if match:
                    net = match.group(1)
                match = STRIPE.search(line)
                if match and net in straps and match.group(1) == FEED_LAYER:
                    width, x1, y1, x2, y2 = match.group(2, 3, 4, 5, 6)
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 == x2 and y1 != y2:
                        straps[net].append((int(x1), int(width), min(int(y1), int(y2)), max(int(y1), int(y2))))
    if units is None or die is None:
        sys.exit(f"{def_path}: no UNITS or DIEAREA")
    for net, found in straps.items():
        if not found:
            sys.exit(f"{def_path}: no {FEED_LAYER} straps on {net}")
    return units, die, straps


def feed_points(def_path):
    """Points per rail, by bump column, then bump row, then strap."""
    units, die, straps = read_straps(def_path)
    width = die[2] - die[0]
    height = die[3] - die[1]
    if width != height:
        sys.exit(f"{def_path}: the die is not square")
    pitch = round(BUMP_PITCH * units)
    half_pad = round(PAD_SIZE * units) // 2
    start = (width - (BUMP_SITES - 1) * pitch) / 2
    if start != int(start):
        sys.exit(f"{def_path}: the bump lattice does not centre on the die's grid")
    start = int(start)

    # A pad feeds every strap of its rail that lies wholly under it.
    points = {"VDD": [], "VSS": []}
    for column in range(BUMP_SITES):
        bump_x = int(die[0]) + start + column * pitch
        for row in range(BUMP_SITES):
            bump_y = int(die[1]) + start + row * pitch
            rail = "VDD" if (column + row) % 2 == 0 else "VSS"
            for x, strap_width, bottom, top in sorted(straps[rail]):
                if abs(x - bump_x) + strap_width // 2 <= half_pad and bottom <= bump_y <= top:
                    points[rail].append((x / units, bump_y / units))
    return points


def sources_text(points):
    lines = [MARKER]
    for rail in ("VDD", "VSS"):
        entries = [f'["{FEED_LAYER}", {x!r}, {y!r}]' for x, y in points[rail]]
        rows = [", ".join(entries[at:at + PER_LINE]) for at in range(0, len(entries), PER_LINE)]
        lines.append(f"sources.{rail} = [")
        lines.append(",\n".join(f"  {row}" for row in rows))
        lines.append("]")
    return "\n".join(lines) + "\n"


SOURCES = re.compile(r"(?:^# Written by scripts/feed_points\.py[^\n]*\n)?^sources\.VDD = \[.*?^\]\n^sources\.VSS = \[.*?^\]\n",
                     re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description="Feed points of the IR-drop analysis, from the bump plan "
                                     "and the M9 straps of the routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--toml", required=True, help="sign-off configuration with a [power] table")
    parser.add_argument("--check", action="store_true", help="fail where the configuration differs")
    args = parser.parse_args()

    points = feed_points(args.def_path)
    text = sources_text(points)
    with open(args.toml) as stream:
        config = stream.read()
    found = SOURCES.findall(config)
    if len(found) != 1:
        sys.exit(f"{args.toml}: found {len(found)} blocks of sources.VDD and sources.VSS, expected one")
    counts = ", ".join(f"{len(points[rail])} on {rail}" for rail in ("VDD", "VSS"))

    if args.check:
        if found[0] != text:
            old = found[0].splitlines()
            new = text.splitlines()
            for was, should in zip(old, new):
                if was != should:
                    print(f"FAIL {args.toml}: feed points differ from the layout's ({counts})")
                    print(f"  has:    {was}")
                    print(f"  layout: {should}")
                    break
            else:
                print(f"FAIL {args.toml}: feed point list has {len(old)} lines, the layout's {len(new)}")
            sys.exit(1)
        print(f"pass {args.toml}: feed points match the layout ({counts})")
        return

    with open(args.toml, "w") as stream:
        stream.write(SOURCES.sub(lambda match: text, config))
    print(f"{args.toml}: feed points written ({counts})")


if __name__ == "__main__":
    main()
