#!/bin/bash
set -e -o pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"

synthesis=${SYNTHESIS:-gatesyn}
equivalence=${EQUIVALENCE:-eqcheck}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

usage() {
  echo "usage: tools/equiv.sh rast_lane|lorcha_rast [--netlist FILE] [--out DIR] [--build DIR] [--design FILE]" >&2
  exit 2
}

level=$1
shift || usage
case $level in
  rast_lane) design=designs/rast_lane.json; macros="fakeram_256x64 fakeram7_128x64"; boxes="";;
  lorcha_rast) design=design.json; macros="fakeram_256x128"; boxes="rast_lane";;
  *) usage;;
esac
# --build names the level's build folder (a speed grade's), whose netlist and
# synthesis stages are then read; --design a grade's design description.
build=build/$level
netlist=
out=build/equiv/$level
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2;;
    --out) out=$2; shift 2;;
    --build) build=$2; shift 2;;
    --design) design=$2; shift 2;;
    *) usage;;
  esac
done
netlist=${netlist:-$build/6_final.v}

stages=$build/stages
for input in "$netlist" "$stages/hints.lec"; do
  if [ ! -f "$input" ]; then
    echo "equiv.sh: no $input" >&2
    echo "equiv.sh: $level FAIL"
    exit 1
  fi
done

# The checker refuses paths through a symbolic link (build may be one) and
# inputs in its own working folder, so it runs in the real folder with its
# inputs one folder below.
mkdir -p "$out"
rm -rf "$out/in" "$out/job.yaml" "$out/report.json" "$out/run.log" "$out/equiv.log" "$out/reference.log"
mkdir "$out/in"
work=$(cd "$out" && pwd -P)

# libraries
# Both threshold flavours that the layout may use, and the SRAMs. The lane
# is no library cell here: it is a black box compared at its pins.
libraries=()
for flavour in LVT SLVT; do
  for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib SIMPLE_${flavour}_SS_nldm_211120.lib.gz; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
for macro in $macros; do
  libraries+=("$platform/lib/NLDM/$macro.lib")
done

# reference
# The RTL ties scan_out to 0 and the layout drives it from the stitched
# chains, so the port is left out of both sides; the scan shift simulation
# covers the chains.
reference_options=(--top "$level" --remove-port scan_out --threads "$threads")
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
for box in $boxes; do
  reference_options+=(--blackbox "$box")
done
"$synthesis" ref "${reference_options[@]}" -o "$work/in/reference.v" --findings "$work/in/findings.txt" \
  $(python3 scripts/design_files.py "$design" rtl) > "$work/reference.log" 2>&1 || {
  tail -20 "$work/reference.log"
  echo "equiv.sh: $level FAIL (no reference)"
  exit 1
}

# netlist without scan_out
python3 - "$netlist" "$work/in/netlist.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
module = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", text, re.S)
if not module:
    sys.exit(f"{source}: no module {top}")
ports = [port.strip() for port in module.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: {top} has no port scan_out")
header = f"module {top}(" + ",\n    ".join(port for port in ports if port != "scan_out") + ");"
body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", text[module.end():], count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of scan_out")
open(target, "w").write(text[:module.start()] + header + body)
EOF

# hints
# Without the stages of synthesis the search finds no relation between the
# RTL registers and the scan flip-flops of the layout, and ends with no answer.
cp -r "$stages" "$work/in/stages"

# The top's stages name the lane, which only the boxes file defines, so each
# stage gets that definition too, or the search leaves the stages out.
if [ -n "$boxes" ]; then
  for file in "$work"/in/stages/*.v; do
    cat "$work/in/reference.v.boxes" >> "$file"
  done
fi

# job
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0, test_mode: 0}
# With two clocks the pulse guards are off, so glitches on clocks and clears
# and the crossings between clk and ring_clk are not checked here; the
# sign-off crossing check covers them.
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'equiv.log'
EOF

start=$(date +%s)
status=0
(cd "$work" && "$equivalence" --config job.yaml) > "$work/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict" "$work/run.log" || tail -5 "$work/run.log"
if [ $status -ne 0 ]; then
  echo "equiv.sh: $level FAIL (exit $status) in $seconds s, log $out/run.log"
  exit 1
fi
echo "equiv.sh: $level PASS in $seconds s"
