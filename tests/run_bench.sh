#!/usr/bin/env bash
# Builds the testbench around the RTL and runs every bench run from design.json
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/tb/bench}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
jobs=${BENCH_JOBS:-8}
patch_file=${BENCH_PATCH:-}
selected_runs=${BENCH_RUNS:-}
mkdir -p "$out"

# A patch from tests/cases turns a copy of the RTL into a faulty design, on which the
# runs named in BENCH_RUNS (separated by semicolons) must fail.
rtl=""
if [ -n "$patch_file" ]; then
  rm -rf "$out/patched"
  mkdir -p "$out/patched"
  cp -r rtl "$out/patched/"
  patch -s -p1 -d "$out/patched" < "$patch_file"
  rtl="$out/patched"
fi

# file lists from design.json; the kit's bank model writes by OR, so a
# corrected copy is made here, outside the repository
python3 - "$out" "$rtl" "$selected_runs" <<'PY'
import json, os, sys
design = json.load(open("design.json"))
bench = design["bench"]
folder, rtl, selected = sys.argv[1], sys.argv[2], sys.argv[3]
files = [os.path.join(rtl, name) if rtl else name for name in design["files"]]
models = ["macros/ram_1r1w_128x64/ram_1r1w_128x64.v", f"{folder}/fakeram7_256x256.v",
          "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/ICGx2_ASAP7_75t_SL.sv"]
with open(f"{folder}/files.f", "w") as listing:
    listing.write("\n".join(files + models + bench["files"]) + "\n")
runs = selected.split(";") if selected else bench["plusargs"]
with open(f"{folder}/runs.txt", "w") as listing:
    listing.write("\n".join(runs) + "\n")
PY
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v" > "$out/fakeram7_256x256.v"

tests/build_bench.sh sncp_tb "$out/files.f" "$out" "$jobs" \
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

# Self-test of the response checkers, not one of the design's runs. The bench holds the
# design's responses back by one more cycle, a latency of 8 that the mapper allows, where
# every checker must pass, and by two, a latency of 9, where each of the three must fail.
selftest() {
  local name=$1 want=$2 args=$3 log="$out/selftest.$1.log" verdict
  # shellcheck disable=SC2086
  "$out/obj/bench" $args "+period_ns=$period" > "$log" 2>&1 || true
  verdict=$(grep -v -E '^(FIGURE |NOTE |- )' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$want" = pass ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-16s pass\n' "$name"
  elif [ "$want" = fail ] && [ "$(grep -c 'past the 8\|over the 8' "$log")" -eq 3 ] && grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-16s pass  latency 9 failed by all three checkers\n' "$name"
  else
    failed=$((failed + 1))
    printf '%-16s FAIL  %s\n' "$name" "$verdict"
  fi
}
# The self-test and the four-state run are left out on a patched design.
if [ -z "$patch_file" ]; then
  selftest latency-8 pass "+test=align,first,reader_catch +response_delay=1"
  selftest latency-9 fail "+test=calendar,first,reader_catch +response_delay=2"

fi

# one run in the four-state simulator
if [ -z "$patch_file" ] && [ -x tools/bench_four_state.sh ]; then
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
