#!/usr/bin/env bash
# Test command of sncp, which .ci/run runs through make test
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
start=$(date +%s)

# Thread shares of 15 cores
# The sign-off of the sources takes 7 and the layout 6, of which placement keeps about two
# busy. Once placement is done, the early sign-off runs its six single-threaded timing
# sessions in the layout's share, and equivalence (8 threads, set in its job file) takes
# about half a minute beside them. The early sign-off is the longest step, so the sources'
# share stays below what would slow its timing sessions.
SOURCES_JOBS=${SOURCES_JOBS:-7}
LAYOUT_THREADS=${LAYOUT_THREADS:-6}
EARLY_JOBS=${EARLY_JOBS:-6}

logs=build/test
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
declare -A pids titles begun

seconds() { echo $(( $(date +%s) - $1 )); }

# Each step runs in the background with its output in build/test/NAME.log.
launch() {
  local name=$1 title=$2
  shift 2
  titles[$name]=$title
  begun[$name]=$(date +%s)
  { "$@" > "$logs/$name.log" 2>&1; status=$?; date +%s > "$logs/$name.end"; exit "$status"; } &
  pids[$name]=$!
  echo "--- $title: started at $(seconds "$start") s"
}

# Waits for a step, prints its output and counts it. A step that was killed or could not
# start ends with a non-zero status and fails like any other.
finish() {
  local name=$1 status
  wait "${pids[$name]}"
  status=$?
  local took=$(( $(cat "$logs/$name.end" 2>/dev/null || date +%s) - ${begun[$name]} ))
  echo "=== ${titles[$name]}"
  cat "$logs/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${titles[$name]}: passed in $took s"
  else
    failed=$((failed + 1))
    echo "=== ${titles[$name]}: FAILED (exit $status) after $took s"
  fi
  return "$status"
}

skip() {
  failed=$((failed + 1))
  echo "=== $1: FAILED, not run because the layout did not reach detailed placement"
}

# The bad-floorplan check logs into build/flow, which must exist before it starts, because
# its make target takes a failed redirection for the expected failure.
mkdir -p build/flow

launch sources "sign-off: lock, design, bench, coverage and mutants" \
  signoff run signoff/sncp.toml --only lock,design,bench,coverage,mutants -j "$SOURCES_JOBS"
launch check_bad "floorplan check on a bad floorplan" make check-fails THREADS=1

# The layout runs through placement repair and detailed placement, which take about two
# minutes more than global placement alone, and stops on unconstrained endpoints,
# constraints that match nothing, illegal macros, unconnected supplies and a placement
# that will not route.
launch layout "layout through detailed placement" make place THREADS="$LAYOUT_THREADS"

# The steps on the placed layout are told not to remake it (-o), so that their makes run
# no stage or content stamp of the layout while the others read it.
placed=build/flow/orfs/results/asap7/sncp/base/3_5_place_dp
if finish layout; then
  launch eqcheck "equivalence of the placed netlist" make -o "$placed.def" eqcheck
  launch early "early sign-off on the placed layout" \
    signoff run signoff/sncp.toml --early "$placed.def" -j "$EARLY_JOBS"
  launch check "floorplan check" make -o "$placed.def" check THREADS=1
  launch links "signals between units" make unit-links
  finish links
  finish eqcheck
  finish check
  finish early
else
  skip "equivalence of the placed netlist"
  skip "early sign-off on the placed layout"
  skip "floorplan check"
  skip "signals between units"
fi
finish check_bad
finish sources

echo "the test command took $(seconds "$start") s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
