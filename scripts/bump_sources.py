#!/usr/bin/env python3
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
POINT_STEP = 2.0

# VDD bumps sit at (25, 25) plus multiples of the pitch, VSS bumps half a pitch
# further in both directions, so every 50 um square holds one of each.
BUMP_ORIGIN = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"SPECIALNETS\s+\d+\s*;(.*?)END\s+SPECIALNETS", text, re.S).group(1)
    straps = {}
    for net, body in re.findall(r"-\s+(\S+)(.*?);", section, re.S):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\))+)", body):
            if layer != "M9":
                continue
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(coordinates) != 2:
                continue
            (x1, y1), (x2, y2) = coordinates
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps.setdefault(net, []).append((float(x1) / units, min(float(y1), float(y2)) / units,
                                               max(float(y1), float(y2)) / units, float(width) / units))
    return die, straps


def sources(die, straps, net):
    found = []
    x0, y0 = BUMP_ORIGIN[net]
    bump_x = x0
    while bump_x + PAD / 2 <= die[2]:
        bump_y = y0
        while bump_y + PAD / 2 <= die[3]:
            for x, low, high, width in straps.get(net, []):
                if abs(x - bump_x) + width / 2 > PAD / 2:
                    continue
                steps = int(PAD / POINT_STEP)
                for step in range(steps + 1):
                    y = bump_y - PAD / 2 + step * POINT_STEP
                    if low <= y <= high:
                        found.append((round(x, 3), round(y, 3)))
            bump_y += PITCH
        bump_x += PITCH
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--write", help="write the [power] table to this file")
    parser.add_argument("--check", help="fail unless this file holds the same [power] table")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    lines = [f"# bumps of {PITCH:g} um pitch with {PAD:g} um pads, from {args.def_file} (scripts/bump_sources.py)", "[power]"]
    for net in ("VDD", "VSS"):
        points = sources(die, straps, net)
        if not points:
            sys.exit(f"bump_sources: no M9 strap of {net} lies under a bump")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x}, {y}],' for x, y in points]
        lines.append("]")
    text = "\n".join(lines) + "\n"

    if args.write:
        with open(args.write, "w") as handle:
            handle.write(text)
    elif args.check:
        with open(args.check) as handle:
            held = [line for line in handle.read().splitlines() if not line.startswith("#")]
        if held != [line for line in text.splitlines() if not line.startswith("#")]:
            sys.exit(f"bump_sources: {args.check} does not hold the sources of {args.def_file}; rewrite it with --write")
        print(f"bump_sources: {args.check} matches {args.def_file}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
