#!/usr/bin/env bash
# Test command of sncp: sign-off of the sources and bench, layout through detailed
# placement, equivalence, early sign-off and the floorplan check
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
start=$(date +%s)

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED"
  fi
}
skip() {
  failed=$((failed + 1))
  echo "=== $1: FAILED, not run because the layout did not reach detailed placement"
}

step "sign-off: lock, design, bench, coverage and mutants" signoff run signoff/sncp.toml --only lock,design,bench,coverage,mutants

# The layout runs through placement repair and detailed placement, which take about two
# minutes more than global placement alone, and stops on unconstrained endpoints,
# constraints that match nothing, illegal macros, unconnected supplies and a placement
# that will not route.
if make place; then
  passed=$((passed + 1))
  echo "=== layout through detailed placement: passed"
  step "equivalence of the placed netlist" make eqcheck
  step "early sign-off on the placed layout" make early
  step "floorplan check" make check
else
  failed=$((failed + 1))
  echo "=== layout through detailed placement: FAILED"
  skip "equivalence of the placed netlist"
  skip "early sign-off on the placed layout"
  skip "floorplan check"
fi
step "floorplan check on a bad floorplan" make check-fails

echo "the test command took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
