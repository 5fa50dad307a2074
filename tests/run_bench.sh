#!/usr/bin/env bash
# Builds the testbench around the RTL and runs every bench run from design.json
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/tb/bench}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
jobs=${BENCH_JOBS:-8}
mkdir -p "$out"

# file lists from design.json; the kit's bank model writes by OR, so a
# corrected copy is made here, outside the repository
python3 - "$out" <<'PY'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
folder = sys.argv[1]
models = ["macros/ram_1r1w_128x64/ram_1r1w_128x64.v", f"{folder}/fakeram7_256x256.v",
          "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/ICGx2_ASAP7_75t_SL.sv"]
with open(f"{folder}/files.f", "w") as files:
    files.write("\n".join(design["files"] + models + bench["files"]) + "\n")
with open(f"{folder}/runs.txt", "w") as runs:
    runs.write("\n".join(bench["plusargs"]) + "\n")
PY
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v" > "$out/fakeram7_256x256.v"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module sncp_tb -o bench -Mdir "$out/obj" \
  --output-groups "$jobs" --output-split-cfuncs 1000 -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "the bench does not build"; exit 1; }

# runs side by side, at most $jobs at a time
pids=()
names=()
while read -r args; do
  [ -n "$args" ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  names+=("$name")
  # shellcheck disable=SC2086
  "$out/obj/bench" $args "+period_ns=$period" > "$out/run.$name.log" 2>&1 &
  pids+=($!)
done < "$out/runs.txt"

failed=0
passed=0
total=0
for i in "${!pids[@]}"; do
  wait "${pids[$i]}" || true
  log="$out/run.${names[$i]}.log"
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(python3 -c "print(round($total + ${seconds:-0}, 2))")
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-16s pass  %6s s\n' "${names[$i]}" "${seconds:-?}"
  else
    failed=$((failed + 1))
    printf '%-16s FAIL  %6s s  %s\n' "${names[$i]}" "${seconds:-?}" "$(grep -m1 '^ERROR' "$log" || tail -1 "$log")"
  fi
  grep '^FIGURE' "$log" || true
done
echo "run time $total s"

# one run in the four-state simulator
if [ -x tools/bench_four_state.sh ]; then
  if tools/bench_four_state.sh "$out/files.f" "$out" > "$out/four_state.log" 2>&1 \
      && grep -q '^BENCH PASS' "$out/four_state.log"; then
    passed=$((passed + 1))
    echo "four-state      pass"
  else
    failed=$((failed + 1))
    echo "four-state      FAIL  $(grep -m1 -E '^ERROR|Error' "$out/four_state.log" || tail -1 "$out/four_state.log")"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
