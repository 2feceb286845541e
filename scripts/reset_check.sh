#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/reset}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "reset check: missing tool $tool"; exit 1; }
done
shopt -s nullglob
sources=("$rtl_dir"/*.sv "$rtl_dir"/macros/*.sv)
if [ ! -f "$rtl_dir/texel_cache.sv" ] || [ ! -f "$rtl_dir/macros/fakeram7_64x256.sv" ]; then
  echo "reset check: no texel_cache RTL in $rtl_dir"
  exit 1
fi
mkdir -p "$out_dir"

# COMPILE
# Icarus warns that constant selects in always_comb make the block sensitive to the whole vector.
# That costs speed only, so those lines are dropped from the log shown.
iverilog -g2012 -o "$out_dir/reset_check.vvp" -s reset_check_tb \
  "${sources[@]}" scripts/clock_gate_model.v scripts/reset_check_tb.sv > "$out_dir/compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$out_dir/compile.log"; echo "reset check: compile failed"; exit 1; }

# RUN
status=0
(cd "$out_dir" && timeout 60 vvp -n reset_check.vvp) > "$out_dir/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$out_dir/run.log"
if [ "$status" -ne 0 ]; then
  echo "reset check: simulation stopped with status $status"
  exit 1
fi
if ! grep -q "^RESET CHECK PASS$" "$out_dir/run.log" || grep -q "^ERROR\|FAIL" "$out_dir/run.log"; then
  exit 1
fi
