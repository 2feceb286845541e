#!/usr/bin/env bash
# Rebuilds both levels to GDS from the checkout, signs them off and runs the project's own checks.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# BANK
step bank_final make bank-final
step bank_signoff make bank-signoff

# TOP, ON THE ROUTED BANK'S VIEWS
step bank_views make bank-views
step top_final make top-final
step top_signoff make top-signoff

# OWN CHECKS
step reset_check make check-reset
step scan_bank make check-scan-bank
step scan_top make check-scan-top
step size_bank make check-size-bank
step size_top make check-size-top
step flat_timing make check-flat-timing

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "release: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
