#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
LANE = "rast_lane"
TOP = "lorcha_rast"
LIMIT = 1000

FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
UNSCANNED = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|CKBUF|HB\d)")

PORT = 1 << 0
UNKNOWN = 1 << 1


def read_package(path=REPOSITORY / "rtl/rast_pkg.sv"):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", Path(path).read_text()):
        values[name] = eval(re.sub(r"[A-Z][A-Z0-9_]*", lambda m: str(values[m.group(0)]), expression), {"__builtins__": {}})
    return values


def level_description(level):
    path = REPOSITORY / ("design.json" if level == TOP else f"designs/{level}.json")
    return json.loads(path.read_text())


def level_clocks(level):
    return [clock["port"] for clock in level_description(level)["clocks"]]


def level_resets(level):
    description = level_description(level)
    return [description["reset"]] + description.get("more_resets", [])


def asynchronous_inputs(level):
    return {reset["port"] for reset in level_resets(level) if not reset.get("sync", False)}


# The synchronizer wrapper's first stage is the register that takes its input
# d; its name comes from the wrapper's source.
def synchronizer_first_stage():
    text = (REPOSITORY / "rtl/rast_sync.sv").read_text()
    match = re.search(r"^\s*(\w+)\s*<=\s*d\s*;", text, re.MULTILINE)
    if not match:
        raise ValueError("rast_sync.sv has no register that takes d")
    return match.group(1)


def register_name(instance):
    match = re.match(r"[A-Za-z_]\w*", instance.split(".")[-1])
    return match.group(0) if match else ""


def natural_key(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


class Connectivity:
    def __init__(self, directions, blocks):
        self.directions = directions
        self.blocks = set(blocks)
        self.masters = {}
        self.pins = {}
        self.net_pins = {}
        self.ports = {}
        self.port_nets = {}
        self.drivers = {}

    def add_instance(self, name, master):
        self.masters[name] = master

    def connect(self, instance, pin, net):
        self.drivers.pop(net, None)
        if instance == "PIN":
            self.port_nets[pin] = net
        else:
            self.pins[(instance, pin)] = net
        self.net_pins.setdefault(net, []).append((instance, pin))

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin))
        return self.directions.get(self.masters[instance], {}).get(pin)

    def inputs_of(self, instance):
        master = self.masters[instance]
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "INPUT"]

    def outputs_of(self, instance):
        master = self.masters[instance]
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "OUTPUT"]

    # an input port or an instance output; a net driven by none is constant or open
    def driver(self, net):
        if net not in self.drivers:
            self.drivers[net] = None
            for instance, pin in self.net_pins.get(net, []):
                if instance == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.drivers[net] = (instance, pin)
                        break
                elif self.direction(instance, pin) == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                    break
        return self.drivers[net]

    def loads(self, net):
        result = []
        for instance, pin in self.net_pins.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin) == "OUTPUT":
                    result.append((instance, pin))
            elif self.direction(instance, pin) == "INPUT":
                result.append((instance, pin))
        return result

    # the one input of a buffer or inverter, else None
    def single_input(self, instance):
        inputs = self.inputs_of(instance)
        outputs = self.outputs_of(instance)
        if len(inputs) == 1 and len(outputs) == 1 and not self.is_sequential(instance):
            return inputs[0], outputs[0]
        return None

    def is_flop(self, instance):
        return bool(FLOP.match(self.masters[instance]))

    def is_sequential(self, instance):
        master = self.masters[instance]
        return bool(FLOP.match(master) or UNSCANNED.match(master) or CLOCK_GATE.match(master)) or master in self.blocks


