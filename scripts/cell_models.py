#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Write the kit's RVT cell models under the LVT and SLVT names a netlist uses.")
    parser.add_argument("output", type=Path)
    parser.add_argument("--flavours", default="L,SL")
    parser.add_argument("--clock-to-output", default="0.02",
                        help="flop output delay in ns, 0 for none")
    parser.add_argument("--models", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    flavours = arguments.flavours.split(",")

    texts = []
    for name in KIT_FILES:
        path = arguments.models / name
        if not path.is_file():
            sys.exit(f"no cell model {path}")
        texts.append(path.read_text())
    kit = "\n".join(texts)

    # The models have no delays, so a flop clocked through a gate or buffer
    # would see its neighbour's new value in the same step. A small
    # clock-to-output delay on every flop output keeps shifts one stage a cycle.
    if arguments.clock_to_output not in ("0", "0.0"):
        kit, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                             rf"\1buf #{arguments.clock_to_output} (\2, \3);", kit, flags=re.M)
        if count == 0:
            sys.exit("no flop output found in the kit's models")

    # primitives are guarded by the kit's own defines, so every copy may repeat them
    parts = []
    for flavour in flavours:
        parts.append(re.sub(r"\b(\w+_ASAP7_75t)_R\b", rf"\1_{flavour}", kit))
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(parts))


if __name__ == "__main__":
    main()
