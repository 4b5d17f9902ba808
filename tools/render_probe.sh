#!/bin/bash
set -e -o pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"

threads=${THREADS:-4}
simulator=${SIMULATOR:-poppy}
out=build/probes

if [ $# -eq 0 ]; then
  echo "usage: tools/render_probe.sh SET [SET...]" >&2
  exit 2
fi

python3 tests/render_probe.py --out "$out" "$@"
mkdir -p "$out"
python3 scripts/cell_models.py "$out/cells.v"

status=0
for set in "$@"; do
  folder=$out/$set

  # the design at the set's sizing parameter, run from the set's folder so that the bench finds its cases
  {
    echo "$repository/$folder/rast_pkg.sv"
    python3 scripts/design_files.py design.json rtl | grep -v '^rtl/rast_pkg.sv$' | sed "s|^|$repository/|"
    ls tb/models/*.sv | sed "s|^|$repository/|"
    echo "$repository/$out/cells.v"
    echo "$repository/tb/lorcha_rast_tb.sv"
  } > "$folder/files.f"

  summary=$folder/summary.txt
  echo "probe R lanes input_words render_count one_word_twice decider_wait_cycles" > "$summary"
  while read -r name rows lanes words count doubled; do
    log=$folder/$name.log
    result=0
    (cd "$folder" && "$simulator" sim -f files.f --top lorcha_rast_tb --seed 1 \
      --threads "$threads" --build-threads "$threads" +test="$name") > "$log" 2>&1 || result=$?
    waits=$(sed -n 's/^FIGURE decider_wait_cycles \([0-9]*\)$/\1/p' "$log")
    if [ $result -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || [ -z "$waits" ]; then
      echo "render_probe.sh: $name failed, log $log" >&2
      waits=FAIL
      status=1
    fi
    echo "$name $rows $lanes $words $count $doubled $waits" >> "$summary"
  done < "$folder/probes.txt"
  column -t "$summary"
done
exit $status