class VerilogNetlist:
    """A flat netlist as the router writes it: ports, wires, assigns and cell instances."""

    TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\],.;:=]")

    def __init__(self, path, directions, blocks):
        self.path = Path(path)
        self.module = None
        self.port_order = []
        self.port_ranges = {}
        self.port_directions = {}
        self.connectivity = Connectivity(directions, blocks)
        self.parse(self.path.read_text())

    def tokens(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        position = 0
        for match in self.TOKEN.finditer(text):
            gap = text[position:match.start()]
            if gap.strip():
                raise ValueError(f"{self.path}: unparsed text {gap.strip()[:40]!r}")
            position = match.end()
            token = match.group(0)
            yield token[1:] if token.startswith("\\") else token
        if text[position:].strip():
            raise ValueError(f"{self.path}: unparsed text {text[position:].strip()[:40]!r}")

    def statements(self, text):
        statement = []
        for token in self.tokens(text):
            if token == ";":
                yield statement
                statement = []
            elif token in ("endmodule",) and not statement:
                yield [token]
            else:
                statement.append(token)
        if statement:
            raise ValueError(f"{self.path}: the last statement has no end")

    def bits(self, tokens, ranges):
        """net names of an expression, most significant bit first"""
        if not tokens:
            return [None]
        if tokens[0] == "{":
            result = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    result += self.bits(part, ranges)
                    part = []
                else:
                    part.append(token)
            if part:
                result += self.bits(part, ranges)
            return result
        if re.match(r"\d+'", tokens[0]):
            width = int(tokens[0].split("'")[0])
            return [f"const:{tokens[0]}"] * width
        name = tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if len(tokens) == 1:
            if name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]
        raise ValueError(f"{self.path}: unread net expression {' '.join(tokens)}")

    def parse(self, text):
        ranges = {}
        aliases = {}
        instances = []
        for statement in self.statements(text):
            keyword = statement[0]
            if keyword == "module":
                self.module = statement[1]
                self.port_order = [t for t in statement[3:-1] if t != ","]
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                body = statement[1:]
                span = None
                if body and body[0] == "[":
                    span = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in (t for t in body if t != ","):
                    if span:
                        ranges[name] = span
                    if keyword != "wire":
                        self.port_directions[name] = keyword.upper()
                        self.port_ranges[name] = span
            elif keyword == "assign":
                equals = statement.index("=")
                left = self.bits(statement[1:equals], ranges)
                right = self.bits(statement[equals + 1:], ranges)
                if len(left) != len(right):
                    raise ValueError(f"{self.path}: assign of unequal widths {' '.join(statement)}")
                for target, source in zip(left, right):
                    aliases.setdefault(target, []).append(source)
                    aliases.setdefault(source, []).append(target)
            else:
                instances.append(statement)

        # nets joined by assigns share one name, a port's where there is one
        names = {}
        ports = set()
        for name, direction in self.port_directions.items():
            span = self.port_ranges[name]
            bits = self.bits([name], ranges) if span else [name]
            for bit in bits:
                ports.add(bit)
                self.connectivity.ports[bit] = direction
        for start in list(aliases):
            if start in names:
                continue
            group = []
            pending = [start]
            while pending:
                current = pending.pop()
                if current in names or current in group:
                    continue
                group.append(current)
                pending += aliases.get(current, [])
            chosen = sorted(group, key=lambda n: (n not in ports, n.startswith("const:"), n))[0]
            for member in group:
                names[member] = chosen

        def canonical(net):
            return names.get(net, net)

        for bit in ports:
            self.connectivity.connect("PIN", bit, canonical(bit))

        for statement in instances:
            master, name = statement[0], statement[1]
            if statement[2] != "(" or statement[-1] != ")":
                raise ValueError(f"{self.path}: unread statement {' '.join(statement[:6])}")
            self.connectivity.add_instance(name, master)
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise ValueError(f"{self.path}: {name} has an unnamed connection")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self.bits(body[index + 3:end], ranges)
                index = end + 1
                if len(bits) == 1 and bits[0] is None:
                    continue
                if len(bits) == 1:
                    pins = [pin] if pin in self.connectivity.directions.get(master, {}) else [f"{pin}[0]"]
                else:
                    pins = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for pin_name, net in zip(pins, bits):
                    if net.startswith("const:"):
                        continue
                    self.connectivity.connect(name, pin_name, canonical(net))
        if self.module is None:
            raise ValueError(f"{self.path}: no module")


