#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
LANE = "rast_lane"
TOP = "lorcha_rast"

# ports held in shift mode, other than clocks and scan ports
HELD_INPUTS = {
    LANE: [("rst_n", 1, 1), ("ring_rst_n", 1, 1), ("trap_valid", 1, 0), ("trap_data", 96, 0),
           ("ring_in_valid", 1, 0), ("ring_in_data", 32, 0)],
    TOP: [("rst_n", 1, 1), ("ring_rst_n", 1, 1), ("trap_valid", 1, 0), ("trap_data", 128, 0),
          ("ring_in_valid", 1, 0), ("ring_in_data", 32, 0)],
}
OUTPUTS = {
    LANE: [("trap_ready", 1), ("lvl_valid", 1), ("lvl_band_start", 1), ("lvl_switch", 1), ("lvl_pending", 1),
           ("lvl_level", 24),
           ("ring_in_ready", 1), ("ring_out_valid", 1), ("ring_out_data", 32)],
    TOP: [("trap_ready", 1), ("dc_valid", 4), ("dc_band_start", 4), ("dc_code", 128), ("ring_in_ready", 1),
          ("ring_out_valid", 1), ("ring_out_data", 32)],
}


def package_constant(name):
    text = (REPOSITORY / "rtl/rast_pkg.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*([^;]+);", text)
    if not match:
        sys.exit(f"rast_pkg.sv has no integer constant {name}")
    expression = re.sub(r"[A-Z][A-Z0-9_]*", lambda m: str(package_constant(m.group(0))), match.group(1))
    return int(eval(expression, {"__builtins__": {}}))


def read_chains(report, expected):
    chains = {}
    for line in Path(report).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    if sorted(chains) != list(range(expected)):
        sys.exit(f"{report} lists chains {sorted(chains)}, the package gives {expected}")
    for chain, (domain, length) in chains.items():
        if length < 1:
            sys.exit(f"{report}: chain {chain} is empty")
    return chains


def write_netlist(database, netlist, log):
    router = os.environ.get("ROUTER", "laypnr")
    threads = os.environ.get("THREADS", "3")
    command = [router, "-no_init", "-no_splash", "-threads", threads, "-exit", "-log", str(log),
               str(REPOSITORY / "tools/scan_netlist.tcl")]
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(netlist).is_file():
        sys.exit(f"the netlist of {database} was not written, see {log}")


