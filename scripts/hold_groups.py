#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

from added_cells import read_def
from cell_counts import classify

HOLD = re.compile(r"^(hold\d+|port_hold_\d+)$")
TOP_GROUPS = [
    "trap_valid and trap_data ports into the input registers",
    "lane lvl_* outputs into the drive maps",
    "ring_in_valid and ring_in_data ports",
    "other input ports",
    "SRAM input pins",
    "lane input pins",
    "scan path (SI)",
    "other register D pins",
    "anything else",
]
LANE_GROUPS = [
    "trap_valid and trap_data ports into the input registers",
    "ring_in_valid and ring_in_data ports",
    "other input ports",
    "SRAM input pins",
    "scan path (SI)",
    "other register D pins",
    "anything else",
]


class Unfollowed(Exception):
    pass


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and words[1] == macro:
                    macro = None
                    pin = None
    return directions


def design_name(path):
    with open(path) as layout:
        for number, line in enumerate(layout):
            words = line.split()
            if len(words) >= 2 and words[0] == "DESIGN":
                return words[1]
            if number > 200:
                break
    return None


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# inverters pass a path on like buffers, and hold repair threads through them
def is_buffer(master):
    return classify(master) == "buffer"


class Layout:
    def __init__(self, components, nets, directions):
        self.components = components
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        self.sinks = {}
        for name, pins in nets.items():
            drivers = []
            loads = []
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name
                if inst == "PIN":
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    drivers.append((inst, pin))
                else:
                    loads.append((inst, pin))
            ports = [entry for entry in pins if entry[0] == "PIN"]
            if drivers:
                self.driver[name] = drivers[0]
                loads.extend(ports)
            elif ports:
                self.driver[name] = ports[0]
                loads.extend(ports[1:])
            self.sinks[name] = loads

    def direction(self, inst, pin):
        master = self.components.get(inst)
        if master is None:
            raise Unfollowed(f"{inst} is on a net but not among the components")
        pins = self.directions.get(master)
        if pins is None:
            raise Unfollowed(f"no LEF gives the pins of {master} ({inst})")
        if pin not in pins:
            raise Unfollowed(f"{master} has no pin {pin} in its LEF ({inst})")
        return pins[pin]

    # backward through buffers: the start pin and the hold buffers passed
    def start_of(self, inst):
        holds = [inst]
        seen = {inst}
        current = inst
        while True:
            net = self.net_of.get((current, "A"))
            if net is None:
                raise Unfollowed(f"{current}: input A is on no net")
            if net not in self.driver:
                raise Unfollowed(f"{current}: net {net} has no driver")
            source = self.driver[net]
            if source[0] == "PIN":
                return source, holds
            master = self.components[source[0]]
            if not is_buffer(master) or source[1] != "Y":
                return source, holds
            current = source[0]
            if current in seen:
                raise Unfollowed(f"{inst}: buffer loop through {current}")
            seen.add(current)
            if HOLD.match(current):
                holds.append(current)

    # forward through buffers: the pins at the end
    def ends_of(self, inst):
        ends = set()
        stack = [inst]
        seen = {inst}
        while stack:
            current = stack.pop()
            net = self.net_of.get((current, "Y"))
            if net is None:
                raise Unfollowed(f"{current}: output Y is on no net")
            loads = self.sinks.get(net, [])
            if not loads:
                raise Unfollowed(f"{current}: net {net} has no load")
            for sink in loads:
                if sink[0] != "PIN" and is_buffer(self.components[sink[0]]) and sink[1] == "A":
                    if sink[0] in seen:
                        raise Unfollowed(f"{inst}: buffer loop through {sink[0]}")
                    seen.add(sink[0])
                    stack.append(sink[0])
                else:
                    ends.add(sink)
        return ends

    def end_kind(self, end):
        inst, pin = end
        if inst == "PIN":
            return "output port"
        master = self.components[inst]
        if master == "rast_lane":
            return "lane input"
        if master.startswith("fakeram"):
            return "SRAM input"
        if classify(master) == "register":
            if pin == "SI":
                return "SI"
            if pin == "D":
                return "D"
        return f"{classify(master)} input"


