#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import mutants

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "mutants_manual"
ORDER = ["rast_pkg", "rast_sync", "rast_clock_gate", "rast_ring_node", "rast_sram_256x64", "rast_sram_128x64",
         "lane_render", "lane_buffer", "lane_window", "lane_conv", "lane_quant", "lane_error_store", "lane_ctrl",
         "rast_lane", "rast_sram_256x128", "rast_reset_sync", "rast_input", "rast_clip", "rast_queue", "rast_calib",
         "rast_drive_map", "lorcha_rast"]
MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv"]
CELL = """module ICGx1_ASAP7_75t_L(output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""
TOP_PORTS = [("trap_ready", None), ("dc_valid", None), ("dc_band_start", None), ("ring_in_ready", None),
             ("ring_out_valid", None), ("ring_out_data", "ring_out_valid"), ("scan_out", None)]
LANE_PORTS = [("lvl_valid", None), ("lvl_band_start", None), ("lvl_switch", None), ("lvl_pending", None),
              ("lvl_level", "lvl_valid"),
              ("trap_ready", None), ("ring_out_valid", None), ("ring_out_data", "ring_out_valid"),
              ("ring_in_ready", None)]


def compare(index, name, first, second, valid):
    return (f"    note({index}, {first} !== {second}, {valid}, $sformatf(\"%h %h\", {first}, {second}));", name)


def bench_beside():
    # the testbench with a mutated, renamed copy of the design beside dut, every output compared at both
    # edges of both clocks
    text = (ROOT / "tb" / "lorcha_rast_tb.sv").read_text()
    checks = []
    for name, valid in TOP_PORTS:
        checks.append(compare(len(checks), name, name, name + "_beside", valid or "1'b1"))
    for lane in range(4):
        checks.append(compare(len(checks), f"dc_code[{lane}]", f"dc_code[32*{lane} +: 32]",
                              f"dc_code_beside[32*{lane} +: 32]", f"dc_valid[{lane}]"))
    for lane in range(4):
        for name, valid in LANE_PORTS:
            checks.append(compare(len(checks), f"u_lane{lane}.{name}", f"dut.u_lane{lane}.{name}",
                                  f"beside.u_lane{lane}.{name}",
                                  f"dut.u_lane{lane}.{valid}" if valid else "1'b1"))
    count = len(checks)
    names = "\n".join(f"    difference_name[{k}] = \"{name}\";" for k, (_, name) in enumerate(checks))
    lines = "\n".join(line for line, _ in checks)
    added = f"""
  logic trap_ready_beside;
  logic [LANES-1:0] dc_valid_beside;
  logic [LANES-1:0] dc_band_start_beside;
  logic [CODE_BITS-1:0] dc_code_beside;
  logic ring_in_ready_beside;
  logic ring_out_valid_beside;
  logic [RING_BITS-1:0] ring_out_data_beside;
  logic [SCAN_CHAINS-1:0] scan_out_beside;

  lorcha_rast_beside beside (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .trap_valid(trap_valid),
    .trap_data(trap_data), .trap_ready(trap_ready_beside), .dc_valid(dc_valid_beside),
    .dc_band_start(dc_band_start_beside), .dc_code(dc_code_beside), .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data), .ring_in_ready(ring_in_ready_beside), .ring_out_valid(ring_out_valid_beside),
    .ring_out_data(ring_out_data_beside), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in),
    .scan_out(scan_out_beside)
  );

  string difference_name [{count}];
  int difference_valid [{count}];
  int difference_idle [{count}];

  initial begin
{names}
  end

  function automatic void note(input int k, input bit differs, input logic valid, input string values);
    if (differs) begin
      if (valid === 1'b1) difference_valid[k]++;
      else difference_idle[k]++;
      if (difference_valid[k] + difference_idle[k] <= 3)
        $display("DIFFERENCE %s valid %b cycle %0d: %s", difference_name[k], valid, cycle, values);
    end
  endfunction

  task automatic compare_outputs();
{lines}
  endtask

  always @(negedge clk) compare_outputs();
  always @(negedge ring_clk) compare_outputs();

  final begin
    for (int k = 0; k < {count}; k++)
      if (difference_valid[k] + difference_idle[k] > 0)
        $display("SUMMARY %s: %0d cycles with valid, %0d without", difference_name[k], difference_valid[k],
                 difference_idle[k]);
  end
"""
    end = text.rstrip().rfind("endmodule")
    return text[:end] + added + "\nendmodule\n"


def build(name):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    mutants.write_copy(name, work / "rtl", "_beside")
    (work / "cell.sv").write_text(CELL)
    (work / "bench.sv").write_text(bench_beside())
    files = [str(ROOT / "rtl" / f"{stem}.sv") for stem in ORDER]
    files += [str(work / "rtl" / f"{stem}.sv") for stem in ORDER if stem != "rast_pkg"]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", str(work / "obj"),
               "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "lorcha_rast_tb", "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
               str(work / "cell.sv")] + files + [str(ROOT / model) for model in MODELS] + [str(work / "bench.sv")]
    with (work / "build.log").open("w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True)
        subprocess.run(["make", "-s", "-C", str(work / "obj"), "-f", "Vbench.mk", "-j", "2", "OPT_FAST=-O1"],
                       stdout=log, stderr=subprocess.STDOUT, check=True)


def run(name, test, start):
    work = BUILD / name
    result = subprocess.run([str(work / "obj" / "bench"), f"+verilator+rand+reset+{start}", f"+test={test}",
                             "+period_ns=0.714"], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    (work / f"{test}.{start}.log").write_text(result.stdout)
    passed = "BENCH PASS" in result.stdout
    return name, test, start, passed, re.findall(r"^SUMMARY .*", result.stdout, re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", nargs="*", default=[name for name in mutants.MUTANTS if name in mutants.DRAWN])
    parser.add_argument("-j", type=int, default=4)
    arguments = parser.parse_args()
    design = __import__("json").loads((ROOT / "design.json").read_text())
    tests = [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]
    with ThreadPoolExecutor(arguments.j) as pool:
        list(pool.map(build, arguments.mutants))
        jobs = [(name, test, start) for name in arguments.mutants for test in tests for start in (0, 1)]
        results = list(pool.map(lambda job: run(*job), jobs))
    failed = 0
    for name, test, start, passed, summary in results:
        failed += not passed
        for line in summary:
            print(f"{name} {test} start {start}: {line[8:]}")
        if not passed:
            print(f"{name} {test} start {start}: the bench failed on the RTL")
    print(f"{len(results)} runs, {failed} with a failing bench")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
