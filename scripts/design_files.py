#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("rtl", "bench"):
        sys.exit("usage: design_files.py DESIGN.json rtl|bench")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    files = design["files"] if sys.argv[2] == "rtl" else design["bench"]["files"]
    print("\n".join(files))


if __name__ == "__main__":
    main()