class ChainTracer:
    def __init__(self, design, level, package=None, lane_chains=None):
        self.design = design
        self.level = level
        self.package = package or read_package()
        self.lane_chains = lane_chains
        self.clocks = level_clocks(level)
        self.asynchronous = sorted(asynchronous_inputs(level))
        self.asynchronous_bits = {port: 1 << (2 + len(self.clocks) + i) for i, port in enumerate(self.asynchronous)}
        self.first_stage_register = synchronizer_first_stage()
        self.violations = []
        self.chains = []
        self.figures = {}
        self.domain_cache = {}
        self.cone_cache = {}

    def fail(self, message):
        self.violations.append(message)

    def clock_bit(self, domain):
        return 1 << (2 + self.clocks.index(domain)) if domain in self.clocks else UNKNOWN

    # the clock port behind a clock pin, through the tree's buffers and the clock gates
    def trace_clock(self, net):
        design = self.design
        for _ in range(64):
            if net is None:
                return None
            source = design.driver(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            master = design.masters[instance]
            if CLOCK_GATE.match(master):
                net = design.pins.get((instance, "CLK"))
                continue
            single = design.single_input(instance)
            if single is None:
                return None
            net = design.pins.get((instance, single[0]))
        return None

    def domain(self, instance):
        if instance not in self.domain_cache:
            design = self.design
            if design.is_flop(instance) or CLOCK_GATE.match(design.masters[instance]):
                found = {self.trace_clock(design.pins.get((instance, "CLK")))}
            else:
                found = set()
                for pin in design.inputs_of(instance):
                    port = self.trace_clock(design.pins.get((instance, pin)))
                    if port in self.clocks:
                        found.add(port)
            self.domain_cache[instance] = found.pop() if len(found) == 1 else None
        return self.domain_cache[instance]

    def start_class(self, instance):
        domain = self.domain(instance)
        return self.clock_bit(domain) if domain else UNKNOWN

    # what starts the paths into a net: a bit for each clock's registers and
    # macros, each asynchronous input, other ports and anything without one clock
    def cone(self, net):
        design = self.design
        pending = [net]
        active = set()
        while pending:
            current = pending[-1]
            if current in self.cone_cache:
                pending.pop()
                continue
            source = design.driver(current)
            if source is None:
                self.cone_cache[current] = 0
                pending.pop()
                continue
            instance, pin = source
            if instance == "PIN":
                self.cone_cache[current] = self.asynchronous_bits.get(pin, PORT)
                pending.pop()
                continue
            if design.is_sequential(instance):
                self.cone_cache[current] = self.start_class(instance)
                pending.pop()
                continue
            inputs = [design.pins.get((instance, p)) for p in design.inputs_of(instance)]
            inputs = [n for n in inputs if n is not None]
            waiting = [n for n in inputs if n not in self.cone_cache and n not in active]
            if waiting and current not in active:
                active.add(current)
                pending += waiting
                continue
            value = 0
            for n in inputs:
                value |= self.cone_cache.get(n, 0)
            self.cone_cache[current] = value
            active.discard(current)
            pending.pop()
        return self.cone_cache[net]

    # why a flop is a synchronizer's first stage, or None
    def first_stage(self, flop):
        if register_name(flop) == self.first_stage_register:
            return f"it is a synchronizer's first stage ({self.first_stage_register})"
        net = self.design.pins.get((flop, "D"))
        if net is None:
            return None
        value = self.cone(net)
        sampled = [port for port, bit in self.asynchronous_bits.items() if value & bit]
        if sampled:
            return f"it samples the asynchronous input {' and '.join(sampled)}"
        own = self.clock_bit(self.domain(flop))
        others = sum(self.clock_bit(c) for c in self.clocks) & ~own
        if value & others and not value & own:
            return "it samples another clock domain alone"
        return None

    # scan inputs, lane scan pins and output ports that a net reaches through
    # buffers and inverters, each with its count of inversions
    def reach(self, net):
        design = self.design
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in design.loads(current):
                if instance == "PIN":
                    found.append(("port", pin, None, inversions))
                    continue
                master = design.masters[instance]
                if design.is_flop(instance):
                    if pin == "SI":
                        found.append(("flop", instance, pin, inversions))
                elif master in design.blocks:
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("lane", instance, pin, inversions))
                else:
                    single = design.single_input(instance)
                    if single is None:
                        continue
                    if INVERTER.match(master):
                        step = 1
                    elif BUFFER.match(master):
                        step = 0
                    else:
                        continue
                    pending.append((design.pins.get((instance, single[1])), inversions + step))
        return found

    def expected_counts(self):
        prefix = "LANE" if self.level == LANE else "TOP"
        return {"clk": self.package[f"{prefix}_CLK_CHAINS"], "ring_clk": self.package[f"{prefix}_RING_CHAINS"]}

    def lane_instances(self):
        return sorted((n for n, m in self.design.masters.items() if m == LANE), key=natural_key)

    def trace(self):
        design = self.design
        expected = self.expected_counts()
        own_chains = sum(expected.values())
        lanes = self.lane_instances() if self.level == TOP else []
        lane_width = self.package["LANE_SCAN_CHAINS"]
        total = own_chains + len(lanes) * lane_width
        if self.level == TOP and len(lanes) != self.package["LANES"]:
            self.fail(f"{len(lanes)} lanes in the netlist, {self.package['LANES']} planned")
        for port in ("scan_in", "scan_out"):
            declared = sorted(int(m.group(1)) for p in design.ports if (m := re.fullmatch(rf"{port}\[(\d+)\]", p)))
            if declared != list(range(total)):
                self.fail(f"{port} has {len(declared)} bits, {total} planned")

        flops = {n for n in design.masters if design.is_flop(n)}
        unscanned = sorted((n for n in design.masters if UNSCANNED.match(design.masters[n])), key=natural_key)
        if unscanned:
            self.fail(f"{len(unscanned)} flops are not scan flops, such as {unscanned[0]}")
        seen = set()
        used_lane_pins = {}
        for chain in range(total):
            record = {"chain": chain, "domain": None, "flops": 0, "inversions": 0, "first": None, "last": None,
                      "lane": None, "members": []}
            self.chains.append(record)
            net = design.port_nets.get(f"scan_in[{chain}]")
            if net is None:
                self.fail(f"scan_in[{chain}] is not connected")
                continue
            inversions = 0
            ended = False
            while True:
                found = self.reach(net)
                scan_loads = [f for f in found if f[0] in ("flop", "lane")]
                if len(scan_loads) > 1:
                    names = ", ".join(f"{f[1]}/{f[2]}" for f in scan_loads[:3])
                    self.fail(f"scan chain {chain} forks after {len(record['members'])} flops, into {names}")
                    break
                if not scan_loads:
                    ports = [f for f in found if f[0] == "port" and f[1] == f"scan_out[{chain}]"]
                    if ports:
                        inversions += ports[0][3]
                        ended = True
                    break
                kind, instance, pin, steps = scan_loads[0]
                inversions += steps
                if kind == "flop":
                    if instance in seen:
                        self.fail(f"scan chain {chain} loops at {instance}")
                        break
                    seen.add(instance)
                    record["members"].append(instance)
                    inversions += 1
                    net = design.pins.get((instance, "QN"))
                    continue
                lane_chain = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
                key = (instance, lane_chain)
                if key in used_lane_pins:
                    self.fail(f"scan chain {chain} enters {instance} at {pin}, which chain {used_lane_pins[key]} uses")
                    break
                used_lane_pins[key] = chain
                if record["lane"] is not None or record["members"]:
                    self.fail(f"scan chain {chain} joins {instance} {pin} to other flops")
                    break
                record["lane"] = (instance, lane_chain)
                if self.lane_chains is not None:
                    lane_record = self.lane_chains.get(lane_chain)
                    if lane_record is None:
                        self.fail(f"scan chain {chain}: the lane's chain {lane_chain} is not known")
                        break
                    inversions += lane_record["inversions"]
                net = design.pins.get((instance, f"scan_out[{lane_chain}]"))
                if net is None:
                    self.fail(f"scan chain {chain}: {instance} scan_out[{lane_chain}] is not connected")
                    break
            record["inversions"] = inversions
            if not ended:
                self.fail(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}] "
                          f"({len(record['members'])} flops traced)")
                continue
            members = record["members"]
            if record["lane"] is not None:
                instance, lane_chain = record["lane"]
                index = lanes.index(instance)
                planned = own_chains + lane_width * index + lane_chain
                if chain != planned:
                    self.fail(f"scan chain {chain} runs through {instance} chain {lane_chain}, planned at port {planned}")
                if self.lane_chains is not None:
                    lane_record = self.lane_chains[lane_chain]
                    record["domain"] = lane_record["domain"]
                    record["flops"] = lane_record["flops"]
                    record["first"] = f"{instance}/{lane_record['first']}"
                    record["last"] = f"{instance}/{lane_record['last']}"
                continue
            if not members:
                self.fail(f"scan chain {chain} holds no flop")
                continue
            domains = {self.domain(f) for f in members}
            if len(domains) != 1:
                self.fail(f"scan chain {chain} mixes clock domains {sorted(str(d) for d in domains)}")
            record["domain"] = self.domain(members[0])
            record["flops"] = len(members)
            record["first"] = members[0]
            record["last"] = members[-1]
            if len(members) > LIMIT:
                self.fail(f"scan chain {chain} holds {len(members)} flops, at most {LIMIT}")
            if chain >= own_chains:
                self.fail(f"scan chain {chain} is a lane's port but holds {len(members)} flops of the level")
            reason = self.first_stage(members[-1])
            if reason:
                self.fail(f"scan chain {chain} ends on {members[-1]}: {reason}")

        counts = {name: 0 for name in expected}
        for record in self.chains[:own_chains]:
            if record["domain"] in counts:
                counts[record["domain"]] += 1
        for name, count in expected.items():
            if counts[name] != count:
                self.fail(f"{counts[name]} of the level's scan chains on {name}, {count} planned")
        for instance in lanes:
            for lane_chain in range(lane_width):
                if (instance, lane_chain) not in used_lane_pins:
                    self.fail(f"{instance} scan_in[{lane_chain}] is on no scan chain")
        missing = sorted(flops - seen, key=natural_key)
        if missing:
            self.fail(f"{len(missing)} scan flops are on no scan chain, such as {missing[0]}")

        stages = {}
        for flop in flops:
            reason = self.first_stage(flop)
            if reason:
                stages[flop] = reason
        self.first_stages = stages
        lengths = [r["flops"] for r in self.chains if r["flops"]]
        self.figures["scan_flops"] = str(len(flops))
        self.figures["scan_chains"] = f"{total} ({own_chains} of the level, {total - own_chains} through lanes)" \
            if lanes else str(total)
        known = "" if self.lane_chains is not None or not lanes else " (the level's own chains)"
        self.figures["longest_chain"] = (str(max(lengths)) if lengths else "none") + known
        self.figures["first_stages"] = str(len(stages))
        return self

    def write_report(self, path):
        lines = [f"{'chain':6s} {'domain':9s} {'flops':>6s} {'inverts':>7s}  first / last"]
        for record in self.chains:
            through = f"  ({record['lane'][0]} chain {record['lane'][1]})" if record["lane"] else ""
            lines.append(f"{record['chain']:<6d} {str(record['domain']):9s} {record['flops']:6d} "
                         f"{record['inversions'] % 2:7d}  {record['first']} / {record['last']}{through}")
        Path(path).write_text("\n".join(lines) + "\n")


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 7 or not fields[0].isdigit():
            raise ValueError(f"{path}: unread line {line!r}")
        chains[int(fields[0])] = {"domain": fields[1], "flops": int(fields[2]), "inversions": int(fields[3]),
                                  "first": fields[4], "last": fields[6]}
    return chains


