#!/usr/bin/env python3
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}: unparsed line {line!r}")
            slacks[fields[0]] = (fields[1], float(fields[2]))
    if not slacks:
        sys.exit(f"{path}: no slacks")
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def main():
    parser = argparse.ArgumentParser(description="hold slack lost from the tree stage to the routed layout, by register input kind")
    parser.add_argument("tree")
    parser.add_argument("routed")
    parser.add_argument("--window", type=float, default=35.0, help="tree-stage slacks from 0 up to this, in ps")
    arguments = parser.parse_args()

    tree = read_slacks(arguments.tree)
    routed = read_slacks(arguments.routed)
    print(f"{'input':6s} {'count':>6s} {'median':>7s} {'p99':>6s} {'p99.9':>6s} {'max':>6s} {'routed min':>10s}")
    for kind in ("SI", "D"):
        # ports are timed without their budgets here, so paths that miss at the tree stage are left out
        names = [name for name, (pin, slack) in tree.items()
                 if pin == kind and name in routed and 0 <= slack < arguments.window]
        if not names:
            sys.exit(f"no {kind} inputs within the window")
        losses = sorted(tree[name][1] - routed[name][1] for name in names)
        print(f"{kind:6s} {len(names):6d} {quantile(losses, 0.5):7.1f} {quantile(losses, 0.99):6.1f} "
              f"{quantile(losses, 0.999):6.1f} {losses[-1]:6.1f} {min(routed[name][1] for name in names):10.1f}")


if __name__ == "__main__":
    main()
