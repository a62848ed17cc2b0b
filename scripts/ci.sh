#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# bench-ci judges release 1.3.1 with coverage and mutants, and bench-eco4-r15 release 1.5.1.
# The review proofs run in make signoff's check lanes.
steps=(
  "bench-ci"
  "misses"
  "misses-bad"
  "reset-hold"
  "eco2-compare"
  "eco2-compare-bad"
  "review-eco2-bad"
  "hold-count-proof"
  "hold-count-proof-bad"
  "bench-eco4-r15"
  "eco3-compare"
  "eco3-compare-bad"
  "gate-watch"
  "gate-watch-bad"
  "review-eco3-bad"
  "power-breakdown-bad"
  "xtalk-judge-bad"
  "crossing-order"
  "crossing-order-sim"
  "crossing-order-sim-release"
  "crossing-order-sim-eco2"
  "crossing-order-bad"
  "synth-channel"
  "place-ci-channel"
  "check-place-channel"
  "check-floorplan"
  "check-place-bad"
  "equiv-channel"
  "early-channel"
  "views-routed-channel"
  "synth-top"
  "place-top"
  "early-top"
  "checks"
  "checks-bad"
  "check-spares-ci"
  "pin-tables-check"
  "pin-tables-check-bad"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  echo "== ci step $step"
  start=$(date +%s)
  if timeout 5400 make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "   FAILED in $(( $(date +%s) - start )) s, last lines of build/ci/$step.log:"
    tail -n 30 "build/ci/$step.log" | sed 's/^/   | /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
