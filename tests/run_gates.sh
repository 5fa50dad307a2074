#!/usr/bin/env bash
# Clock gate enables against the work of their regions, on the RTL or on a patched copy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${GATES_OUT:-build/tb/gates}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
jobs=${GATES_JOBS:-4}
patch_file=${GATES_PATCH:-}
mkdir -p "$out"

# A patch from tests/cases turns a copy of the RTL into a faulty design, on
# which the check must fail.
rtl=""
if [ -n "$patch_file" ]; then
  rm -rf "$out/patched"
  mkdir -p "$out/patched"
  cp -r rtl "$out/patched/"
  patch -s -p1 -d "$out/patched" < "$patch_file"
  rtl="$out/patched"
fi

# the design, the kit's models and the main bench, with the gate bench on top
python3 - "$out" "$rtl" <<'PY'
import json, os, sys
design = json.load(open("design.json"))
folder, rtl = sys.argv[1], sys.argv[2]
files = [os.path.join(rtl, name) if rtl and name.startswith("rtl/") else name for name in design["files"]]
models = ["macros/ram_1r1w_128x64/ram_1r1w_128x64.v", f"{folder}/fakeram7_256x256.v",
          "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/ICGx2_ASAP7_75t_SL.sv"]
bench = design["bench"]["files"] + ["tests/gates/sncp_gate_tb.sv"]
with open(f"{folder}/files.f", "w") as listing:
    listing.write("\n".join(files + models + bench) + "\n")
PY
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v" > "$out/fakeram7_256x256.v"

tests/build_bench.sh sncp_gate_tb "$out/files.f" "$out" "$jobs" \
  || { tail -20 "$out/build.log"; echo "the gate bench does not build"; exit 1; }

# The gate scenarios hold the rules. The workload run only adds the share of cycles
# in which each regional gate is open, over its measured window.
# A failing run stops without the simulator's report, so the shell times each run.
failed=0
total=0
TIMEFORMAT='%3U'
for args in "+test=gates_idle,gates_one" "+test=workload"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  seconds=$( { time "$out/obj/bench" "$args" "+period_ns=$period" > "$log" 2>&1; } 2>&1 ) || true
  total=$(python3 -c "print(round($total + $seconds, 2))")
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    printf '%-28s pass  %6s s\n' "$name" "$seconds"
  else
    failed=1
    printf '%-28s FAIL  %6s s  %s\n' "$name" "$seconds" "$(grep -m1 -E '^ERROR' "$log" || tail -1 "$log")"
  fi
  sed -n "s/^FIGURE \(gate_open_.*\)/  \1/p" "$log"
done
echo "CPU time $total s"

[ "$failed" -eq 0 ]
