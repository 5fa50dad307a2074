#!/usr/bin/env bash
# Builds a bench with Verilator: build_bench.sh TOP FILES.f FOLDER [JOBS]
set -euo pipefail

top=$1
files=$2
out=$3
jobs=${4:-4}
rm -rf "$out/obj"
mkdir -p "$out"

verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Itb --x-initial unique --x-assign unique --top-module "$top" --prefix Vbench -o bench -Mdir "$out/obj" \
  --output-groups "$jobs" --output-split-cfuncs 1000 -f "$files" > "$out/build.log" 2>&1

# The bench's initial block becomes one function of about 175,000 lines, which the
# compiler takes half an hour over at -O1, so that file alone is compiled at -O0.
largest=$(ls -S "$out"/obj/Vbench___024root__*.cpp | head -1)
largest=$(basename "${largest%.cpp}")
others=$(cd "$out/obj" && ls Vbench*.cpp | sed 's/\.cpp$//' | grep -v -x "$largest" | sed 's/$/.o/')
make -s -C "$out/obj" -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 Vbench__pch.h.fast.gch Vbench__pch.h.slow.gch \
  >> "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk OPT_FAST=-O0 OPT_GLOBAL=-O1 VK_PCH_I_FAST= "$largest.o" >> "$out/build.log" 2>&1 &
# shellcheck disable=SC2086
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 $others >> "$out/build.log" 2>&1
wait $!
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1
