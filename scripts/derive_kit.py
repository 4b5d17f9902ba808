#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CAPACITANCE_SCALE = 1.10
SCALED_LAYERS = {f"M{number}" for number in range(1, 8)}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def scaled(value):
    return format(float(value) * CAPACITANCE_SCALE, ".6g")


# router RC
def scale_router_rc(text):
    lines = []
    changed = 0
    for line in text.splitlines(keepends=True):
        layer = re.search(r"-layer\s+(\S+)", line)
        capacitance = re.search(rf"(-capacitance\s+)({NUMBER})", line)
        # The wire estimates of set_wire_rc stand for the routing layers as a
        # whole, which are all among M1 to M7, so they rise with them.
        on_scaled_layer = (line.lstrip().startswith("set_layer_rc") and layer and layer.group(1) in SCALED_LAYERS) \
            or line.lstrip().startswith("set_wire_rc")
        if capacitance and on_scaled_layer:
            line = line[:capacitance.start(2)] + scaled(capacitance.group(2)) + line[capacitance.end(2):]
            changed += 1
        lines.append(line)
    return "".join(lines), changed


def scale_technology_lef(text):
    lines = []
    layer = None
    changed = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        statement = re.match(rf"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)({NUMBER})", line)
        if statement and layer in SCALED_LAYERS:
            line = statement.group(1) + scaled(statement.group(2)) + line[statement.end(2):]
            changed += 1
        lines.append(line)
    return "".join(lines), changed


# extraction rules
# A table row of an OVER, UNDER, OVER-UNDER or DIAGUNDER pattern holds the
# spacing, the coupling capacitance, the fringe (ground) capacitance and the
# resistance, and only the two capacitances are scaled. RESOVER tables give
# the resistance against the spacings to both neighbours and hold no
# capacitance (their third column repeats a spacing), so they stay as they are.
def scale_extraction_rules(text):
    lines = []
    metal = None
    kind = None
    in_table = False
    tables = 0
    rows = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            metal = int(words[1])
            kind = words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = f"M{metal}" in SCALED_LAYERS and kind != "RESOVER"
            tables += in_table
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and len(words) == 4:
            for column in (1, 2):
                words[column] = scaled(words[column])
            line = " ".join(words) + "\n"
            rows += 1
        lines.append(line)
    return "".join(lines), tables, rows


# Liberty functions
def tokenize(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)


class Expression:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        operator = node[0]
        if operator == "var":
            return values[node[1]]
        if operator == "const":
            return node[1]
        if operator == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if operator == "and":
            return left & right
        if operator == "or":
            return left | right
        return left ^ right


def truth_table(function, inputs):
    expression = Expression(function)
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        table |= expression.evaluate(values) << row
    return table


# kit query
def read_lef_cells(paths):
    cells = set()
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:2] == ["CLASS", "CORE"]:
                cells.add(name)
                name = None
    return cells


def read_liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as source:
            for line in source:
                stripped = line.strip()
                group = re.match(r"(cell|pin|pg_pin|bus|ff|latch|statetable)\s*\(([^)]*)\)", stripped)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "sequential": False, "area": 0.0})
                        pin = None
                    elif kind == "pin" and cell is not None:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell["sequential"] = True
                        pin = None
                    else:
                        pin = None
                    continue
                attribute = re.match(r"(direction|function|area)\s*:\s*\"?([^\";]*)\"?\s*;?$", stripped)
                if not attribute or cell is None:
                    continue
                key, value = attribute.groups()
                if key == "area" and pin is None:
                    cell["area"] = float(value)
                elif pin is not None and key in ("direction", "function"):
                    pin[key] = value.strip()
    return cells


def describe(name, cell):
    inputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "input")
    outputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "output")
    function = None
    if not cell["sequential"] and len(outputs) == 1 and cell["pins"][outputs[0]]["function"]:
        # a function over internal state (IQN) marks a register whose
        # storage group this reader does not know
        try:
            function = truth_table(cell["pins"][outputs[0]]["function"], inputs)
        except KeyError:
            function = None
    threshold = name.rsplit("_", 1)[-1]
    return {"name": name, "inputs": inputs, "outputs": outputs, "function": function,
            "threshold": threshold, "area": cell["area"]}