def group_of(level, start, start_master, end, kind):
    start_inst, start_pin = start
    if start_inst == "PIN":
        port = base_name(start_pin)
        if port in ("trap_valid", "trap_data") and kind == "D":
            return "trap_valid and trap_data ports into the input registers", port
        if port in ("ring_in_valid", "ring_in_data"):
            return "ring_in_valid and ring_in_data ports", port
        return "other input ports", port
    if level == "lorcha_rast" and start_master == "rast_lane" and start_pin.startswith("lvl_"):
        if ".u_drive_map." in end[0] and end[0].startswith("g_column"):
            return "lane lvl_* outputs into the drive maps", base_name(start_pin)
    if kind == "SRAM input":
        return "SRAM input pins", base_name(end[1])
    if kind == "lane input" and level == "lorcha_rast":
        return "lane input pins", base_name(end[1])
    if kind == "SI":
        return "scan path (SI)", None
    if kind == "D":
        return "other register D pins", None
    return "anything else", kind


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a final layout by the path group that they pad")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro that the kit does not hold, such as the lane's")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*.lef")) + glob.glob(os.path.join(platform, "fakeram*.lef")))
    lefs += arguments.lef
    if not lefs:
        sys.exit(f"hold groups: no LEF in {platform}")
    try:
        directions = read_directions(lefs)
        level = design_name(arguments.def_file)
        components, nets = read_def(arguments.def_file)
    except OSError as error:
        sys.exit(f"hold groups: {error}")
    if level not in ("lorcha_rast", "rast_lane"):
        sys.exit(f"hold groups: {arguments.def_file}: design {level} is neither lorcha_rast nor rast_lane")
    if not components or not nets:
        sys.exit(f"hold groups: {arguments.def_file}: no components or nets read")
    groups = TOP_GROUPS if level == "lorcha_rast" else LANE_GROUPS

    holds = [name for name in components if HOLD.match(name)]
    if not holds:
        sys.exit(f"hold groups: {arguments.def_file}: no hold buffer")
    failures = []
    for name in holds:
        if not is_buffer(components[name]):
            failures.append(f"{name}: {components[name]} is not a buffer")
    try:
        layout = Layout(components, nets, directions)
    except Unfollowed as error:
        sys.exit(f"hold groups: {error}")

    # a chain is every hold buffer behind the one nearest its start
    chains = collections.defaultdict(list)
    starts = {}
    for name in holds:
        try:
            start, passed = layout.start_of(name)
        except Unfollowed as error:
            failures.append(str(error))
            continue
        chains[passed[-1]].append(name)
        starts[passed[-1]] = start

    chain_counts = collections.Counter()
    buffer_counts = collections.Counter()
    mixed = collections.Counter()
    by_name = collections.Counter()
    for head, members in chains.items():
        start = starts[head]
        start_master = None if start[0] == "PIN" else components[start[0]]
        try:
            ends = layout.ends_of(head)
            found = [group_of(level, start, start_master, end, layout.end_kind(end)) for end in ends]
        except Unfollowed as error:
            failures.append(str(error))
            continue
        if not found:
            failures.append(f"{head}: no end pin")
            continue
        unknown = [group for group, _ in found if group not in groups]
        if unknown:
            failures.append(f"{head}: group {unknown[0]} does not apply to {level}")
            continue
        group, detail = min(found, key=lambda entry: groups.index(entry[0]))
        if len({entry[0] for entry in found}) > 1:
            mixed[group] += 1
        chain_counts[group] += 1
        buffer_counts[group] += len(members)
        if detail:
            by_name[(group, detail)] += len(members)

    if failures:
        for line in failures[:20]:
            print(f"hold groups: {line}", file=sys.stderr)
        sys.exit(f"hold groups: {len(failures)} hold buffers not followed or classified in {arguments.def_file}")
    counted = sum(buffer_counts.values())
    if counted != len(holds):
        sys.exit(f"hold groups: {counted} of {len(holds)} hold buffers counted")

    label = arguments.label or arguments.def_file
    flow_holds = sum(1 for name in holds if name.startswith("hold"))
    print(f"{label} ({level})")
    print(f"hold buffers {len(holds)}: {flow_holds} from hold repair, {len(holds) - flow_holds} from the input port ECO")
    print()
    print(f"{'group':58s} {'chains':>7s} {'buffers':>8s} {'mixed':>6s}")
    for group in groups:
        print(f"{group:58s} {chain_counts[group]:7d} {buffer_counts[group]:8d} {mixed[group]:6d}")
    print(f"{'all':58s} {sum(chain_counts.values()):7d} {counted:8d} {sum(mixed.values()):6d}")
    print()
    print("Mixed chains also reach ends of later groups, and count in the first.")
    print()
    print(f"{'group':58s} {'start or end':>24s} {'buffers':>8s}")
    for (group, detail), count in sorted(by_name.items(), key=lambda entry: (groups.index(entry[0][0]), -entry[1])):
        print(f"{group:58s} {detail:>24s} {count:8d}")


if __name__ == "__main__":
    main()
