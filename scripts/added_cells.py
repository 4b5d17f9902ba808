#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from cell_counts import read_cells

CLOCK = re.compile(r"^(clkbuf|clkload|clkinv|sram_clock|clock_pin_buffer|clock_trunk|clock_tap|cts)")
PORT = re.compile(r"^(input|output)\d+$")
REPEATER = re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|fanout|buffer)\d*")
SCAN = re.compile(r"^(scan_out_buffer|test_enable_buffer|scan_enable_buffer)")
KINDS = [
    "hold buffers, scan path (SI)",
    "hold buffers, functional (D and other pins)",
    "hold buffers, into a lane",
    "input port hold buffers (routed ECO)",
    "clock tree",
    "port buffers",
    "repeaters and slew buffers",
    "scan buffers",
    "tap and end cells",
    "tie cells",
    "logic rebuilt in repair",
    "other new cells",
]


def read_def(path):
    components = {}
    nets = collections.defaultdict(list)
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0].lower()
                continue
            if words[0] == "END":
                section = None
                statement = []
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "components" and statement[0] == "-":
                components[statement[1].replace("\\", "")] = statement[2]
            elif section == "nets" and statement[0] == "-":
                name = statement[1]
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                    index += 4
                nets[name] = pins
            statement = []
    return components, nets


def hold_targets(components, nets):
    sinks_of = {}
    for pins in nets.values():
        for inst, pin in pins:
            if pin == "Y" and inst.startswith("hold"):
                sinks_of[inst] = [entry for entry in pins if entry != (inst, pin)]
    kinds = {}

    def ends(inst, seen):
        found = set()
        for sink, pin in sinks_of.get(inst, []):
            if sink.startswith("hold") and pin == "A" and sink not in seen:
                seen.add(sink)
                found |= ends(sink, seen)
            elif sink == "PIN":
                found.add("port")
            elif components.get(sink, "") == "rast_lane":
                found.add("lane")
            else:
                found.add("SI" if pin == "SI" else "func")
        return found

    sys.setrecursionlimit(10000)
    for inst in sinks_of:
        found = ends(inst, {inst})
        if "SI" in found and len(found) == 1:
            kinds[inst] = KINDS[0]
        elif "lane" in found:
            kinds[inst] = KINDS[2]
        else:
            kinds[inst] = KINDS[1]
    return kinds


def classify(name, master, hold_kinds):
    if name.startswith("hold"):
        return hold_kinds.get(name, KINDS[1])
    if name.startswith("port_hold_"):
        return KINDS[3]
    if CLOCK.match(name):
        return KINDS[4]
    if PORT.match(name):
        return KINDS[5]
    if REPEATER.match(name):
        return KINDS[6]
    if SCAN.match(name):
        return KINDS[7]
    if name.startswith(("TAP_", "PHY_EDGE_")):
        return KINDS[8]
    if master.startswith(("TIEHI", "TIELO")):
        return KINDS[9]
    if name.startswith("remap"):
        return KINDS[10]
    return None


def main():
    parser = argparse.ArgumentParser(description="cells added after synthesis, by kind, from a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the same level")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    synthesized = {name for _, name in read_cells(arguments.synth)}
    components, nets = read_def(arguments.def_file)
    if not components or not nets:
        sys.exit(f"{arguments.def_file}: no components or nets read")
    hold_kinds = hold_targets(components, nets)

    counts = collections.Counter()
    kept = 0
    placed = 0
    for name, master in components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if "_ASAP7_" not in master:
            continue
        placed += 1
        if name in synthesized:
            kept += 1
            continue
        kind = classify(name, master, hold_kinds)
        counts[kind or KINDS[-1]] += 1

    label = arguments.label or arguments.def_file
    print(f"{label}")
    print(f"{'synthesized standard cells':48s} {len(synthesized):7d}")
    print(f"{'kept from synthesis':48s} {kept:7d}")
    for kind in KINDS:
        print(f"{kind:48s} {counts[kind]:7d}")
    print(f"{'added in all':48s} {placed - kept:7d}")
    print(f"{'standard cells placed, fill excluded':48s} {placed:7d}")


if __name__ == "__main__":
    main()