def testbench(level, lengths, cycles):
    scan_width = len(lengths)
    longest = max(lengths)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {scan_width};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int SHORTEST = {min(lengths)};")
    lines.append("  localparam int REPORT_LIMIT = 20;")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic scan_en = 1'b1;")
    lines.append("  logic test_mode = 1'b1;")
    # scan_in starts unknown, so a chain shorter than its report reads known too early
    lines.append("  logic [CHAINS-1:0] scan_in = 'x;")
    lines.append("  logic [CHAINS-1:0] scan_out;")
    for name, width, value in HELD_INPUTS[level]:
        lines.append(f"  logic [{width - 1}:0] {name} = {width}'d{value};")
    for name, width in OUTPUTS[level]:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines.append("")
    ports = ["clk", "ring_clk"] + [name for name, _, _ in HELD_INPUTS[level]] + [name for name, _ in OUTPUTS[level]]
    ports += ["scan_en", "test_mode", "scan_in", "scan_out"]
    lines.append(f"  {level} dut (")
    connections = []
    for port in ports:
        signal = "clk" if port == "ring_clk" else port
        connections.append(f"    .{port} ({signal})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("""  // Both domains shift on one 10 ns clock. Inputs change on the falling
  // edge and outputs are read just before it.
  always #5 clk = ~clk;

  logic [CHAINS-1:0] pattern [CYCLES];
  int mismatches [CHAINS];
  int early [CHAINS];
  int reports;

  initial begin
    int unsigned state;
    state = 32'h9e3779b9 ^ $urandom;
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[t][c] = state[7];
      end
    end

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      if (t > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          // after t shifts the last flop holds the bit driven before shift t - LENGTH + 1,
          // inverted once a flop
          if (t >= LENGTH[c]) begin
            if (scan_out[c] !== (pattern[t - LENGTH[c]][c] ^ LENGTH[c][0])) begin
              mismatches[c]++;
              if (reports < REPORT_LIMIT) begin
                reports++;
                $display("scan: chain %0d shift %0d reads %b, expected %b", c, t, scan_out[c],
                         pattern[t - LENGTH[c]][c] ^ LENGTH[c][0]);
              end
            end
          end else if (!$isunknown(scan_out[c])) begin
            early[c]++;
          end
        end
      end
      scan_in = pattern[t];
    end

    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (mismatches[c] > 0 || early[c] > 0) begin
          failed++;
          $display("scan: chain %0d of %0d flops FAILS: %0d mismatches in %0d shifts, %0d known outputs before its length",
                   c, LENGTH[c], mismatches[c], CYCLES - LENGTH[c], early[c]);
        end
      end
      if (failed > 0) begin
        $error("scan: FAIL %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("scan: PASS %0d chains, %0d to %0d flops, a pattern of %0d bits each", CHAINS, SHORTEST, LONGEST, CYCLES);
      end
    end
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=[LANE, TOP])
    parser.add_argument("--netlist", type=Path, help="stitched netlist; default: written from the placed database")
    parser.add_argument("--lane-netlist", type=Path, help="the lane's stitched netlist, for the top")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=200, help="shifts beyond the longest chain")
    return parser.parse_args()


def prepare_netlist(level, build, out):
    # The report and the database are copied together, so that a flow run
    # in the same build folder cannot pair one run's chains with another's.
    database = build / level / "3_place.odb"
    report = build / level / "reports/scan_chains.txt"
    for path in (database, report):
        if not path.is_file():
            sys.exit(f"no {path}")
    shutil.copy(report, out / f"{level}_scan_chains.txt")
    shutil.copy(database, out / f"{level}_3_place.odb")
    netlist = out / f"{level}_3_place.v"
    write_netlist(out / f"{level}_3_place.odb", netlist, out / f"{level}_netlist.log")
    return netlist, out / f"{level}_scan_chains.txt"


def main():
    arguments = parse_arguments()
    level = arguments.level
    out = arguments.out or arguments.build / "checks/scan" / level
    out.mkdir(parents=True, exist_ok=True)

    lane_chains = package_constant("LANE_SCAN_CHAINS")
    top_chains = package_constant("TOP_SCAN_CHAINS")
    lanes = package_constant("LANES")

    if arguments.netlist:
        netlist = arguments.netlist
        report = arguments.build / level / "reports/scan_chains.txt"
    else:
        netlist, report = prepare_netlist(level, arguments.build, out)
    files = [netlist]
    if level == LANE:
        lengths = [length for _, length in (read_chains(report, lane_chains)[c] for c in range(lane_chains))]
    else:
        # lane l's chains have the top's scan ports from top_chains + lane_chains * l
        top = read_chains(report, top_chains)
        if arguments.lane_netlist:
            lane_netlist = arguments.lane_netlist
            lane_report = arguments.build / LANE / "reports/scan_chains.txt"
        else:
            lane_netlist, lane_report = prepare_netlist(LANE, arguments.build, out)
        lane = read_chains(lane_report, lane_chains)
        lengths = [top[c][1] for c in range(top_chains)]
        for _ in range(lanes):
            lengths += [lane[c][1] for c in range(lane_chains)]
        files.append(lane_netlist)

    cycles = max(lengths) + arguments.margin
    (out / "scan_shift_tb.sv").write_text(testbench(level, lengths, cycles))

    subprocess.run([sys.executable, str(REPOSITORY / "scripts/cell_models.py"), str(out / "cells.v")], check=True)
    files += [REPOSITORY / "tb/models" / name for name in ("fakeram_256x64.sv", "fakeram7_128x64.sv", "fakeram_256x128.sv")]
    files += [out / "cells.v", out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    threads = os.environ.get("THREADS", "3")
    simulator = os.environ.get("SIMULATOR", "poppy")
    command = [simulator, "sim", "-f", str(out / "files.f"), "--top", "scan_shift_tb", "--seed", str(arguments.seed),
               "-nospecify", "--threads", threads, "--build-threads", threads]
    start = time.time()
    with open(out / "run.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    text = (out / "run.log").read_text()
    print(f"scan_shift.py: {level}, {len(lengths)} chains, {time.time() - start:.0f} s, log {out / 'run.log'}")
    for line in text.splitlines():
        if line.startswith("scan:"):
            print(line)
    if result.returncode != 0 or "scan: PASS" not in text:
        print("\n".join(line for line in text.splitlines() if not line.startswith("scan:"))[-2000:])
        print("scan_shift.py: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