def pin_directions(lef_files):
    directions = {}
    blocks = set()
    for path in lef_files:
        macro = None
        pin = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
    return directions, blocks


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a level's netlist from scan_in to scan_out.")
    parser.add_argument("level", choices=[LANE, TOP])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell, macro and lane LEFs")
    parser.add_argument("--lane-report", type=Path, help="the lane's chain report, for the top")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    for path in [arguments.netlist] + arguments.lef + ([arguments.lane_report] if arguments.lane_report else []):
        if not path.is_file():
            print(f"scan_chains.py: missing input {path}")
            return 1
    directions, blocks = pin_directions(arguments.lef)
    netlist = VerilogNetlist(arguments.netlist, directions, blocks)
    lane_chains = read_report(arguments.lane_report) if arguments.lane_report else None
    tracer = ChainTracer(netlist.connectivity, arguments.level, lane_chains=lane_chains).trace()
    tracer.write_report(arguments.report)
    for name, value in tracer.figures.items():
        print(f"{name:18s} {value}")
    for violation in tracer.violations:
        print(f"VIOLATION {violation}")
    print(f"{arguments.level}: chains {'FAIL' if tracer.violations else 'PASS'} ({len(tracer.violations)} violations)")
    return 1 if tracer.violations else 0


if __name__ == "__main__":
    sys.exit(main())
