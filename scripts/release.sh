#!/usr/bin/env bash
# Rebuilds both levels in A0 and B0 from the checkout, signs them off, runs the project's own checks and writes the hand-off views.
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

# LAYOUT
# The top is built on the routed bank's views before the bank is signed off, which is the longer wait.
step bank_final make bank-final
step bank_views make bank-views
step top_final make top-final

# B0
# Each level's B0 is an ECO on its A0 database, so it follows A0, and the top's takes the bank's B0 views.
step bank_b0 make bank-b0
step bank_b0_views make bank-b0-views
step top_b0 make top-b0

# SIGN-OFF
# The top's levels check reads the bank's run, so the bank goes first.
step bank_signoff make bank-signoff
step bank_b0_signoff make bank-b0-signoff
step top_signoff make top-signoff
step top_b0_signoff make top-b0-signoff

# OWN CHECKS
step reset_check make check-reset
step scan_bank make check-scan-bank
step bank_b0_checks make bank-b0-checks
step scan_top make check-scan-top
step size_bank make check-size-bank
step size_top make check-size-top
step flat_timing make check-flat-timing
step channels make check-channels
step top_b0_checks make top-b0-checks
step flat_timing_b0 make check-flat-timing-b0

# HAND-OFF VIEWS
step views make views

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "release: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