def depends_on(table, count, index):
    for row in range(1 << count):
        if not row & (1 << index) and ((table >> row) & 1) != ((table >> (row | (1 << index))) & 1):
            return True
    return False


# An AND-OR-INVERT or OR-AND-INVERT cell is a single-output cell that falls
# in every input (its complement is monotone), depends on all of them, and is
# neither a NAND nor a NOR of all its inputs.
def is_and_or_invert(cell):
    table = cell["function"]
    count = len(cell["inputs"])
    if table is None or count < 2:
        return False
    complement = ~table & ((1 << (1 << count)) - 1)
    for index in range(count):
        if not depends_on(complement, count, index):
            return False
        for row in range(1 << count):
            if not row & (1 << index) and (complement >> row) & 1 and not (complement >> (row | (1 << index))) & 1:
                return False
    rows = 1 << count
    all_and = 1 << (rows - 1)
    all_or = ((1 << rows) - 1) & ~1
    return complement not in (all_and, all_or)


def input_count_from_name(name):
    base = re.sub(r"(x\d+p?\d*|xp\d+)?_ASAP7_75t_\w+$", "", name)
    digits = re.findall(r"\d", base[3:] if base.startswith(("AOI", "OAI")) else base)
    return sum(int(digit) for digit in digits) if digits else None


def banned_reason(cell):
    if "xp33" in cell["name"]:
        return "xp33"
    if len(cell["inputs"]) >= 4 and is_and_or_invert(cell):
        return "and-or-invert"
    return None


def cofactor_count(table, count, index):
    return sum((table >> row) & 1 for row in range(1 << count) if row & (1 << index))


def permuted(table, count, order):
    result = 0
    for row in range(1 << count):
        source = sum(((row >> index) & 1) << position for index, position in enumerate(order))
        result |= ((table >> source) & 1) << row
    return result


# The cell's pin for each of the target's inputs, so that the cell computes
# the target table. A pin is tried only against pins of equal cofactor count.
def pin_mapping(cell, table, inputs):
    count = len(inputs)
    if cell["function"] is None or len(cell["inputs"]) != count:
        return None
    if cell["inputs"] == inputs and cell["function"] == table:
        return list(inputs)
    wanted = [cofactor_count(table, count, index) for index in range(count)]
    offered = [cofactor_count(cell["function"], count, index) for index in range(count)]
    if sorted(wanted) != sorted(offered):
        return None

    def search(index, used):
        if index == count:
            return [] if permuted(cell["function"], count, used) == table else None
        for position in range(count):
            if position not in used and offered[position] == wanted[index]:
                rest = search(index + 1, used + [position])
                if rest is not None:
                    return [position] + rest
        return None

    order = search(0, [])
    return None if order is None else [cell["inputs"][position] for position in order]


def by_area(cells):
    return [cell["name"] for cell in sorted(cells, key=lambda cell: (cell["area"], cell["name"]))]


def matching(peers, table, inputs):
    found = []
    for cell in peers:
        pins = pin_mapping(cell, table, inputs)
        if pins is not None:
            found.append((cell, pins))
    if not found:
        return None
    # the cells of one pin mapping can stand for each other
    pins = min(found, key=lambda item: (item[0]["area"], item[0]["name"]))[1]
    return by_area([cell for cell, cell_pins in found if cell_pins == pins]), pins


def cofactor(table, count, index, value):
    rest = [position for position in range(count) if position != index]
    result = 0
    for row in range(1 << (count - 1)):
        source = sum(((row >> bit) & 1) << position for bit, position in enumerate(rest)) | (value << index)
        result |= ((table >> source) & 1) << row
    return result


