#!/usr/bin/env python3
"""Write the design descriptions of each speed grade from the 1.4 GHz ones.

A grade's descriptions differ from the released design's only in the core
clock's period and target, which come from constraints/grades.toml, so the
bench runs at the grade's period too. With --check, nothing is written and a
description that differs from what would be written fails.
"""
import argparse
import json
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
GRADES = REPOSITORY / "constraints" / "grades.toml"
SOURCES = {"rast_lane": REPOSITORY / "designs" / "rast_lane.json", "lorcha_rast": REPOSITORY / "design.json"}


def grade_periods():
    with open(GRADES, "rb") as file:
        table = tomllib.load(file)
    grades = table.get("grade")
    if not isinstance(grades, dict) or not grades:
        raise SystemExit(f"grade_designs: {GRADES} has no [grade.NAME] table")
    periods = {}
    for name, settings in grades.items():
        if set(settings) != {"clk_period_ps"} or not isinstance(settings["clk_period_ps"], int):
            raise SystemExit(f"grade_designs: [grade.{name}] must hold clk_period_ps alone, in whole ps")
        periods[name] = settings["clk_period_ps"]
    return periods


def described(level, grade, period_ps):
    design = json.loads(SOURCES[level].read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1 or design["clocks"][0]["port"] != "clk":
        raise SystemExit(f"grade_designs: {SOURCES[level]} must give clk as its first clock")
    clocks[0]["period_ns"] = period_ps / 1000.0
    clocks[0]["target_ns"] = period_ps / 1000.0
    generated = {"generated": f"by scripts/grade_designs.py from {SOURCES[level].relative_to(REPOSITORY)} "
                 f"and constraints/grades.toml (grade {grade}); edit those, not this file"}
    return json.dumps({**generated, **design}, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    arguments = parser.parse_args()
    stale = []
    for grade, period in sorted(grade_periods().items()):
        for level in SOURCES:
            path = REPOSITORY / "designs" / f"{level}_{grade}.json"
            text = described(level, grade, period)
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(path.relative_to(REPOSITORY))
            else:
                path.write_text(text)
                print(f"wrote {path.relative_to(REPOSITORY)}: clk {period} ps")
    if stale:
        print("grade_designs: not as constraints/grades.toml gives them: " + ", ".join(map(str, stale)), file=sys.stderr)
        return 1
    if arguments.check:
        print("grade_designs: every grade's design descriptions follow constraints/grades.toml")
    return 0


if __name__ == "__main__":
    sys.exit(main())
