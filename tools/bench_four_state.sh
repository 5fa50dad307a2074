#!/usr/bin/env bash
# Runs one bench run in Poppy, four-state: bench_four_state.sh FILES.f FOLDER
set -euo pipefail
files=$1
folder=$2
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
poppy sim -f "$files" --cache "$folder/poppy" --top sncp_tb --timescale 1ns/1ps --seed 1 +test=reset "+period_ns=$period"
