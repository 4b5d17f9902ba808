#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def classify(cell):
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if "_ASAP7_" not in cell:
        return "macro"
    return "logic"


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(glue)"
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:depth + 1])
    return parts[0]


def read_cells(path):
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            cells.append((cell, name.lstrip("\\")))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=CELLS: standard cells of a hardened block inside")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    if not cells:
        sys.exit(f"cell_counts: no cells in {args.netlist}")

    units = collections.defaultdict(collections.Counter)
    vts = collections.Counter()
    blocks = collections.Counter()
    for cell, name in cells:
        unit = unit_of(name)
        kind = classify(cell)
        units[unit][kind] += 1
        units[unit]["all"] += 1
        if kind == "macro":
            blocks[cell] += 1
        vt = threshold(cell)
        if vt:
            vts[vt] += 1

    kinds = ["all", "register", "logic", "buffer", "clock gate", "tie", "macro"]
    print(f"{args.level}: cells by unit (instance path), from {args.netlist}")
    print()
    print(f"{'unit':36}" + "".join(f"{kind:>12}" for kind in kinds))
    total = collections.Counter()
    for unit in sorted(units, key=lambda name: -units[name]["all"]):
        total.update(units[unit])
        print(f"{unit:36}" + "".join(f"{units[unit][kind]:>12}" for kind in kinds))
    print(f"{'total':36}" + "".join(f"{total[kind]:>12}" for kind in kinds))
    print()

    standard = sum(vts.values())
    print(f"standard cells: {standard}")
    for vt in sorted(vts):
        print(f"{vt:6} {vts[vt]:>8}  {100.0 * vts[vt] / standard:5.1f}% of standard cells")
    print(f"logic cells, without buffers and ties: {total['all'] - total['buffer'] - total['tie'] - total['macro']}")
    for cell in sorted(blocks):
        print(f"macro {cell}: {blocks[cell]}")

    if args.block:
        whole = standard
        for entry in args.block:
            name, count = entry.split("=")
            whole += blocks[name] * int(count)
        print(f"standard cells of all levels, each block counted at its own: {whole}")


if __name__ == "__main__":
    main()
