#!/usr/bin/env bash
# Builds the bench of port-level edge cases and runs its cases from signoff/sncp.toml
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${NARROW_OUT:-build/tb/narrow}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
jobs=${NARROW_JOBS:-4}
patch_file=${NARROW_PATCH:-}
mkdir -p "$out"

# A patch from tests/cases turns a copy of the RTL into a faulty design, on
# which some case must fail.
rtl=""
if [ -n "$patch_file" ]; then
  rm -rf "$out/patched"
  mkdir -p "$out/patched"
  cp -r rtl "$out/patched/"
  patch -s -p1 -d "$out/patched" < "$patch_file"
  rtl="$out/patched"
fi

python3 - "$out" "$rtl" <<'PY'
import json, os, re, sys
folder, rtl = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
files = [os.path.join(rtl, name) if rtl else name for name in design["files"]]
models = ["macros/ram_1r1w_128x64/ram_1r1w_128x64.v", f"{folder}/fakeram7_256x256.v",
          "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/ICGx2_ASAP7_75t_SL.sv"]
config = open("signoff/sncp.toml").read()
block = config[config.index('top = "sncp_narrow_tb"'):]
block = block[:block.index("\n\n")]
bench = json.loads(re.search(r"^files = (\[.*\])$", block, re.M).group(1))
runs = json.loads(re.search(r"^plusargs = (\[.*\])$", block, re.M).group(1))
with open(f"{folder}/files.f", "w") as listing:
    listing.write("\n".join(files + models + bench) + "\n")
with open(f"{folder}/runs.txt", "w") as listing:
    listing.write("\n".join(runs) + "\n")
PY
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v" > "$out/fakeram7_256x256.v"

# The RTL's own assertions are compiled in, since the sign-off bench leaves them out.
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module sncp_narrow_tb -o narrow -Mdir "$out/obj" \
  --output-groups "$jobs" --output-split-cfuncs 1000 -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "the edge case bench does not build"; exit 1; }

failed=0
while read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | tr -d '+')
  log="$out/run.$name.log"
  status=0
  "$out/obj/narrow" $args "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  verdict=$(grep -v -E '^(NOTE |- )' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
    printf '%-24s pass  %6s s\n' "$name" "${seconds:-?}"
  else
    failed=1
    printf '%-24s FAIL  %6s s  %s\n' "$name" "${seconds:-?}" "$(grep -m1 -E '^ERROR|%Error' "$log" || tail -1 "$log")"
  fi
done < "$out/runs.txt"
[ "$failed" -eq 0 ]
