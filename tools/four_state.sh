#!/bin/bash
set -e -o pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"

netlist=0
rtl_dir=rtl
seed=1
out=build/checks/four_state
threads=${THREADS:-3}
simulator=${SIMULATOR:-poppy}
top_netlist=${TOP_NETLIST:-build/lorcha_rast/synth.v}
lane_netlist=${LANE_NETLIST:-build/rast_lane/synth.v}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=1; shift;;
    --rtl-dir) rtl_dir=$2; shift 2;;
    --seed) seed=$2; shift 2;;
    --out) out=$2; shift 2;;
    *) echo "usage: tools/four_state.sh [--netlist] [--rtl-dir DIR] [--seed N] [--out DIR]" >&2; exit 2;;
  esac
done

mkdir -p "$out"
python3 scripts/cell_models.py "$out/cells.v"

# file list
{
  echo rtl/rast_pkg.sv
  if [ $netlist = 1 ]; then
    for file in "$top_netlist" "$lane_netlist"; do
      test -f "$file" || { echo "four_state.sh: no netlist $file" >&2; exit 1; }
      echo "$file"
    done
  else
    python3 scripts/design_files.py design.json rtl | grep -v '^rtl/rast_pkg.sv$' | sed "s|^rtl/|$rtl_dir/|"
  fi
  ls tb/models/*.sv
  echo "$out/cells.v"
  echo tools/four_state_tb.sv
} > "$out/files.f"

# The cell models carry specify blocks that only a timed run needs.
start=$(date +%s)
status=0
"$simulator" sim -f "$out/files.f" --top four_state_tb --seed "$seed" -nospecify \
  --threads "$threads" --build-threads "$threads" > "$out/run.log" 2>&1 || status=$?
echo "four_state.sh: $(( $(date +%s) - start )) s, log $out/run.log"
grep "four-state" "$out/run.log" | head -40 || true

if [ $status -ne 0 ] || ! grep -q "four-state: PASS" "$out/run.log"; then
  grep -v "four-state" "$out/run.log" | tail -8
  echo "four_state.sh: FAIL"
  exit 1
fi
