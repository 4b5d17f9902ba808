#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

ENTRY_TYPE = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
ENTRY_SOURCES = re.compile(r"^\tsrcs:((?: net:\S+)*)$")
ENTRY_COMMENT = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
ENTRY_BOX = re.compile(r"^\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$")
LAYER_ROW = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)$")
TOTAL_ROW = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)$")
DIRECTION_ROW = re.compile(r"^(M\d+)\s+(Horizontal|Vertical)\s+\d+\s+\d+\s+[\d.]+%$")

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
CLOCK_PINS = {"CLK", "clk", "ring_clk"}
SCAN_PINS = {"SI", "SE"}
SCAN_PORTS = re.compile(r"^(scan_en|scan_in|scan_out|test_mode)")
LANE_SCAN_PINS = re.compile(r"^(scan_en|scan_in|test_mode)")
CLASSES = [
    "clock",
    "scan",
    "calibration table",
    "lane levels",
    "drive codes",
    "lane inputs",
    "broadcast",
    "drive map inside",
    "other",
]


def fail(message):
    sys.exit(f"congestion: {message}")


def base(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def read_report(path):
    entries = []
    with open(path) as report:
        lines = report.read().splitlines()
    index = 0
    while index < len(lines):
        block = lines[index:index + 4]
        if len(block) < 4:
            fail(f"{path}:{index + 1}: report ends inside an entry")
        matches = [pattern.match(line) for pattern, line in
                   zip((ENTRY_TYPE, ENTRY_SOURCES, ENTRY_COMMENT, ENTRY_BOX), block)]
        for offset, match in enumerate(matches):
            if match is None:
                fail(f"{path}:{index + offset + 1}: unparsed line: {block[offset]!r}")
        direction = matches[0].group(1)
        nets = [word[4:] for word in matches[1].group(1).split()]
        capacity, usage, over = (int(value) for value in matches[2].groups())
        if over <= 0:
            fail(f"{path}:{index + 3}: gcell not over its capacity")
        x1, y1, x2, y2 = (float(value) for value in matches[3].groups()[:4])
        entries.append({
            "direction": direction,
            "nets": nets,
            "capacity": capacity,
            "usage": usage,
            "over": over,
            "x": (x1 + x2) / 2,
            "y": (y1 + y2) / 2,
            "box": (x1, y1, x2, y2),
        })
        index += 4
    return entries


def read_log(path):
    layers = {}
    directions = {}
    total = None
    in_table = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            row = DIRECTION_ROW.match(line)
            if row:
                directions[row.group(1)] = row.group(2).lower()
            if "Final congestion report" in line:
                in_table = True
                layers = {}
                continue
            if not in_table:
                continue
            row = LAYER_ROW.match(line)
            if row:
                layers[row.group(1)] = {
                    "resource": int(row.group(2)),
                    "demand": int(row.group(3)),
                    "usage": float(row.group(4)),
                    "max_h": int(row.group(5)),
                    "max_v": int(row.group(6)),
                    "over": int(row.group(7)),
                }
                continue
            row = TOTAL_ROW.match(line)
            if row:
                total = int(row.group(6))
                in_table = False
                continue
            if line.startswith("Layer") or line.startswith("---") or not line.strip():
                continue
            fail(f"{path}: unparsed line in the congestion table: {line!r}")
    if not layers or total is None:
        fail(f"{path}: no final congestion table")
    for layer in layers:
        if layer not in directions:
            fail(f"{path}: no direction of {layer} in the routing resources table")
        layers[layer]["direction"] = directions[layer]
    return layers, total


def read_layout(path):
    layout = {"macros": [], "regions": [], "blockages": [], "nets": {}}
    net = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "die" and len(words) == 5:
                layout["die"] = tuple(float(value) for value in words[1:])
            elif kind == "macro" and len(words) == 7:
                layout["macros"].append((words[1], words[2], *(float(value) for value in words[3:])))
            elif kind == "region" and len(words) == 6:
                layout["regions"].append((words[1], *(float(value) for value in words[2:])))
            elif kind == "blockage" and len(words) == 6:
                layout["blockages"].append((words[1], *(float(value) for value in words[2:])))
            elif kind == "net" and len(words) == 3:
                net = {"type": words[2], "pins": [], "ports": [], "points": []}
                layout["nets"][words[1]] = net
            elif kind == "pin" and len(words) == 7 and net is not None:
                net["pins"].append(tuple(words[1:5]))
                net["points"].append((float(words[5]), float(words[6])))
            elif kind == "port" and len(words) == 5 and net is not None:
                net["ports"].append(tuple(words[1:3]))
                net["points"].append((float(words[3]), float(words[4])))
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
    if "die" not in layout or not layout["nets"]:
        fail(f"{path}: no die or no nets")
    return layout


class Netlist:
    def __init__(self, nets):
        self.nets = nets
        self.driver = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, net in nets.items():
            for inst, master, pin, direction in net["pins"]:
                if direction == "OUTPUT":
                    self.driver[name] = ("pin", inst, master, pin)
                    self.outputs[inst].append(name)
                elif direction == "INPUT":
                    self.inputs[inst].append(name)
            for port, direction in net["ports"]:
                if direction == "INPUT":
                    self.driver[name] = ("port", port, "", "")

    def is_pass_through(self, inst, master):
        return (PASS_THROUGH.match(master) is not None
                and len(self.inputs[inst]) == 1 and len(self.outputs[inst]) == 1)

    def source(self, name):
        seen = set()
        while name not in seen:
            seen.add(name)
            driver = self.driver.get(name)
            if driver is None:
                return ("none", "", "", "")
            kind, inst, master, _ = driver
            if kind == "pin" and self.is_pass_through(inst, master):
                name = self.inputs[inst][0]
                continue
            return driver
        return ("loop", "", "", "")

    def sinks(self, name):
        found = []
        pending = [name]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            net = self.nets[name]
            for inst, master, pin, direction in net["pins"]:
                if direction != "INPUT":
                    continue
                if self.is_pass_through(inst, master):
                    pending.extend(self.outputs[inst])
                else:
                    found.append(("pin", inst, master, pin))
            for port, direction in net["ports"]:
                if direction == "OUTPUT":
                    found.append(("port", port, "", ""))
        return found


def unit_of(inst):
    inst = inst.replace("\\", "")
    match = re.match(r"^(g_column\[\d+\]\.u_\w+|u_\w+)", inst)
    return match.group(1) if match else "(top)"


def classify(netlist, name):
    net = netlist.nets[name]
    source = netlist.source(name)
    sinks = netlist.sinks(name)
    source_kind, source_inst, source_master, source_pin = source
    sink_pins = [pin for kind, _, _, pin in sinks if kind == "pin"]
    if net["type"] == "CLOCK" or any(pin in CLOCK_PINS for pin in sink_pins):
        return "clock"
    if source_kind == "port" and SCAN_PORTS.match(source_inst):
        return "scan"
    scan_sink = [
        (kind == "pin" and (pin in SCAN_PINS or (master == "rast_lane" and LANE_SCAN_PINS.match(pin))))
        or (kind == "port" and SCAN_PORTS.match(inst))
        for kind, inst, master, pin in sinks
    ]
    if sinks and all(scan_sink):
        return "scan"
    plain_source = source_inst.replace("\\", "")
    if source_kind == "pin" and plain_source.startswith("u_calib.pending_table"):
        return "calibration table"
    if source_kind == "pin" and source_master == "rast_lane" and source_pin.startswith("lvl_"):
        return "lane levels"
    if any(kind == "port" and inst.startswith("dc_") for kind, inst, _, _ in sinks):
        return "drive codes"
    if any(kind == "pin" and master == "rast_lane" and not scanned
           for (kind, _, master, _), scanned in zip(sinks, scan_sink)):
        return "lane inputs"
    if source_kind == "pin" and plain_source.startswith("u_input.broadcast_word"):
        return "broadcast"
    if source_kind == "pin":
        unit = unit_of(source_inst)
        if ".u_drive_map" in unit and all(
                kind == "pin" and (unit_of(inst) == unit or scanned)
                for (kind, inst, _, _), scanned in zip(sinks, scan_sink)):
            return "drive map inside"
    return "other"


def span(box):
    return f"x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f}"


def build_regions(layout):
    die = layout["die"]
    lanes = sorted((macro for macro in layout["macros"] if macro[1] == "rast_lane"), key=lambda m: m[2])
    queues = sorted((macro for macro in layout["macros"] if macro[1] != "rast_lane"), key=lambda m: m[2])
    if not lanes:
        fail("no lane in the layout")
    lane_y = min(lane[3] for lane in lanes)
    regions = []
    for region in sorted(layout["regions"], key=lambda r: r[1]):
        regions.append((f"region {region[0]}", region[1:]))
    for index, queue in enumerate(queues):
        regions.append((f"above queue SRAM {index}", (queue[2], queue[5], queue[4], lane_y)))
        regions.append((f"over queue SRAM {index}", queue[2:]))
    for index, lane in enumerate(lanes):
        regions.append((f"strip under lane {index}", (lane[2], die[1], lane[4], lane_y)))
        regions.append((f"over lane {index}", lane[2:]))
    for index in range(len(lanes) - 1):
        west, east = lanes[index][4], lanes[index + 1][2]
        regions.append((f"channel {index}-{index + 1}", (west, lane_y, east, die[3])))
        regions.append((f"strip under channel {index}-{index + 1}", (west, die[1], east, lane_y)))
    regions.append(("west end", (die[0], die[1], lanes[0][2], die[3])))
    regions.append(("east end", (lanes[-1][4], die[1], die[2], die[3])))
    return regions, lane_y


def region_of(regions, x, y):
    for name, (x1, y1, x2, y2) in regions:
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    return "elsewhere"


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description="overflowed gcells of a global route by layer, region and class of net")
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("layout", help="floorplan and nets written by congestion.tcl")
    parser.add_argument("log", help="log of the run, for the router's table by layer")
    parser.add_argument("--band", type=float, default=10.0, help="height of the rows of the y table (um)")
    args = parser.parse_args()

    entries = read_report(args.report)
    layers, total = read_log(args.log)
    layout = read_layout(args.layout)
    if (total == 0) != (not entries):
        fail(f"the router's table counts {total} tracks over, the report lists {len(entries)} gcells")
    netlist = Netlist(layout["nets"])
    for entry in entries:
        for name in entry["nets"]:
            if name not in netlist.nets:
                fail(f"net {name} of the report is not in {args.layout}")

    print(f"report {args.report}: {len(entries)} gcell edges over the adjusted capacity, "
          f"{sum(e['over'] for e in entries)} tracks over")

    rows = []
    for layer, figures in layers.items():
        rows.append((layer, figures["direction"], figures["resource"], figures["demand"], f"{figures['usage']:.2f}%",
                     figures["max_h"], figures["max_v"], figures["over"]))
    rows.append(("all", "", "", "", "", "", "", total))
    table("Tracks over the adjusted capacity by layer (router's table)",
          ("layer", "direction", "resource", "demand", "usage", "max H", "max V", "tracks over"), rows)

    by_direction = Counter(entry["direction"] for entry in entries)
    over_direction = Counter()
    for entry in entries:
        over_direction[entry["direction"]] += entry["over"]
    table("Overflowed gcells by direction (report)", ("direction", "gcells", "tracks over"),
          [(d, by_direction[d], over_direction[d]) for d in ("Horizontal", "Vertical")])

    regions, lane_y = build_regions(layout)
    region_gcells = Counter()
    region_over = Counter()
    region_class = defaultdict(Counter)
    classes = {}
    for entry in entries:
        name = region_of(regions, entry["x"], entry["y"])
        entry["region"] = name
        region_gcells[name, entry["direction"]] += 1
        region_over[name] += entry["over"]
        for net in entry["nets"]:
            if net not in classes:
                classes[net] = classify(netlist, net)
            region_class[name][classes[net]] += 1
    boxes = dict(regions)
    rows = []
    for name in sorted({entry["region"] for entry in entries}, key=lambda n: -region_over[n]):
        box = boxes.get(name)
        rows.append((name, span(box) if box else "", region_gcells[name, "Horizontal"],
                     region_gcells[name, "Vertical"], region_over[name]))
    table("Overflowed gcells by region of the die (um)",
          ("region", "place", "horizontal", "vertical", "tracks over"), rows)

    bands = Counter()
    for entry in entries:
        bands[int(entry["y"] // args.band)] += 1
    rows = [(f"{band * args.band:.0f} to {(band + 1) * args.band:.0f}", bands[band]) for band in sorted(bands)]
    table(f"Overflowed gcells by height (um, lanes from y {lane_y:.1f})", ("y", "gcells"), rows)

    incidences = Counter()
    nets_of_class = defaultdict(set)
    for entry in entries:
        for net in entry["nets"]:
            incidences[classes[net]] += 1
            nets_of_class[classes[net]].add(net)
    all_incidences = sum(incidences.values())
    rows = [(name, len(nets_of_class[name]), incidences[name],
             f"{100.0 * incidences[name] / all_incidences:.1f}%" if all_incidences else "0.0%")
            for name in CLASSES]
    table("Nets through the overflowed gcells by class",
          ("class", "nets", "net gcells", "share"), rows)

    top_regions = sorted(region_class, key=lambda n: -region_over[n])[:8]
    rows = []
    for name in top_regions:
        count = sum(region_class[name].values())
        rows.append((name, *(f"{100.0 * region_class[name][c] / count:.0f}%" for c in CLASSES)))
    table("Share of each class among the nets of each region's overflowed gcells",
          ("region", *CLASSES), rows)

    # Below the channel a queue SRAM leaves only M6 across its width, so every
    # net with pins on both sides of it crosses there or in the channel above.
    queues = sorted((m for m in layout["macros"] if m[1] != "rast_lane"), key=lambda m: m[2])
    crossing = defaultdict(Counter)
    for name, net in netlist.nets.items():
        if net["type"] not in ("SIGNAL", "CLOCK") or len(net["points"]) < 2:
            continue
        xs = [x for x, _ in net["points"]]
        ys = [y for _, y in net["points"]]
        for index, queue in enumerate(queues):
            if min(xs) < queue[2] and max(xs) > queue[4] and min(ys) < lane_y:
                if name not in classes:
                    classes[name] = classify(netlist, name)
                crossing[index][classes[name]] += 1
    rows = [(f"queue SRAM {index}", f"x {queue[2]:.1f} to {queue[4]:.1f}",
             *(crossing[index][c] for c in CLASSES), sum(crossing[index].values()))
            for index, queue in enumerate(queues)]
    table("Nets with pins west and east of each queue SRAM, by class (all nets, not only overflowed)",
          ("SRAM", "place", *CLASSES, "all"), rows)

    other_units = Counter()
    for net in nets_of_class["other"]:
        kind, inst, _, _ = netlist.source(net)
        other_units[unit_of(inst) if kind == "pin" else f"port {base(inst)}"] += 1
    rows = [(unit, count) for unit, count in other_units.most_common(12)]
    table("Sources of the nets classed other", ("source", "nets"), rows)


if __name__ == "__main__":
    main()
