#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))
import scan_chains  # noqa: E402

LANE = scan_chains.LANE
TOP = scan_chains.TOP
DATABASES = {"place": "3_place.odb", "final": "6_final.odb"}
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128")
CELL_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def write_netlist(database, netlist, log):
    router = os.environ.get("ROUTER", "laypnr")
    threads = os.environ.get("THREADS", "3")
    command = [router, "-no_init", "-no_splash", "-threads", threads, "-exit", "-log", str(log),
               str(REPOSITORY / "tools/scan_netlist.tcl")]
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(netlist).is_file():
        sys.exit(f"scan_shift.py: FAIL, the netlist of {database} was not written, see {log}")


# The database is copied before its netlist is written, so that a flow run in
# the same build folder cannot change it meanwhile. A netlist already written
# from a database of the same content is used again.
def netlist_of(level, stage, build, out):
    database = build / level / DATABASES[stage]
    if not database.is_file():
        sys.exit(f"scan_shift.py: FAIL, no {database}")
    copy = out / f"{level}_{DATABASES[stage]}"
    shutil.copy(database, copy)
    netlist = out / f"{level}_{Path(DATABASES[stage]).stem}.v"
    digest_file = netlist.with_suffix(".sha256")
    digest = sha256(copy)
    if not (netlist.is_file() and digest_file.is_file() and digest_file.read_text().strip() == digest):
        netlist.unlink(missing_ok=True)
        write_netlist(copy, netlist, out / f"{level}_netlist.log")
        digest_file.write_text(digest + "\n")
    copy.unlink()
    print(f"scan_shift.py: {level} netlist written from {database} (sha256 {digest[:12]})")
    return netlist


def lef_files(level, build):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    files = [platform / name for name in CELL_LEFS] + [platform / f"{name}.lef" for name in MACROS]
    if level == TOP:
        files.append(build / LANE / f"{LANE}.lef")
    for path in files:
        if not path.is_file():
            sys.exit(f"scan_shift.py: FAIL, no {path}")
    return files


def trace(level, netlist, build, report, lane_chains=None):
    directions, blocks = scan_chains.pin_directions(lef_files(level, build))
    try:
        parsed = scan_chains.VerilogNetlist(netlist, directions, blocks)
    except ValueError as error:
        sys.exit(f"scan_shift.py: FAIL, {error}")
    tracer = scan_chains.ChainTracer(parsed.connectivity, level, lane_chains=lane_chains).trace()
    tracer.write_report(report)
    print(f"scan_shift.py: {level} chains traced from scan_in to scan_out, report {report}")
    for name, value in tracer.figures.items():
        print(f"  {name:16s} {value}")
    for violation in tracer.violations:
        print(f"VIOLATION {violation}")
    return parsed, tracer


