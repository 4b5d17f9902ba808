#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"

# each mutant of the top's draw (seed 0) as an edit of one RTL file; the draw places it in one
# lane, a copy here places it in every lane
MUTANTS = {
    "buffer_read_reset_inverted": (
        "lane_buffer.sv",
        "        request_read[k] <= 1'b0;\n",
        "        request_read[k] <= 1'b1;\n",
    ),
    "buffer_read_reset_lost": (
        "lane_buffer.sv",
        "        request_read[k] <= 1'b0;\n",
        "        request_read[k] <= k == 0 ? window_read : request_read[k-1];\n",
    ),
    "quant_row1_over_limit": (
        "lane_quant.sv",
        "      limit_over <= clamp_limit(sum_over);\n",
        "      limit_over <= i == 1 && sum_over <= 11'sd128 && sum_over >= -11'sd128 ?\n"
        "                    clamp_limit(sum_over) | 9'sd4 : clamp_limit(sum_over);\n",
    ),
    "quant_row3_low_limit": (
        "lane_quant.sv",
        "      limit_low <= clamp_limit(sum_low);\n",
        "      limit_low <= i == 3 && sum_low > 11'sd128 ? 9'sd144 : clamp_limit(sum_low);\n",
    ),
    "quant_row2_over_test": (
        "lane_quant.sv",
        "    assign over = test_over >= 9'sd0;\n",
        "    assign over = i == 2 ? $signed(test_over | 9'sd8) >= 9'sd0 : test_over >= 9'sd0;\n",
    ),
    "store_pending_reset": (
        "lane_error_store.sv",
        "      write_pending <= 1'b0;\n",
        "      write_pending <= 1'b1;\n",
    ),
    # mutants that do change an output, for the runs that must fail
    "quant_row2_over_sign": (
        "lane_quant.sv",
        "    assign over = test_over >= 9'sd0;\n",
        "    assign over = i == 2 ? $signed({1'b0, test_over[7:0]}) >= 9'sd0 : test_over >= 9'sd0;\n",
    ),
    "quant_row1_over_sign": (
        "lane_quant.sv",
        "    assign over = test_over >= 9'sd0;\n",
        "    assign over = i == 1 ? $signed({1'b0, test_over[7:0]}) >= 9'sd0 : test_over >= 9'sd0;\n",
    ),
    "quant_row3_low_zero": (
        "lane_quant.sv",
        "      limit_low <= clamp_limit(sum_low);\n",
        "      limit_low <= i == 3 && sum_low > 11'sd128 ? 9'sd0 : clamp_limit(sum_low);\n",
    ),
    "calib_gate_reset": (
        "rast_calib.sv",
        "    .enable      (commit_accept || !rst_n),\n",
        "    .enable      (commit_accept),\n",
    ),
}

DRAWN = ["buffer_read_reset_inverted", "buffer_read_reset_lost", "quant_row1_over_limit", "quant_row3_low_limit",
         "quant_row2_over_test", "store_pending_reset", "calib_gate_reset"]

MODULES = sorted(path.stem for path in RTL.glob("*.sv") if path.stem != "rast_pkg")


def mutate(name, files, suffix):
    target, old, new = MUTANTS[name] if name else (None, None, None)
    result = {}
    for path in files:
        text = path.read_text()
        if path.name == target:
            if text.count(old) != 1:
                raise SystemExit(f"{name}: the text to change is not found once in {target}")
            text = text.replace(old, new)
        if suffix:
            for module in MODULES:
                text = re.sub(rf"\b{module}\b", module + suffix, text)
        result[path.name] = text
    return result


def write_copy(name, folder, suffix=""):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = [path for path in sorted(RTL.glob("*.sv")) if path.stem != "rast_pkg"]
    for file_name, text in mutate(name, files, suffix).items():
        (folder / file_name).write_text(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: mutants.py MUTANT|none FOLDER SUFFIX")
    write_copy(None if sys.argv[1] == "none" else sys.argv[1], sys.argv[2], sys.argv[3])
