#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))
import check_floorplan  # noqa: E402
import scan_chains  # noqa: E402

LANE = scan_chains.LANE
TOP = scan_chains.TOP
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def lefs(level, build):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    settings = check_floorplan.read_settings(REPOSITORY / "flow/settings.tcl")
    files = [platform / name for name in settings["lefs"]]
    files += [platform / f"{name}.lef" for name in ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128")]
    if level == TOP:
        files.append(build / LANE / f"{LANE}.lef")
    return files


def def_escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class DefText:
    """A DEF as lines, with the connections of each net, for small edits."""

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        self.units = 1000.0
        self.nets = {}
        self.components_end = None
        section = None
        index = 0
        while index < len(self.lines):
            words = self.lines[index].split()
            if words and words[0] == "UNITS":
                self.units = float(words[3])
            if words and words[0] in ("NETS", "COMPONENTS"):
                section = words[0]
            elif words and words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    self.components_end = index
                section = None
            elif section == "NETS" and words and words[0] == "-":
                end = index
                while "+" not in self.lines[end].split() and not self.lines[end].rstrip().endswith(";"):
                    end += 1
                header = " ".join(self.lines[index:end + 1])
                last = end
                while not self.lines[last].rstrip().endswith(";"):
                    last += 1
                self.nets[words[1].replace("\\", "")] = [index, end, header, last]
                index = last
            index += 1

    def connections(self, net):
        header = self.nets[net][2]
        head = header.split(" + ")[0]
        return re.findall(r"\( (\S+) (\S+) \)", head)

    def set_connections(self, net, connections):
        entry = self.nets[net]
        first, end, header, _ = entry
        words = header.split()
        name = words[1]
        rest = ""
        if "+" in words:
            rest = " " + " ".join(words[words.index("+"):])
        elif header.rstrip().endswith(";"):
            rest = " ;"
        text = "    - " + name + "".join(f" ( {i} {p} )" for i, p in connections) + rest
        self.lines[first] = text
        for index in range(first + 1, end + 1):
            self.lines[index] = None
        entry[2] = text
        entry[1] = first

    def move(self, instance, pin, source, target):
        key = (def_escape(instance), pin)
        connections = self.connections(source)
        if key not in connections:
            raise ValueError(f"{instance} {pin} is not on {source}")
        connections.remove(key)
        self.set_connections(source, connections)
        if target is not None:
            self.set_connections(target, self.connections(target) + [key])

    def routed_net(self, after=0):
        names = [n for n, entry in self.nets.items() if "ROUTED" in entry[2] or "ROUTED" in (self.lines[entry[1] + 1] or "")]
        return sorted(names)[after]

    def strip_routing(self, net):
        first, end, header, last = self.nets[net]
        head = header.split(" + ")[0].rstrip(" ;")
        self.lines[first] = head + " ;"
        for index in range(first + 1, last + 1):
            self.lines[index] = None
        self.nets[net] = [first, first, self.lines[first], first]

    def add_wiring(self, net, wiring):
        last = self.nets[net][3]
        line = self.lines[last]
        self.lines[last] = line[:line.rindex(";")] + "\n      " + wiring + " ;"

    def add_component(self, text):
        self.lines[self.components_end] = text + "\n" + self.lines[self.components_end]

    def write(self, path):
        Path(path).write_text("\n".join(line for line in self.lines if line is not None) + "\n")


def def_connectivity(text, level, build):
    lef = check_floorplan.Lef()
    for path in lefs(level, build):
        lef.read(path)
    connectivity = scan_chains.Connectivity(lef.pins, lef.block)
    section = None
    for line in text.lines:
        if line is None:
            continue
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words and words[0] == "-":
            connectivity.add_instance(words[1].replace("\\", ""), words[2])
        elif section == "PINS" and words and words[0] == "-":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            connectivity.ports[words[1].replace("\\", "")] = direction
    for net in text.nets:
        for instance, pin in text.connections(net):
            connectivity.connect(instance.replace("\\", "") if instance != "PIN" else "PIN", pin.replace("\\", ""), net)
    return connectivity, lef


# the load on a net that leads to a port through buffers and inverters
def load_towards(connectivity, net, port):
    for instance, pin in connectivity.loads(net):
        if instance == "PIN":
            if pin == port:
                return instance, pin
            continue
        pending = [(instance, pin)]
        while pending:
            current, _ = pending.pop()
            single = connectivity.single_input(current)
            if single is None:
                continue
            out = connectivity.pins.get((current, single[1]))
            for next_instance, next_pin in connectivity.loads(out):
                if next_instance == "PIN" and next_pin == port:
                    return instance, pin
                if next_instance != "PIN":
                    pending.append((next_instance, next_pin))
    raise ValueError(f"no load on {net} leads to {port}")


# Moves a synchronizer's first stage from the middle of its chain to the end
# of another chain of its domain, as the second stitch once did.
def end_on_first_stage(connectivity, tracer):
    own = sum(tracer.expected_counts().values())
    chain_of = {}
    for record in tracer.chains[:own]:
        for position, flop in enumerate(record["members"]):
            chain_of[flop] = (record, position)
    # a stage that samples an asynchronous input first, as in the reset tree
    def preference(flop):
        return ("asynchronous" not in tracer.first_stages[flop], scan_chains.natural_key(flop))

    for flop in sorted(tracer.first_stages, key=preference):
        record, position = chain_of[flop]
        if position + 1 >= len(record["members"]):
            continue
        others = [r for r in tracer.chains[:own] if r["domain"] == record["domain"] and r is not record]
        if not others:
            continue
        target = others[0]
        successor = record["members"][position + 1]
        last = target["members"][-1]
        buffer = load_towards(connectivity, connectivity.pins[(last, "QN")], f"scan_out[{target['chain']}]")
        moves = [
            (successor, "SI", connectivity.pins[(successor, "SI")], connectivity.pins[(flop, "SI")]),
            (flop, "SI", connectivity.pins[(flop, "SI")], connectivity.pins[(last, "QN")]),
            (buffer[0], buffer[1], connectivity.pins[(last, "QN")], connectivity.pins[(flop, "QN")]),
        ]
        return flop, target["chain"], moves
    raise ValueError("no synchronizer first stage can be moved to a chain end")


def trace_def(text, level, build):
    connectivity, lef = def_connectivity(text, level, build)
    tracer = scan_chains.ChainTracer(connectivity, level).trace()
    if tracer.violations:
        raise ValueError(f"the {level} DEF fails before any fault: {tracer.violations[0]}")
    return connectivity, lef, tracer


# the keep-out as the final check places it, from the DEF's outline and lanes
def keepout_box(path, level, build):
    checker = check_floorplan.Checker.__new__(check_floorplan.Checker)
    checker.settings = check_floorplan.read_settings(REPOSITORY / "flow/settings.tcl")
    checker.lef = check_floorplan.Lef()
    for lef in lefs(level, build):
        checker.lef.read(lef)
    design = argparse.Namespace(components={}, die=None)
    units = 1000.0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "UNITS":
            units = float(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [float(w) / units for w in words if re.match(r"-?\d", w)]
            design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif len(words) > 8 and words[0] == "-" and words[2] == LANE:
            index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            design.components[words[1]] = (LANE, (float(words[index + 2]) / units, float(words[index + 3]) / units),
                                           words[index + 5])
    return checker.keepout_box(design)


class NetlistText:
    def __init__(self, path):
        self.text = Path(path).read_text()

    @staticmethod
    def reference(name, ports):
        if name in ports or PLAIN.fullmatch(name):
            return name
        return "\\" + name + " "

    def statement(self, instance):
        escaped = instance if PLAIN.fullmatch(instance) else "\\" + instance + " "
        match = re.search(r"\s" + re.escape(escaped) + r"\s*\(", self.text)
        if not match:
            raise ValueError(f"no instance {instance}")
        return match.start(), self.text.index(";", match.start())

    def connect(self, instance, pin, net):
        start, end = self.statement(instance)
        body = self.text[start:end]
        changed, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", lambda _: "." + pin + "(" + net + ")", body, count=1)
        if count != 1:
            raise ValueError(f"{instance} has no pin {pin}")
        self.text = self.text[:start] + changed + self.text[end:]

    def write(self, path):
        Path(path).write_text(self.text)


def run(name, command, expected, log_folder, environment=None):
    log = log_folder / (re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_") + ".log")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, **(environment or {})))
    log.write_text(result.stdout)
    missing = [text for text in expected if text not in result.stdout]
    failed = result.returncode != 0
    verdict = "caught" if failed and not missing else "NOT CAUGHT"
    print(f"{name:32s} exit {result.returncode}  {verdict}")
    for text in expected:
        lines = [line for line in result.stdout.splitlines() if text in line]
        print(f"    {lines[0].strip()[:150] if lines else 'missing: ' + text}")
    return verdict == "caught"


def main():
    parser = argparse.ArgumentParser(description="Plants faults in copies of the final layouts and netlists, "
                                                 "and requires the final checks and the scan shift to fail on each.")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build", help="folder with a folder for each level")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    build = arguments.build
    out = arguments.out or build / "checks/faults"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    python = sys.executable
    checker = str(REPOSITORY / "scripts/check_floorplan.py")
    caught = []

    def final_check(level, path):
        return [python, checker, level, "--stage", "final", "--build-dir", str(build / level), "--def", str(path)]

    # lane: a chain cut and a wire above the lane's layers
    lane_def = build / LANE / "6_final.def"
    text = DefText(lane_def)
    connectivity, _, tracer = trace_def(text, LANE, build)
    cut_chain = tracer.chains[3]
    cut_flop = cut_chain["members"][len(cut_chain["members"]) // 2]
    text.move(cut_flop, "SI", connectivity.pins[(cut_flop, "SI")], None)
    high_net = text.routed_net(100)
    text.add_wiring(high_net, "NEW M7 ( 20000 20000 ) ( 30000 * )")
    text.write(out / "lane_cut_and_m7.def")
    caught.append(run("lane chain cut, wire on M7", final_check(LANE, out / "lane_cut_and_m7.def"),
                      [f"scan chain 3 does not run from scan_in[3] to scan_out[3]", f"net {high_net} is routed on M7"],
                      out))

    text = DefText(lane_def)
    word_net = text.routed_net(200)
    text.add_wiring(word_net, "NEW M2 ( 20000 20000 ) WIGGLE ( 30000 * )")
    text.write(out / "lane_unread_word.def")
    caught.append(run("lane DEF with an unread word", final_check(LANE, out / "lane_unread_word.def"),
                      ["unread word WIGGLE", "FAIL (cannot check)"], out))

    text = DefText(lane_def)
    for name in list(text.nets):
        text.strip_routing(name)
    text.write(out / "lane_unrouted.def")
    caught.append(run("lane final DEF with no routing", final_check(LANE, out / "lane_unrouted.def"),
                      ["has no routed net"], out))

    caught.append(run("missing final DEF", final_check(LANE, out / "no_such.def"), ["missing input"], out))

    # top: a chain ended on a synchronizer's first stage, and a wire, a patch
    # and a cell in the keep-out, and a via up to M8
    top_def = build / TOP / "6_final.def"
    box = keepout_box(top_def, TOP, build)
    text = DefText(top_def)
    connectivity, lef, tracer = trace_def(text, TOP, build)
    stage, chain, moves = end_on_first_stage(connectivity, tracer)
    for instance, pin, source, target in moves:
        text.move(instance, pin, source, target)
    units = text.units
    centre = (int((box[0] + box[2]) / 2 * units), int((box[1] + box[3]) / 2 * units))
    wire_net = text.routed_net(100)
    text.add_wiring(wire_net, f"NEW M3 ( {centre[0]} {centre[1] - 2000} ) ( * {centre[1] + 2000} )")
    patch_net = text.routed_net(200)
    x = int((box[0] - 2.0) * units)
    text.add_wiring(patch_net, f"NEW M2 ( {x} {centre[1]} ) RECT ( 1900 -100 3000 100 )")
    via_net = text.routed_net(300)
    text.add_wiring(via_net, f"NEW M7 ( {int(300 * units)} {int(150 * units)} ) VIA78")
    text.add_component(f"    - fault_buffer BUFx2_ASAP7_75t_L + PLACED ( {centre[0]} {centre[1]} ) N ;")
    text.write(out / "top_faults.def")
    caught.append(run("top chain end, keep-out, via to M8", final_check(TOP, out / "top_faults.def"),
                      [f"scan chain {chain} ends on {stage}", f"net {wire_net} is routed in the keep-out on M3",
                       f"net {patch_net} is routed in the keep-out on M2", f"net {via_net} is routed on M8",
                       "fault_buffer (BUFx2_ASAP7_75t_L) lies in the keep-out"], out))

    # the lane's netlist: a flop that does not shift, a chain cut, a chain
    # ended on a synchronizer's first stage, and a line that cannot be read
    shift = [python, str(REPOSITORY / "tools/scan_shift.py"), LANE, "--stage", "final", "--build", str(build)]
    netlist_folder = out / "netlist"
    netlist_folder.mkdir()
    netlist_file = out / "lane.v"
    result = subprocess.run(shift + ["--out", str(netlist_folder)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    (out / "lane_shift.log").write_text(result.stdout)
    written = sorted(netlist_folder.glob(f"{LANE}_6_final.v"))
    if result.returncode != 0 or not written:
        print("the lane's own scan shift fails before any fault, see", out / "lane_shift.log")
        return 1
    shutil.copy(written[0], netlist_file)
    directions, blocks = scan_chains.pin_directions(lefs(LANE, build))
    netlist = scan_chains.VerilogNetlist(netlist_file, directions, blocks)
    tracer = scan_chains.ChainTracer(netlist.connectivity, LANE).trace()
    ports = netlist.connectivity.ports

    held = tracer.chains[5]["members"][len(tracer.chains[5]["members"]) // 2]
    text = NetlistText(netlist_file)
    text.connect(held, "SE", "1'b0")
    text.write(out / "lane_scan_enable_low.v")
    caught.append(run("lane flop with SE low", shift + ["--netlist", str(out / "lane_scan_enable_low.v"), "--out",
                                                       str(out / "scan_enable_low")],
                      ["scan: chain 5 of", "scan: FAIL"], out))

    cut = tracer.chains[3]["members"][len(tracer.chains[3]["members"]) // 3]
    text = NetlistText(netlist_file)
    text.connect(cut, "SI", "1'b0")
    text.write(out / "lane_chain_cut.v")
    caught.append(run("lane netlist chain cut", shift + ["--netlist", str(out / "lane_chain_cut.v"), "--out",
                                                        str(out / "chain_cut")],
                      ["scan chain 3 does not run from scan_in[3] to scan_out[3]", "nothing is simulated"], out))

    stage, chain, moves = end_on_first_stage(netlist.connectivity, tracer)
    text = NetlistText(netlist_file)
    for instance, pin, _, target in moves:
        text.connect(instance, pin, NetlistText.reference(target, ports))
    text.write(out / "lane_first_stage_end.v")
    caught.append(run("lane chain ends on first stage", shift + ["--netlist", str(out / "lane_first_stage_end.v"),
                                                                "--out", str(out / "first_stage_end")],
                      [f"scan chain {chain} ends on {stage}", "scan_shift.py: FAIL"], out))

    text = NetlistText(netlist_file)
    text.text = text.text.replace("\nendmodule", "\n assign ? = 1;\nendmodule", 1)
    text.write(out / "lane_unread.v")
    caught.append(run("lane netlist unread line", shift + ["--netlist", str(out / "lane_unread.v"), "--out",
                                                          str(out / "unread")],
                      ["unparsed text '?'"], out))

    print(f"final_faults.py: {sum(caught)} of {len(caught)} faults caught, logs in {out}")
    return 0 if all(caught) else 1


if __name__ == "__main__":
    sys.exit(main())
