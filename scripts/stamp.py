#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(command, inputs):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in sorted(set(inputs)):
        total.update(b"\0file\0" + name.encode() + b"\0")
        if os.path.isfile(name):
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
        else:
            total.update(b"missing")
    return total.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("usage: stamp.py STAMP [--in FILE]... [--out FILE]... -- COMMAND...")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--in", dest="inputs", action="append", default=[])
    parser.add_argument("--out", dest="outputs", action="append", default=[])
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command")

    missing = [name for name in args.inputs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"stamp: missing inputs for {args.stamp}: {' '.join(missing)}")

    wanted = digest(command, args.inputs)
    if os.path.isfile(args.stamp) and all(os.path.exists(name) for name in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stamp: {args.stamp} is current")
                return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
