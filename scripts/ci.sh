#!/usr/bin/env bash
# =========================================================================
#  ci.sh                              checks run on every landing
# =========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  bench
  synth
  check-withdrawn
  flow-check
  equiv-placed
  early
  xcheck
  scan-shift
)

passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  echo "=== ci: make $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== ci: $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== ci: $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

if (( failed > 0 )); then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
(( failed == 0 ))
