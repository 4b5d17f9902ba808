#!/usr/bin/env python3
import argparse
import statistics
import sys
from pathlib import Path


def read_endpoints(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.rsplit(None, 1)
        if len(words) != 2:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        slacks[words[0]] = float(words[1])
    if not slacks:
        raise SystemExit(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="setup loss per endpoint in a kit-update trial")
    parser.add_argument("reports", help="the trial's reports folder (build/eco/LEVEL/reports)")
    parser.add_argument("--below", type=float, default=700.0,
                        help="endpoints with less slack than this before the update (ps)")
    args = parser.parse_args()

    reports = Path(args.reports)
    base = read_endpoints(reports / "eco_base_endpoints.txt")
    print(f"{'change':12s} {'endpoints':>9s} {'median':>8s} {'p99':>8s} {'worst':>8s}  worst endpoint")
    for name in ("rc", "swap", "repair"):
        after = read_endpoints(reports / f"eco_{name}_endpoints.txt")
        losses = sorted((base[pin] - after[pin], pin) for pin in base if pin in after and base[pin] < args.below)
        if not losses:
            raise SystemExit(f"{name}: no endpoint below {args.below} ps in both reports")
        values = [loss for loss, _ in losses]
        percentile = values[max(0, int(0.99 * len(values)) - 1)]
        print(f"{name:12s} {len(values):9d} {statistics.median(values):8.1f} {percentile:8.1f} "
              f"{values[-1]:8.1f}  {losses[-1][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
