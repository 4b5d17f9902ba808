#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_masters(def_path):
    masters = Counter()
    inside = False
    declared = None
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = COMPONENT.match(line)
            if match:
                masters[match.group(2)] += 1
    if declared is None:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"{def_path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description="fails where a layout holds a cell that the kit update bans")
    parser.add_argument("banned", help="the updated kit's list of banned cells, one a line")
    parser.add_argument("defs", nargs="+", help="final DEF of each level")
    args = parser.parse_args()

    banned = {line.strip() for line in Path(args.banned).read_text().splitlines() if line.strip()}
    if not banned:
        print(f"FAIL: no banned cells listed in {args.banned}")
        return 1

    failed = 0
    for def_path in args.defs:
        masters = read_masters(def_path)
        found = {name: count for name, count in masters.items() if name in banned}
        total = sum(found.values())
        print(f"{def_path}: {sum(masters.values())} cells, {total} banned")
        for name, count in sorted(found.items()):
            print(f"  {name} {count}")
        if total:
            failed += 1
    print("banned cells: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