# Each banned cell gets the first form that keeps its function exact: the
# same function at another drive, the complementary cell followed by an
# inverter, or a cell on all pins but one followed by a two-input gate that
# takes the first cell's output on A and that pin on B.
def replacement(banned, allowed):
    inputs = banned["inputs"]
    count = len(inputs)
    mask = (1 << (1 << count)) - 1
    peers = [cell for cell in allowed if cell["threshold"] == banned["threshold"] and cell["function"] is not None
             and len(cell["outputs"]) == 1 and not cell["name"].startswith("CK")]
    resized = matching(peers, banned["function"], inputs)
    if resized:
        return ("resize", resized[0], resized[1], [], "-")
    inverters = [cell for cell in peers if cell["inputs"] == ["A"] and cell["function"] == 0b01]
    complements = matching(peers, ~banned["function"] & mask, inputs)
    if complements and inverters:
        return ("invert", complements[0], complements[1], by_area(inverters), "-")
    gates = [cell for cell in peers if cell["inputs"] == ["A", "B"]]
    rows = 1 << (count - 1)
    full = (1 << rows) - 1
    for index, split in enumerate(inputs):
        rest = [name for position, name in enumerate(inputs) if position != index]
        low = cofactor(banned["function"], count, index, 0)
        high = cofactor(banned["function"], count, index, 1)
        for gate in sorted(gates, key=lambda cell: (cell["area"], cell["name"])):
            # the gate's output for A = 0 and 1, with B = 0 and with B = 1
            row = [(gate["function"] >> (a | b << 1)) & 1 for b in (0, 1) for a in (0, 1)]
            first = None
            for value, cofactor_table in ((0, low), (1, high)):
                at_zero, at_one = row[2 * value], row[2 * value + 1]
                if at_zero == at_one:
                    if cofactor_table != (full if at_zero else 0):
                        first = None
                        break
                    continue
                needed = cofactor_table if at_one else ~cofactor_table & full
                if first not in (None, needed):
                    first = None
                    break
                first = needed
            if first is None:
                continue
            found = matching(peers, first, rest)
            if found:
                seconds = [cell for cell in gates if cell["function"] == gate["function"]]
                return ("split", found[0], found[1], by_area(seconds), split)
    return None


