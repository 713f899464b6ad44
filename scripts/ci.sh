#!/usr/bin/env bash
# Landing checks
set -u -o pipefail

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - started)) s"
  fi
}

# require a verdict line from signoff
signoff_step() {
  local log=build/ci/$1.log
  shift
  mkdir -p build/ci
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

step "reference model tests" python3 -m pytest -q model
step "no unknown output after reset or under traffic" make xcheck
step "unknown check fails on bad inputs" make xcheck-selftest
step "receive clock stops in event order" make front-end-order
step "event-order check fails on bad inputs" make front-end-order-selftest
step "stop/restart check fails on bad inputs" make stop-restart-selftest
step "signoff lock, design, bench, coverage, mutants" signoff_step function run signoff/naos_ppe.toml -j 8 --only lock,design,bench,coverage,mutants
step "refusal count assertion fails on bad patches" make refusal-assert-selftest
step "refusal run fails on the 1.0 RTL" make refusal-run-selftest
step "flow through global placement" make ci-flow
step "signoff early on the placed database" signoff_step early run signoff/naos_ppe.toml -j 8 --early build/flow/3_5_place_dp.odb
step "floorplan and scan targets" make check-floorplan
step "floorplan check fails on a bad input" make check-floorplan-selftest
step "placement checks fail on bad inputs" make place-check-selftest
step "GDS antenna check fails on a bad input" make antenna-gds-selftest
step "hold cell check fails on a bad input" make hold-cells-selftest HOLD_ODB=build/flow/3_5_place_dp.odb HOLD_SPEF=placement

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
