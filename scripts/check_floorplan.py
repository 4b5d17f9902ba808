#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

import scan_chains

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
        self.widths = {}
        self.vias = {}

    def read(self, path):
        macro = None
        pin = None
        layer = None
        via = None
        via_layer = None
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
            elif macro:
                continue
            elif words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] == "WIDTH" and layer not in self.widths:
                self.widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                self.vias[via] = {}
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                box = tuple(float(w) for w in words[1:5])
                self.vias[via][via_layer] = merge_box(self.vias[via].get(via_layer), box)


def merge_box(a, b):
    if a is None:
        return b
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


class Def:
    """A DEF's outline, rows, components, pins, nets and blockages. Each net
    keeps its connections, the metal layers of its wires and vias, and the
    shapes that overlap the box that watch() gives once the components are
    read. A word that the parser does not know stops it."""

    NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
                   "FIXEDBUMP": 0}

    def __init__(self, path, lef, watch=None):
        self.path = Path(path)
        self.lef = lef
        self.watch = watch
        self.watch_box = None
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.watched_shapes = {}
        self.routed_nets = 0
        self.special_layers = {}
        self.blockages = []
        self.vias = {}
        self.rules = {}
        with open(self.path) as source:
            self.parse(source)

    def error(self, message):
        raise ValueError(f"{self.path}: {message}")

    def parse(self, lines):
        section = None
        statement = []
        for line in lines:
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
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
                    section = words[0]
                    if section == "NETS" and self.watch:
                        self.watch_box = self.watch(self)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    self.error(f"{section} ends inside a statement")
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                getattr(self, "statement_" + section.lower())(statement)
                statement = []
        if self.die is None:
            self.error("no DIEAREA")

    def point(self, words, index):
        return float(words[index]) / self.units, float(words[index + 1]) / self.units

    def statement_vias(self, words):
        name = words[1]
        shapes = {}
        options = {}
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                self.error(f"via {name}: unread word {words[index]}")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                low = self.point(words, index + 4)
                high = self.point(words, index + 8)
                shapes[layer] = merge_box(shapes.get(layer), (low[0], low[1], high[0], high[1]))
                index += 11
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}[key]
                options[key] = words[index + 2:index + 2 + count]
                index += 2 + count
            else:
                self.error(f"via {name}: unread option {key}")
        if "LAYERS" in options:
            for needed in ("CUTSIZE", "ROWCOL"):
                if needed not in options:
                    self.error(f"via {name} has no {needed}")
            width, height = (float(v) / self.units for v in options["CUTSIZE"])
            rows, columns = (int(v) for v in options["ROWCOL"])
            space_x, space_y = (float(v) / self.units for v in options.get("CUTSPACING", ["0", "0"]))
            enclosure = [float(v) / self.units for v in options.get("ENCLOSURE", ["0"] * 4)]
            cut_x = columns * width + (columns - 1) * space_x
            cut_y = rows * height + (rows - 1) * space_y
            bottom, _, top = options["LAYERS"]
            shapes[bottom] = (-cut_x / 2 - enclosure[0], -cut_y / 2 - enclosure[1], cut_x / 2 + enclosure[0], cut_y / 2 + enclosure[1])
            shapes[top] = (-cut_x / 2 - enclosure[2], -cut_y / 2 - enclosure[3], cut_x / 2 + enclosure[2], cut_y / 2 + enclosure[3])
        if not shapes:
            self.error(f"via {name} has no shape")
        self.vias[name] = shapes

    def statement_nondefaultrules(self, words):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = float(words[index + 3]) / self.units
        self.rules[words[1]] = widths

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

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return self.lef.vias[name]
        return None

    def statement_nets(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            if end < index + 3:
                self.error(f"net {name}: unread connection")
            connections.append((words[index + 1], words[index + 2]))
            index = end + 1
        rule = {}
        if "NONDEFAULTRULE" in words:
            rule_name = words[words.index("NONDEFAULTRULE") + 1]
            if rule_name not in self.rules:
                self.error(f"net {name}: unknown rule {rule_name}")
            rule = self.rules[rule_name]
        layers = set()
        shapes = []
        routed = False
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                self.error(f"net {name}: unread word {words[index]}")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                index = self.wiring(name, words, index + 2, rule, layers, shapes)
            elif key in self.NET_OPTIONS:
                index += 2 + self.NET_OPTIONS[key]
            elif key == "PROPERTY":
                index += 4
            else:
                self.error(f"net {name}: unread option {key}")
        self.nets[name] = (connections, [])
        self.net_layers[name] = layers
        if routed:
            self.routed_nets += 1
        if shapes:
            self.watched_shapes[name] = shapes

    def keep(self, shapes, layer, box):
        if self.watch_box is not None and overlaps(box, self.watch_box):
            shapes.append((layer, box))

    # one wiring statement and its NEW parts; returns the index after them
    def wiring(self, name, words, index, rule, layers, shapes):
        while True:
            layer = words[index]
            index += 1
            if layer not in METALS:
                self.error(f"net {name}: wire on {layer}")
            layers.add(layer)
            half = max(rule.get(layer, 0.0), self.lef.widths.get(layer, 0.0)) / 2
            if half == 0:
                self.error(f"net {name}: no width for {layer}")
            last = None
            while index < len(words):
                word = words[index]
                if word in ("TAPER",):
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word == "(":
                    close = words.index(")", index)
                    x = words[index + 1]
                    y = words[index + 2]
                    x = last[0] if x == "*" else float(x) / self.units
                    y = last[1] if y == "*" else float(y) / self.units
                    extension = float(words[index + 3]) / self.units if close == index + 4 else half
                    start = last if last is not None else (x, y)
                    box = (min(start[0], x) - extension, min(start[1], y) - extension,
                           max(start[0], x) + extension, max(start[1], y) + extension)
                    if last is not None and start[0] != x and start[1] != y:
                        self.error(f"net {name}: diagonal wire")
                    self.keep(shapes, layer, box)
                    last = (x, y)
                    index = close + 1
                elif word == "RECT":
                    if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                        self.error(f"net {name}: unread RECT")
                    low = self.point(words, index + 2)
                    high = self.point(words, index + 4)
                    self.keep(shapes, layer, (last[0] + low[0], last[1] + low[1], last[0] + high[0], last[1] + high[1]))
                    index += 7
                elif word == "VIRTUAL":
                    last = self.point(words, index + 2)
                    index += 5
                elif word in ("NEW", "+", ";"):
                    break
                else:
                    via = self.via_shapes(word)
                    if via is None or last is None:
                        self.error(f"net {name}: unread word {word}")
                    metals = [m for m in via if m in METALS]
                    for metal, box in via.items():
                        if metal in METALS:
                            layers.add(metal)
                            self.keep(shapes, metal, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                    others = [m for m in metals if m != layer]
                    if others:
                        layer = others[0]
                        half = max(rule.get(layer, 0.0), self.lef.widths.get(layer, 0.0)) / 2
                    index += 1
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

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
        watch = (lambda design: self.keepout_box(design)) if self.level == "lorcha_rast" else None
        self.design = Def(args.def_file, self.lef, watch)

    def fail(self, message):
        self.violations.append(message)

    def box(self, name, design=None):
        master, location, orient = (design or self.design).components[name]
        width, height = self.lef.size[master]
        if orient in MACRO_TURNED:
            width, height = height, width
        return (location[0], location[1], location[0] + width, location[1] + height)

    def instances_of(self, master, design=None):
        names = [n for n, c in (design or self.design).components.items() if c[0] == master]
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

    def keepout_box(self, design=None):
        design = design or self.design
        lanes = self.instances_of("rast_lane", design)
        lane = self.box(lanes[int(self.settings["keepout_lane"])], design)
        size = float(self.settings["keepout_size"])
        centre = (lane[0] + lane[2]) / 2
        bottom = design.die[1]
        return (centre - size / 2, bottom, centre + size / 2, bottom + size)

    def check_keepout(self, keepout):
        self.figures["keepout_um"] = " ".join(f"{v:.3f}" for v in keepout)
        cells = 0
        for name, (master, location, orient) in self.design.components.items():
            if location is not None and overlaps(self.box(name), keepout):
                cells += 1
                self.fail(f"{unescape(name)} ({master}) lies in the keep-out")
        wires = 0
        for net, shapes in sorted(self.design.watched_shapes.items()):
            inside = [(layer, box) for layer, box in shapes if overlaps(box, keepout)]
            if inside:
                wires += 1
                layer, box = inside[0]
                self.fail(f"net {unescape(net)} is routed in the keep-out on {layer} at "
                          f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}), {len(inside)} shapes")
        self.figures["keepout_cells"] = str(cells)
        self.figures["keepout_nets"] = str(wires)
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
        used = set()
        for net, layers in self.design.net_layers.items():
            used |= layers
            for layer in sorted(layers):
                if layer in METALS and layer not in signal:
                    self.fail(f"net {unescape(net)} is routed on {layer}")
                    break
        self.figures["signal_layers"] = " ".join(m for m in METALS if m in used) or "none"
        self.figures["routed_nets"] = str(self.design.routed_nets)
        for net, layers in self.design.special_layers.items():
            for layer in layers:
                if layer in METALS and layer not in supply:
                    self.fail(f"supply net {net} on {layer}")

    def check_chains(self):
        connectivity = scan_chains.Connectivity(self.lef.pins, self.lef.block)
        for name, (master, _, _) in self.design.components.items():
            connectivity.add_instance(unescape(name), master)
        for name, pin in self.design.pins.items():
            connectivity.ports[unescape(name)] = pin["direction"]
        for net, (connections, _) in self.design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    connectivity.connect("PIN", unescape(pin), unescape(net))
                else:
                    connectivity.connect(unescape(instance), unescape(pin), unescape(net))
        tracer = scan_chains.ChainTracer(connectivity, self.level, self.package).trace()
        for violation in tracer.violations:
            self.fail(violation)
        self.figures.update(tracer.figures)

    def run(self):
        # Utilization is a target of the floorplan, which the placed check
        # holds; the final layout adds cells of the tree, repair and fill.
        if self.args.stage == "place":
            self.check_utilization()
        elif self.design.routed_nets == 0:
            self.fail(f"{self.args.def_file} has no routed net")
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
        print(f"{self.level} {self.args.stage}: {'FAIL' if self.violations else 'PASS'} ({len(self.violations)} violations, "
              f"{self.args.def_file})")
        return 1 if self.violations else 0


def main():
    parser = argparse.ArgumentParser(description="checks a placed or final level against the floorplan and scan targets")
    parser.add_argument("level", nargs="?", default=os.environ.get("LEVEL"), choices=["rast_lane", "lorcha_rast"],
                        help="default the environment's LEVEL")
    parser.add_argument("--build-dir", default=os.environ.get("BUILD_DIR"), help="default BUILD_DIR, else build/LEVEL")
    parser.add_argument("--stage", choices=["place", "final"], default="place",
                        help="the placed layout (3_place.def, with utilization) or the final one (6_final.def)")
    parser.add_argument("--def", dest="def_file", help="default the stage's DEF in the build folder")
    parser.add_argument("--netlist", help="default BUILD_DIR/synth.v, for utilization")
    parser.add_argument("--lane-lef", help="default the lane build folder's rast_lane.lef")
    args = parser.parse_args()
    build = Path(args.build_dir or REPOSITORY / "build" / args.level)
    args.def_file = args.def_file or build / ("3_place.def" if args.stage == "place" else "6_final.def")
    args.netlist = args.netlist or build / "synth.v"
    args.lane_lef = args.lane_lef or build.parent / "rast_lane" / "rast_lane.lef"
    inputs = [args.def_file] + ([args.netlist] if args.stage == "place" else [])
    inputs += [args.lane_lef] if args.level == "lorcha_rast" else []
    for path in inputs:
        if not Path(path).is_file():
            print(f"missing input {path}")
            print(f"{args.level} {args.stage}: FAIL (cannot check)")
            return 1
    try:
        return Checker(args).run()
    except (ValueError, KeyError, IndexError, OSError) as error:
        print(f"cannot check: {type(error).__name__}: {error}")
        print(f"{args.level} {args.stage}: FAIL (cannot check)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