def kit_cells(platform, corner):
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_*.lef"))
    libraries = sorted(path for path in (platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{corner}_*.lib*"))
    names = read_lef_cells(lefs)
    liberty = read_liberty_cells(libraries)
    return names, liberty, lefs, libraries


# derived platform
# The derived platform links every file of the installed one, except those it
# changes, so that the flow reads it as a whole through FLOW_HOME.
# A kit that is already in place is left as it is, and a changed file is
# replaced whole, so that a flow reading the kit while it is derived again
# never sees a missing or half-written file.
def write_if_changed(destination, text):
    if destination.is_file() and not destination.is_symlink() and destination.read_text() == text:
        return
    temporary = destination.with_name(destination.name + ".new")
    temporary.write_text(text)
    os.replace(temporary, destination)


def mirror(source, target, changed):
    target.mkdir(parents=True, exist_ok=True)
    for entry in sorted(source.iterdir()):
        destination = target / entry.name
        relative = [path for path in changed if path.parts[0] == entry.name]
        if not relative and destination.is_symlink() and os.readlink(destination) == str(entry):
            continue
        if not relative:
            if destination.is_dir() and not destination.is_symlink():
                raise SystemExit(f"derive_kit: {destination} is a folder from an earlier run: remove it")
            temporary = destination.with_name(destination.name + ".new")
            if temporary.is_symlink() or temporary.exists():
                temporary.unlink()
            temporary.symlink_to(entry)
            os.replace(temporary, destination)
        elif entry.is_dir():
            if destination.is_symlink() or destination.is_file():
                destination.unlink()
            mirror(entry, destination, {Path(*path.parts[1:]): text for path, text in changed.items()
                                        if path.parts[0] == entry.name})
        else:
            write_if_changed(destination, changed[Path(entry.name)])


def main():
    parser = argparse.ArgumentParser(description="derives the updated ASAP7 kit: wire capacitance on M1 to M7 "
                                     "raised 10% and the banned cells listed")
    default_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", type=Path, default=Path(default_home) / "platforms" / "asap7",
                        help="installed platform")
    parser.add_argument("--out", type=Path, required=True,
                        help="folder that serves as FLOW_HOME of the derived kit")
    parser.add_argument("--corner", default="TT", help="Liberty corner whose pins and functions are read")
    args = parser.parse_args()

    # The kit's derived files may go to the build folder, which git ignores,
    # and nowhere else in the repository.
    repository = Path(__file__).resolve().parent.parent
    build = repository / "build"
    out = args.out.resolve()
    inside = out == repository or repository in out.parents
    in_build = out == build or build in out.parents
    if inside and not in_build:
        sys.exit(f"derive_kit: {args.out} lies inside the repository outside build/; give a build folder")
    platform = args.platform.resolve()

    # router RC
    changed = {}
    router_rc, router_changes = scale_router_rc((platform / "setRC.tcl").read_text())
    changed[Path("setRC.tcl")] = router_rc

    technology_lef = next((platform / "lef").glob("asap7_tech_*.lef"))
    lef_text, lef_changes = scale_technology_lef(technology_lef.read_text())
    if lef_changes:
        changed[Path("lef") / technology_lef.name] = lef_text

    # extraction rules
    rules, tables, rows = scale_extraction_rules((platform / "rcx_patterns.rules").read_text())
    changed[Path("rcx_patterns.rules")] = rules

    mirror(platform, out / "platforms" / platform.name, changed)

    # banned cells
    names, liberty, lefs, libraries = kit_cells(platform, args.corner)
    cells = {}
    for name in sorted(names):
        if name in liberty:
            cells[name] = describe(name, liberty[name])
    no_view = sorted(name for name in names if name not in liberty)
    banned = {}
    for name, cell in cells.items():
        reason = banned_reason(cell)
        if reason:
            banned[name] = reason
    banned.update({name: "xp33" for name in no_view if "xp33" in name})
    allowed = [cell for name, cell in cells.items() if name not in banned]

    write_if_changed(out / "banned_cells.txt", "".join(f"{name}\n" for name in sorted(banned)))
    table = ["# banned cell, form, first cells, its pins (banned pin:cell pin), second cells, pin on the second cell's B\n"]
    unmatched = []
    for name in sorted(banned):
        found = replacement(cells[name], allowed) if name in cells else None
        if found is None:
            unmatched.append(name)
            continue
        kind, firsts, pins, seconds, split = found
        pin_map = ",".join(f"{pin}:{cell_pin}" for pin, cell_pin in zip(cells[name]["inputs"] if kind != "split"
                           else [pin for pin in cells[name]["inputs"] if pin != split], pins))
        table.append(f"{name}\t{kind}\t{','.join(firsts)}\t{pin_map}\t{','.join(seconds) or '-'}\t{split}\n")
    write_if_changed(out / "replacements.tsv", "".join(table))

    # summary
    print(f"platform {platform}")
    print(f"derived kit {out / 'platforms' / platform.name} (FLOW_HOME={out})")
    print(f"setRC.tcl: {router_changes} capacitance values scaled by {CAPACITANCE_SCALE:.2f}")
    print(f"{technology_lef.name}: {lef_changes} CAPACITANCE or EDGECAPACITANCE statements on M1 to M7"
          + ("" if lef_changes else ", file linked unchanged"))
    print(f"rcx_patterns.rules: coupling and fringe capacitance of {tables} pattern tables ({rows} rows) "
          "on M1 to M7 scaled, RESOVER tables unchanged")
    print(f"cells read: {len(cells)} from {len(lefs)} LEF and {len(libraries)} Liberty files"
          + (f", {len(no_view)} without a Liberty view" if no_view else ""))
    thresholds = sorted({name.rsplit("_", 1)[-1] for name in banned})
    groups = {
        "xp33": [name for name in banned if "xp33" in name],
        "and-or-invert of 4 or more inputs": [name for name in banned if name in cells and len(cells[name]["inputs"]) >= 4
                                              and is_and_or_invert(cells[name])],
    }
    for reason, names_of_group in groups.items():
        counts = ", ".join(f"{threshold} {sum(1 for name in names_of_group if name.endswith('_' + threshold))}"
                           for threshold in thresholds)
        print(f"banned for {reason}: {len(names_of_group)} ({counts})")
    print(f"banned cells: {len(banned)} in {out / 'banned_cells.txt'}")
    mismatched = [name for name, why in banned.items() if why == "and-or-invert"
                  and input_count_from_name(name) not in (None, len(cells[name]["inputs"]))]
    for name in mismatched:
        print(f"note: {name} has {len(cells[name]['inputs'])} input pins against its name")
    print(f"replacements: {len(table) - 1} in {out / 'replacements.tsv'}, none for {len(unmatched)}"
          + (f" ({', '.join(unmatched[:6])}{' ...' if len(unmatched) > 6 else ''})" if unmatched else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
