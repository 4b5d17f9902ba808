#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# slack figures by scene: a corner (ss) or a mode and corner (shift_ss)
SLACK_KEY = re.compile(r"^(setup|hold)_wns_(\w+?)_ps$")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1]
    return figures


def read_pending(path):
    keys = []
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="holds a routed level's figures to zero faults and positive slack")
    parser.add_argument("level")
    parser.add_argument("figures", help="the route stage's figures (reports/route.txt)")
    parser.add_argument("pending", help="signoff/pending; rows LEVEL.STAGE.ITEM excuse a miss")
    parser.add_argument("--stage", default="route", help="the stage whose figures these are (route, or eco at the top)")
    parser.add_argument("--no-reserve", action="store_true",
                        help="hold the figures to zero slack alone, as after the kit update, which spends the reserve")
    args = parser.parse_args()

    if not Path(args.figures).exists():
        print(f"{args.level}: FAIL (no routed figures in {args.figures})")
        return 1
    figures = read_figures(args.figures)
    pending = read_pending(args.pending)

    # each item and whether it is met
    items = {}
    for name in ("wiring_faults", "router_violations"):
        if name not in figures:
            items[name] = (None, False)
        else:
            items[name] = (figures[name], int(figures[name]) == 0)
    corners = sorted({match.group(2) for match in map(SLACK_KEY.match, figures) if match})
    if not corners:
        items["slack"] = (None, False)
    for corner in corners:
        for check in ("setup", "hold"):
            value = figures.get(f"{check}_wns_{corner}_ps")
            items[f"{check}_{corner}"] = (value, value is not None and float(value) >= 0)

    # the setup reserve for the late kit update, at SS
    reserve = "0" if args.no_reserve else figures.get("setup_reserve_ps")
    slow = figures.get("setup_wns_ss_ps")
    if reserve is None or slow is None:
        items["setup_reserve"] = (None, False)
    else:
        items["setup_reserve"] = (slow, float(slow) >= float(reserve))

    failed = 0
    for item, (value, met) in items.items():
        key = f"{args.level}.{args.stage}.{item}"
        listed = any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)
        if met:
            verdict = "pass"
        elif listed:
            verdict = "pending"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{key:40s} {value if value is not None else 'missing':>10s}  {verdict}")
        if met and listed:
            print(f"{key:40s} is met: remove its row from {args.pending}")
            failed += 1
    print(f"{args.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
