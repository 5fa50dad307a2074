#!/usr/bin/env bash
# Gate activity of the workload and of the workload with one ODU provisioned
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${GATES_OUT:-build/tb/gates}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
jobs=${GATES_JOBS:-3}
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

python3 - "$out" "$rtl" <<'PY'
import json, os, sys
design = json.load(open("design.json"))
folder, rtl = sys.argv[1], sys.argv[2]
files = [os.path.join(rtl, name) if rtl else name for name in design["files"]]
models = ["macros/ram_1r1w_128x64/ram_1r1w_128x64.v", f"{folder}/fakeram7_256x256.v",
          "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/ICGx2_ASAP7_75t_SL.sv"]
bench = design["bench"]["files"] + ["tests/gates/sncp_gate_activity_tb.sv"]
with open(f"{folder}/files.f", "w") as listing:
    listing.write("\n".join(files + models + bench) + "\n")
PY
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v" > "$out/fakeram7_256x256.v"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module sncp_gate_activity_tb -o gates -Mdir "$out/obj" \
  --output-groups "$jobs" --output-split-cfuncs 1000 -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "the gate activity bench does not build"; exit 1; }

# The one-ODU run holds the bound; the full workload is printed for comparison.
failed=0
for test in gates workload; do
  log="$out/run.$test.log"
  status=0
  "$out/obj/gates" "+test=$test" "+period_ns=$period" > "$log" 2>&1 || status=$?
  verdict=$(grep -v -E '^(FIGURE |NOTE |- )' "$log" | grep -v '^\s*$' | tail -1 || true)
  figures=$(grep -c '^FIGURE gate_open_' "$log" || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$figures" -eq 12 ] \
      && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
    echo "$test pass"
  else
    failed=1
    echo "$test FAIL  $(grep -m1 -E '%Error|^ERROR' "$log" || tail -1 "$log")"
  fi
  sed -n "s/^FIGURE \(gate_open_.*\)/  \1/p" "$log"
done

[ "$failed" -eq 0 ]
