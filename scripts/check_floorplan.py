#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
METALS = [f"M{i}" for i in range(1, 10)]
MACRO_TURNED = {"E", "W", "FE", "FW"}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|[^\s\[]\S*)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    settings["lefs"] = re.findall(r"\$platform/lef/(asap7\S+?\.lef)", Path(path).read_text())
    return settings


def layer_range(text):
    low, high = text.split("-")
    return METALS[METALS.index(low):METALS.index(high) + 1]


def layers_up_to(text):
    return layer_range("M1-" + text.split("-")[-1])


def read_package(path):
    text = Path(path).read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = eval(re.sub(r"[A-Z][A-Z0-9_]*", lambda m: str(values[m.group(0)]), expression), {"__builtins__": {}})
    return values


class Lef:
    def __init__(self):
        self.size = {}
        self.block = set()
        self.pins = {}

    def read(self, path):
        macro = None
        pin = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                self.block.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.pins[macro][pin] = words[1]


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.blockages = []
        self.parse(Path(path).read_text())

    def parse(self, text):
        section = None
        statement = []
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) / self.units for w in words if re.match(r"-?\d", w)]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    self.rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                getattr(self, "statement_" + section.lower())(statement)
                statement = []

    def point(self, words, index):
        return float(words[index]) / self.units, float(words[index + 1]) / self.units

    def statement_components(self, words):
        name, master = words[1], words[2]
        orient = None
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = self.point(words, index + 2)
                orient = words[index + 5]
        self.components[name] = (master, location, orient)

    def statement_pins(self, words):
        name = words[1]
        pin = {"layer": None, "rect": None, "location": None, "direction": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                pin["rect"] = (self.point(words, index + 3), self.point(words, index + 7))
            elif word in ("PLACED", "FIXED", "FIRM") and pin["location"] is None:
                pin["location"] = self.point(words, index + 2)
        self.pins[name] = pin

    def statement_nets(self, words):
        name = words[1]
        connections = []
        wires = []
        index = 2
        layer = None
        last = None
        while index < len(words):
            word = words[index]
            if word == "(" and layer is None and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer is not None:
                x = words[index + 1]
                y = words[index + 2]
                x = last[0] if x == "*" else float(x) / self.units
                y = last[1] if y == "*" else float(y) / self.units
                if last is not None:
                    wires.append((layer, last, (x, y)))
                else:
                    wires.append((layer, (x, y), (x, y)))
                last = (x, y)
                index += 3
                while index < len(words) and words[index] != ")":
                    index += 1
            index += 1
        self.nets[name] = (connections, wires)

    def statement_specialnets(self, words):
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layers.add(words[index + 1])
        self.special_layers[words[1]] = layers

    def statement_blockages(self, words):
        kind = "PLACEMENT" if words[1] == "PLACEMENT" else "LAYER"
        layer = words[words.index("LAYER") + 1] if kind == "LAYER" else None
        for index, word in enumerate(words):
            if word == "RECT":
                low = self.point(words, index + 2)
                high = self.point(words, index + 6)
                self.blockages.append((kind, layer, (low[0], low[1], high[0], high[1])))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, args):
        self.args = args
        self.level = args.level
        self.violations = []
        self.figures = {}
        self.settings = read_settings(REPOSITORY / "flow" / "settings.tcl")
        self.package = read_package(REPOSITORY / "rtl" / "rast_pkg.sv")
        self.lef = Lef()
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
        for name in self.settings["lefs"]:
            self.lef.read(platform / name)
        for name in ("fakeram_256x64.lef", "fakeram7_128x64.lef", "fakeram_256x128.lef"):
            self.lef.read(platform / name)
        if self.level == "lorcha_rast":
            self.lef.read(args.lane_lef)
        self.design = Def(args.def_file)

    def fail(self, message):
        self.violations.append(message)

    def box(self, name):
        master, location, orient = self.design.components[name]
        width, height = self.lef.size[master]
        if orient in MACRO_TURNED:
            width, height = height, width
        return (location[0], location[1], location[0] + width, location[1] + height)

    def instances_of(self, master):
        names = [n for n, c in self.design.components.items() if c[0] == master]
        return sorted(names, key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])

    def core(self):
        boxes = []
        for x, y, count, step in self.design.rows:
            x /= self.design.units
            y /= self.design.units
            width = count * step / self.design.units
            boxes.append((x, y, x + width, y + 0.27))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def check_utilization(self):
        cell_area = 0.0
        macro_area = 0.0
        text = Path(self.args.netlist).read_text()
        for master in re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.MULTILINE):
            if master not in self.lef.size:
                continue
            width, height = self.lef.size[master]
            if master in self.lef.block:
                macro_area += width * height
            else:
                cell_area += width * height
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = (cell_area + macro_area) / core_area
        target = float(self.settings["target_utilization"])
        self.figures["core_um"] = f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}"
        self.figures["die_um"] = f"{self.design.die[2] - self.design.die[0]:.3f} x {self.design.die[3] - self.design.die[1]:.3f}"
        self.figures["utilization_pct"] = f"{100 * utilization:.1f}"
        if abs(utilization - target) > 0.01:
            self.fail(f"utilization {100 * utilization:.1f}% at the floorplan, target {100 * target:.0f}%")

    def check_macros(self):
        for name, (master, location, orient) in self.design.components.items():
            if master in self.lef.block:
                if location is None:
                    self.fail(f"macro {name} is not placed")
                elif orient in MACRO_TURNED:
                    self.fail(f"macro {name} ({master}) is turned 90 degrees ({orient})")

    def pin_edge(self, name):
        pin = self.design.pins[name]
        x, y = pin["location"]
        die = self.design.die
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get), x, y

    def check_pin_sides(self, sides):
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            plain = unescape(name)
            expected = None
            for patterns, side in sides:
                if any(re.fullmatch(p, plain) for p in patterns):
                    expected = side
                    break
            if expected is None:
                self.fail(f"pin {plain} has no side in the plan")
                continue
            edge, _, _ = self.pin_edge(name)
            if edge != expected:
                self.fail(f"pin {plain} is on the {edge} edge, planned {expected}")

    def pin_x(self, pattern):
        return [self.pin_edge(n)[1] for n in self.design.pins if re.fullmatch(pattern, unescape(n))]

    def check_lane_pins(self):
        self.check_pin_sides([([r".*"], "south")])
        groups = [r"ring_.*", r"rst_n|trap_.*", r"clk", r"lvl_.*", r"scan_.*|test_mode"]
        previous = None
        for group in groups:
            xs = self.pin_x(group)
            if not xs:
                self.fail(f"no pin matches {group}")
                continue
            if previous is not None and min(xs) <= previous:
                self.fail(f"pins {group} are not east of the group before them")
            previous = max(xs)

    def check_top_pins(self, keepout):
        self.check_pin_sides([
            ([r"trap_.*", r"ring_in_.*", r"ring_out_.*"], "west"),
            ([r"dc_.*"], "north"),
            ([r"clk", r"ring_clk", r"rst_n", r"ring_rst_n", r"scan_en", r"test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"], "south"),
        ])
        codes = sorted((bus_index(unescape(n)), self.pin_edge(n)[1]) for n in self.design.pins if unescape(n).startswith("dc_code["))
        for (bit_a, x_a), (bit_b, x_b) in zip(codes, codes[1:]):
            if x_b <= x_a:
                self.fail(f"dc_code[{bit_b}] is not east of dc_code[{bit_a}]: beam order broken")
        lanes = self.instances_of("rast_lane")
        rows = self.package["ROWS_PER_BAND"]
        for lane_index, lane in enumerate(lanes):
            box = self.box(lane)
            for bit, x in codes:
                if bit // (8 * rows) == lane_index and not box[0] <= x <= box[2]:
                    self.fail(f"dc_code[{bit}] does not stand over lane {lane_index}")
        for name in self.design.pins:
            edge, x, _ = self.pin_edge(name)
            if edge == "south" and keepout[0] <= x <= keepout[2]:
                self.fail(f"pin {unescape(name)} lies in the keep-out")

    def check_channels(self):
        lanes = sorted((self.box(n) for n in self.instances_of("rast_lane")), key=lambda b: b[0])
        limit = float(self.settings["lane_channel_limit"])
        widths = [b[0] - a[2] for a, b in zip(lanes, lanes[1:])]
        self.figures["channels_um"] = " ".join(f"{w:.2f}" for w in widths)
        for width in widths:
            if width > limit or width < 0:
                self.fail(f"channel of {width:.2f} um between lanes, at most {limit:.0f} um")
        if len(lanes) != self.package["LANES"]:
            self.fail(f"{len(lanes)} lanes placed, {self.package['LANES']} planned")

    def keepout_box(self):
        lanes = self.instances_of("rast_lane")
        lane = self.box(lanes[int(self.settings["keepout_lane"])])
        size = float(self.settings["keepout_size"])
        centre = (lane[0] + lane[2]) / 2
        bottom = self.design.die[1]
        return (centre - size / 2, bottom, centre + size / 2, bottom + size)

    def check_keepout(self, keepout):
        for name, (master, location, orient) in self.design.components.items():
            if location is not None and overlaps(self.box(name), keepout):
                self.fail(f"{unescape(name)} ({master}) lies in the keep-out")
        for net, (_, wires) in self.design.nets.items():
            for layer, start, end in wires:
                wire = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]) + 1e-3, max(start[1], end[1]) + 1e-3)
                if overlaps(wire, keepout):
                    self.fail(f"net {unescape(net)} is routed in the keep-out on {layer}")
                    break
        if not any(kind == "PLACEMENT" and covers(box, keepout) for kind, _, box in self.design.blockages):
            self.fail("no placement blockage covers the keep-out")
        for layer in layers_up_to(self.settings["top_signal_layers"]):
            if not any(kind == "LAYER" and blocked == layer and covers(box, keepout) for kind, blocked, box in self.design.blockages):
                self.fail(f"no routing blockage covers the keep-out on {layer}")

    def check_layers(self):
        if self.level == "rast_lane":
            signal = layers_up_to(self.settings["lane_signal_layers"])
            supply = layers_up_to(self.settings["lane_power_pin_layer"])
        else:
            signal = layers_up_to(self.settings["top_signal_layers"])
            supply = METALS
        if self.level == "rast_lane" and signal[-1] != "M6":
            self.fail(f"lane signal layers end at {signal[-1]}, planned M6")
        if self.level == "lorcha_rast" and signal[-1] != "M7":
            self.fail(f"top signal layers end at {signal[-1]}, planned M7")
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layer"] not in supply:
                    self.fail(f"supply pin {name} on {pin['layer']}")
            elif pin["layer"] not in signal:
                self.fail(f"pin {unescape(name)} on {pin['layer']}, outside {signal[0]}-{signal[-1]}")
        for net, (_, wires) in self.design.nets.items():
            for layer, _, _ in wires:
                if layer in METALS and layer not in signal:
                    self.fail(f"net {unescape(net)} is routed on {layer}")
                    break
        for net, layers in self.design.special_layers.items():
            for layer in layers:
                if layer in METALS and layer not in supply:
                    self.fail(f"supply net {net} on {layer}")
        if self.level == "lorcha_rast":
            for net, (_, wires) in self.design.nets.items():
                if any(layer in ("M8", "M9") for layer, _, _ in wires):
                    self.fail(f"signal net {unescape(net)} on M8 or M9")

    def check_chains(self):
        pins_of = {}
        for net, (connections, _) in self.design.nets.items():
            for instance, pin in connections:
                pins_of[(instance, pin)] = net
        components = self.design.components
        flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
        unscanned = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", c[0])]
        if unscanned:
            self.fail(f"{len(unscanned)} flops are not scan flops, such as {unescape(unscanned[0])}")

        def driver(net):
            for instance, pin in self.design.nets[net][0]:
                if instance == "PIN":
                    if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                        return ("PIN", pin)
                    continue
                if self.lef.pins.get(components[instance][0], {}).get(pin) == "OUTPUT":
                    return (instance, pin)
            return None

        def trace_clock(instance):
            net = pins_of.get((instance, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                source = driver(net)
                if source is None:
                    return None
                if source[0] == "PIN":
                    return unescape(source[1])
                master = components[source[0]][0]
                if master.startswith("ICG"):
                    net = pins_of.get((source[0], "CLK"))
                    continue
                inputs = [p for p, d in self.lef.pins.get(master, {}).items() if d == "INPUT"]
                if len(inputs) != 1:
                    return None
                net = pins_of.get((source[0], inputs[0]))
            return None

        domain = {flop: trace_clock(flop) for flop in flops}
        asynchronous = {"rst_n", "ring_rst_n"} if self.level == "lorcha_rast" else set()

        def first_stage(flop):
            net = pins_of.get((flop, "D"))
            for _ in range(8):
                if net is None:
                    return False
                source = driver(net)
                if source is None:
                    return False
                if source[0] == "PIN":
                    return unescape(source[1]) in asynchronous
                if source[0] in flops:
                    return domain[source[0]] != domain[flop]
                master = components[source[0]][0]
                inputs = [p for p, d in self.lef.pins.get(master, {}).items() if d == "INPUT"]
                if len(inputs) != 1:
                    return False
                net = pins_of.get((source[0], inputs[0]))
            return False

        loads_of = {}
        for net, (connections, _) in self.design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if self.design.pins.get(pin, {}).get("direction") == "OUTPUT":
                        loads_of.setdefault(net, []).append(("PIN", unescape(pin)))
                elif self.lef.pins.get(components[instance][0], {}).get(pin) == "INPUT":
                    loads_of.setdefault(net, []).append((instance, pin))

        def output_net(instance):
            for pin, direction in self.lef.pins.get(components[instance][0], {}).items():
                if direction == "OUTPUT":
                    return pins_of.get((instance, pin))
            return None

        # scan inputs and ports that a net reaches through buffers and inverters
        def reach(net):
            inputs, ports = [], []
            pending, visited = [net], set()
            while pending:
                current = pending.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                for instance, pin in loads_of.get(current, []):
                    if instance == "PIN":
                        ports.append(pin)
                    elif instance in flops:
                        if pin == "SI":
                            inputs.append(instance)
                    elif len([d for d in self.lef.pins.get(components[instance][0], {}).values() if d == "INPUT"]) == 1:
                        pending.append(output_net(instance))
            return inputs, ports

        if self.level == "rast_lane":
            expected = {"clk": self.package["LANE_CLK_CHAINS"], "ring_clk": self.package["LANE_RING_CHAINS"]}
        else:
            expected = {"clk": self.package["TOP_CLK_CHAINS"], "ring_clk": self.package["TOP_RING_CHAINS"]}
        chains = sum(expected.values())
        port_net = {}
        for net, (connections, _) in self.design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port_net[unescape(pin)] = net

        seen = set()
        counts = {"clk": 0, "ring_clk": 0}
        longest = 0
        for chain in range(chains):
            members = []
            inputs, ports = reach(port_net.get(f"scan_in[{chain}]"))
            ended = False
            while True:
                if len(inputs) > 1:
                    self.fail(f"scan chain {chain} forks after {len(members)} flops")
                    break
                if not inputs:
                    ended = f"scan_out[{chain}]" in ports
                    break
                flop = inputs[0]
                if flop in seen:
                    self.fail(f"scan chain {chain} loops at {unescape(flop)}")
                    break
                seen.add(flop)
                members.append(flop)
                inputs, ports = reach(pins_of.get((flop, "QN")))
            if not members or not ended:
                self.fail(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
                continue
            domains = {domain[f] for f in members}
            if len(domains) != 1:
                self.fail(f"scan chain {chain} mixes clock domains {sorted(str(d) for d in domains)}")
            chain_domain = domains.pop()
            if chain_domain in counts:
                counts[chain_domain] += 1
            if len(members) > 1000:
                self.fail(f"scan chain {chain} holds {len(members)} flops, at most 1000")
            longest = max(longest, len(members))
            if first_stage(members[-1]):
                self.fail(f"scan chain {chain} ends on a synchronizer's first stage {unescape(members[-1])}")
        for name, count in expected.items():
            if counts[name] != count:
                self.fail(f"{counts[name]} scan chains on {name}, {count} planned")
        missing = sorted(flops - seen)
        if missing:
            self.fail(f"{len(missing)} scan flops are on no scan chain, such as {unescape(missing[0])}")
        self.figures["scan_flops"] = str(len(flops))
        self.figures["scan_chains"] = str(chains)
        self.figures["longest_chain"] = str(longest)

    def run(self):
        self.check_utilization()
        self.check_macros()
        self.check_layers()
        if self.level == "rast_lane":
            self.check_lane_pins()
        else:
            keepout = self.keepout_box()
            self.check_channels()
            self.check_keepout(keepout)
            self.check_top_pins(keepout)
        self.check_chains()
        for name, value in self.figures.items():
            print(f"{name:18s} {value}")
        for violation in self.violations:
            print(f"VIOLATION {violation}")
        print(f"{self.level}: {'FAIL' if self.violations else 'PASS'} ({len(self.violations)} violations)")
        return 1 if self.violations else 0


def main():
    parser = argparse.ArgumentParser(description="checks a placed level against the floorplan and scan targets")
    parser.add_argument("level", nargs="?", default=os.environ.get("LEVEL"), choices=["rast_lane", "lorcha_rast"],
                        help="default the environment's LEVEL")
    parser.add_argument("--build-dir", default=os.environ.get("BUILD_DIR"), help="default BUILD_DIR, else build/LEVEL")
    parser.add_argument("--def", dest="def_file", help="default BUILD_DIR/3_place.def")
    parser.add_argument("--netlist", help="default BUILD_DIR/synth.v")
    parser.add_argument("--lane-lef", help="default the lane build folder's rast_lane.lef")
    args = parser.parse_args()
    build = Path(args.build_dir or REPOSITORY / "build" / args.level)
    args.def_file = args.def_file or build / "3_place.def"
    args.netlist = args.netlist or build / "synth.v"
    args.lane_lef = args.lane_lef or build.parent / "rast_lane" / "rast_lane.lef"
    for path in (args.def_file, args.netlist):
        if not Path(path).exists():
            print(f"missing input {path}")
            return 1
    return Checker(args).run()


if __name__ == "__main__":
    sys.exit(main())