# Every port of the level is driven or read, as the netlist declares it:
# clocks from the shift clock, resets held inactive, scan_en and test_mode
# high, scan_in from the pattern, other inputs low.
def testbench(level, netlist, chains, cycles):
    lengths = [record["flops"] for record in chains]
    inversions = [record["inversions"] % 2 for record in chains]
    clocks = scan_chains.level_clocks(level)
    resets = {reset["port"]: 0 if reset["active"] == "high" else 1 for reset in scan_chains.level_resets(level)}
    held = {"scan_en": 1, "test_mode": 1}
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LONGEST = {max(lengths)};")
    lines.append(f"  localparam int SHORTEST = {min(lengths)};")
    lines.append("  localparam int REPORT_LIMIT = 20;")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};")
    lines.append("  localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(n) for n in inversions) + "};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    # scan_in starts unknown, so a chain shorter than its trace reads known too early
    lines.append("  logic [CHAINS-1:0] scan_in = 'x;")
    lines.append("  logic [CHAINS-1:0] scan_out;")
    connections = []
    for port in netlist.port_order:
        span = netlist.port_ranges.get(port)
        width = abs(span[0] - span[1]) + 1 if span else 1
        direction = netlist.port_directions.get(port)
        if port in ("scan_in", "scan_out"):
            if width != len(chains):
                sys.exit(f"scan_shift.py: FAIL, {port} has {width} bits and {len(chains)} chains were traced")
            connections.append(f"    .{port} ({port})")
        elif port in clocks:
            connections.append(f"    .{port} (clk)")
        elif direction == "INPUT":
            value = resets.get(port, held.get(port, 0))
            lines.append(f"  logic [{width - 1}:0] {port} = {width}'d{value};")
            connections.append(f"    .{port} ({port})")
        elif direction == "OUTPUT":
            lines.append(f"  logic [{width - 1}:0] {port};")
            connections.append(f"    .{port} ({port})")
        else:
            sys.exit(f"scan_shift.py: FAIL, port {port} has no direction in the netlist")
    for port in clocks + list(resets) + list(held):
        if port not in netlist.port_order:
            sys.exit(f"scan_shift.py: FAIL, the netlist has no port {port}")
    lines.append("")
    lines.append(f"  {level} dut (")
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
          // after t shifts the last flop holds the bit driven before shift
          // t - LENGTH + 1, inverted as often as the trace counts
          if (t >= LENGTH[c]) begin
            if (scan_out[c] !== (pattern[t - LENGTH[c]][c] ^ INVERTS[c])) begin
              mismatches[c]++;
              if (reports < REPORT_LIMIT) begin
                reports++;
                $display("scan: chain %0d shift %0d reads %b, expected %b", c, t, scan_out[c],
                         pattern[t - LENGTH[c]][c] ^ INVERTS[c]);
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
    parser = argparse.ArgumentParser(
        description="Trace every scan chain of a level's database from scan_in to scan_out, and shift a pattern through them.")
    parser.add_argument("level", choices=[LANE, TOP])
    parser.add_argument("--stage", choices=sorted(DATABASES), default="place",
                        help="the placed database (3_place.odb) or the final one (6_final.odb)")
    parser.add_argument("--netlist", type=Path, help="a netlist in place of the one written from the database")
    parser.add_argument("--lane-netlist", type=Path, help="the lane's netlist in place of its database's, for the top")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build",
                        help="folder that holds a folder for each level")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=200, help="shifts beyond the longest chain")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    level = arguments.level
    build = arguments.build
    out = arguments.out or build / "checks" / f"scan_{arguments.stage}" / level
    out.mkdir(parents=True, exist_ok=True)

    files = []
    lane_chains = None
    failed = False
    if level == TOP:
        lane_netlist = arguments.lane_netlist or netlist_of(LANE, arguments.stage, build, out)
        _, lane_tracer = trace(LANE, lane_netlist, build, out / f"{LANE}_scan_chains.txt")
        failed |= bool(lane_tracer.violations)
        lane_chains = {record["chain"]: record for record in lane_tracer.chains}
        files.append(lane_netlist)
    netlist_file = arguments.netlist or netlist_of(level, arguments.stage, build, out)
    netlist, tracer = trace(level, netlist_file, build, out / f"{level}_scan_chains.txt", lane_chains)
    failed |= bool(tracer.violations)
    files.insert(0, netlist_file)

    unknown = [record["chain"] for record in tracer.chains if not record["flops"]]
    if unknown:
        print(f"scan_shift.py: chains {unknown} could not be traced, so nothing is simulated")
        print("scan_shift.py: FAIL")
        sys.exit(1)

    cycles = max(record["flops"] for record in tracer.chains) + arguments.margin
    (out / "scan_shift_tb.sv").write_text(testbench(level, netlist, tracer.chains, cycles))

    subprocess.run([sys.executable, str(REPOSITORY / "scripts/cell_models.py"), str(out / "cells.v")], check=True)
    files += [REPOSITORY / "tb/models" / f"{name}.sv" for name in MACROS]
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
    print(f"scan_shift.py: {level} {arguments.stage}, {len(tracer.chains)} chains, {time.time() - start:.0f} s, "
          f"log {out / 'run.log'}")
    for line in text.splitlines():
        if line.startswith("scan:"):
            print(line)
    if result.returncode != 0 or "scan: PASS" not in text:
        print("\n".join(line for line in text.splitlines() if not line.startswith("scan:"))[-2000:])
        failed = True
    if failed:
        print("scan_shift.py: FAIL")
        sys.exit(1)
    print("scan_shift.py: PASS")


if __name__ == "__main__":
    main()
