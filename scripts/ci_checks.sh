#!/usr/bin/env bash
# Runs the landing checks one after another and counts them.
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

# FUNCTION AND LOCK
step bank_function signoff run signoff/texel_bank.toml --only ${BANK_GROUPS:-lock,design,bench,coverage,mutants}
step top_function signoff run signoff/texel_cache.toml --only ${TOP_GROUPS:-lock,design,bench,coverage,mutants}

# FOUR-STATE RESET, AND THE SAME CHECK SEEN TO FAIL ON A BROKEN COPY
step reset_check make check-reset
step reset_check_negative make check-reset-negative

# STALE L2 ANSWER ACROSS A CORE RESET, SEEN TO FAIL THE BENCH'S FILL PORT CHECK
step stale_fill_negative make check-stale-fill-negative

# REFERENCE MODEL
step reference_model python3 -m pytest -q model

# BANK THROUGH PLACEMENT, FLOORPLAN AND SCAN RULES, EARLY SIGN-OFF
step bank_flow make bank-ci

# TOP SYNTHESIS AND ITS CONSTRAINTS
step top_synth make top-synth
step top_early signoff run signoff/texel_cache.toml --early build/texel_cache/synth.v

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
