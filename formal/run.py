#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import mutants

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
BUILD = ROOT / "build" / "formal"

QUANT = ["rast_pkg", "lane_quant"]
STORE = ["rast_pkg", "rast_sram_128x64", "lane_error_store"]
CALIB = ["rast_pkg", "rast_sync", "rast_clock_gate", "rast_calib"]

# name: mutant, miter, module, RTL files, parameter of the miter, expected verdict, engine
CHECKS = {
    "quant_row2_over_test": ("quant_row2_over_test", "quant_equal", "lane_quant", QUANT, "", "pass", "pdr"),
    "quant_row3_low_limit": ("quant_row3_low_limit", "quant_equal", "lane_quant", QUANT, "", "pass", "pdr"),
    "quant_row1_over_limit": ("quant_row1_over_limit", "quant_row1", "lane_quant", QUANT, "", "pass", "pdr"),
    "store_pending_reset": ("store_pending_reset", "store_read", "lane_error_store", STORE, "", "pass", "pdr"),
    "calib_gate_reset": ("calib_gate_reset", "calib_pending", "rast_calib", CALIB, "", "pass", "pdr"),
    "quant_row2_over_sign": ("quant_row2_over_sign", "quant_equal", "lane_quant", QUANT, "", "fail", "bmc3"),
    "quant_row3_low_zero": ("quant_row3_low_zero", "quant_equal", "lane_quant", QUANT, "", "fail", "bmc3"),
    "quant_row1_over_sign": ("quant_row1_over_sign", "quant_row1", "lane_quant", QUANT, "", "fail", "bmc3"),
    "quant_row1_without_split_rule": ("quant_row1_over_limit", "quant_row1", "lane_quant", QUANT, "SPLIT_RULE=0",
                                      "fail", "bmc3"),
    "store_without_written_rule": ("store_pending_reset", "store_read", "lane_error_store", STORE,
                                   "WRITTEN_RULE=0", "fail", "bmc3"),
    "calib_without_load_rule": ("calib_gate_reset", "calib_pending", "rast_calib", CALIB, "LOAD_RULE=0", "fail",
                                "bmc3"),
}

MULTICLOCK = {"calib_pending"}
INSIDE = {"quant_row1"}
MODELS = {"store_read": ["fakeram7_128x64"], "calib_pending": ["ICGx1_ASAP7_75t_L"]}


def read_script(name, work):
    mutant, miter, module, files, parameter, _, _ = CHECKS[name]
    mutants.write_copy(mutant, work / "mutant", "_mutant")
    original = " ".join(str(ROOT / "rtl" / f"{stem}.sv") for stem in files)
    models = " ".join(str(FORMAL / f"{stem}.sv") for stem in MODELS.get(miter, []))
    copied = " ".join(str(work / "mutant" / f"{stem}.sv") for stem in files if stem != "rast_pkg")
    setting = f" -G {parameter}" if parameter else ""
    if miter in INSIDE:
        # one compilation, so that the miter can name signals inside both copies
        lines = [f"read_slang --top {miter} {original} {copied} {models} {FORMAL / (miter + '.sv')}{setting}"]
    else:
        lines = [
            f"read_slang --ignore-assertions --top {module} {original} {models}",
            f"read_slang --ignore-assertions --top {module}_mutant {ROOT / 'rtl' / 'rast_pkg.sv'} {copied} {models}",
            f"read_slang --top {miter} {FORMAL / (miter + '.sv')}{setting}",
        ]
    lines += [f"hierarchy -top {miter}", "proc", "flatten"]
    if miter == "store_read":
        for copy in ("original", "mutant"):
            lines.append(f"connect -set {copy}.u_sram.u_macro.followed followed")
            lines.append(f"connect -set {copy}.u_sram.u_macro.followed_bit followed_bit")
    if miter in MULTICLOCK:
        lines.append("clk2fflogic")
    lines += ["setundef -zero -init", "opt_clean"]
    return lines


def prove(name, work, seconds, method="pdr"):
    script = read_script(name, work) + [
        "opt -fast", "async2sync", "dffunmap", "setundef -undriven -anyseq", "techmap", "opt -fast", "dffunmap",
        "aigmap", "opt_clean", "setundef -zero -init", f"write_aiger -zinit -map {work}/miter.aim {work}/miter.aig",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    log = work / "prove.log"
    with log.open("w") as out:
        subprocess.run(["yosys", "-q", "-s", str(work / "miter.ys")], stdout=out, stderr=subprocess.STDOUT,
                       check=True)
        # signal correspondence first, which merges the parts of the two copies that stay equal, then
        # property-directed reachability on the rest
        command = (f"read_aiger {work}/miter.aig; strash; print_stats; &get; &scorr -C 10000; &put; print_stats; "
                   f"write_aiger {work}/reduced.aig")
        result = subprocess.run(["yosys-abc", "-c", command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
        out.write(result.stdout)
        latches = int(re.findall(r"lat\s*=\s*(\d+)", result.stdout)[-1])
        if latches == 0:
            command = f"read_aiger {work}/reduced.aig; strash; iprove"
        elif method == "bmc3":
            command = f"read_aiger {work}/reduced.aig; strash; bmc3 -F 60 -T {seconds}"
        else:
            command = f"read_aiger {work}/reduced.aig; strash; pdr -T {seconds}"
        result = subprocess.run(["yosys-abc", "-c", command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds + 60)
        out.write(result.stdout)
    text = result.stdout
    if latches == 0 and re.search(r"\bUNSATISFIABLE|Networks are equivalent", text):
        return "pass", f"combinational after signal correspondence, {text.strip().splitlines()[-1]}"
    if "Property proved" in text:
        return "pass", [line for line in text.splitlines() if "Property proved" in line][-1]
    frame = re.search(r"was asserted in frame (\d+)", text)
    if frame:
        return "fail", f"counterexample in frame {frame.group(1)}"
    if re.search(r"NOT EQUIVALENT|Property FAILED|\bSATISFIABLE", text):
        return "fail", "counterexample"
    return "undecided", text.strip().splitlines()[-1] if text.strip() else "no answer"


def run(name, seconds):
    work = BUILD / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    expected, method = CHECKS[name][5], CHECKS[name][6]
    try:
        verdict, detail = prove(name, work, seconds, method)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, FileNotFoundError, IndexError) as error:
        verdict, detail = "error", str(error).splitlines()[0]
    return name, expected, verdict, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", nargs="*", default=list(CHECKS))
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("-j", type=int, default=4)
    arguments = parser.parse_args()
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            print(f"FORMAL FAIL: {tool} is not installed")
            return 1
    with ThreadPoolExecutor(arguments.j) as pool:
        results = list(pool.map(lambda name: run(name, arguments.seconds), arguments.checks))
    failed = 0
    for name, expected, verdict, detail in results:
        good = verdict == expected
        failed += not good
        print(f"{'ok  ' if good else 'MISS'} {name}: expected {expected}, {verdict} ({detail})")
    print(f"{len(results) - failed} passed, {failed} failed")
    print("FORMAL PASS" if failed == 0 else "FORMAL FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
