#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 8 ]; then
  echo "usage: $0 MODE CORNER TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC LIBERTY..."
  exit 1
fi
mode=$1
corner=$2
top_netlist=$3
bank_netlist=$4
top_spef=$5
bank_spef=$6
sdc=$7
shift 7

for tool in sta python3 timeout; do
  command -v "$tool" > /dev/null || { echo "flat timing: missing tool $tool"; exit 1; }
done
for file in "$top_netlist" "$bank_netlist" "$top_spef" "$bank_spef" "$sdc" "$@"; do
  [ -f "$file" ] || { echo "flat timing: no file $file"; exit 1; }
done
out_dir=${FLAT_DIR:-build/checks/flat}
mkdir -p "$out_dir"
log=$out_dir/${mode}_$corner.log

# BANK NETLIST AND SPEF
# The bank's netlist and SPEF have a port for each bit (fill_data\[0\]), while the top connects
# its buses, so both are copied with vector ports.
bank_copy=$out_dir/bank_vectors_${mode}_$corner
python3 scripts/bus_ports.py "$bank_netlist" "$bank_copy.v" "$bank_spef" "$bank_copy.spef"

# TIMING
# One corner a session. FLAT_CLOCKS=ideal times netlists that have no clock tree yet.
status=0
FLAT_LABEL="$mode $corner" FLAT_LIBERTY="$*" FLAT_TOP_NETLIST=$top_netlist FLAT_BANK_NETLIST=$bank_copy.v \
  FLAT_TOP_SPEF=$top_spef FLAT_BANK_SPEF=$bank_copy.spef FLAT_SDC=$sdc FLAT_CLOCKS=${FLAT_CLOCKS:-propagated} \
  timeout 1800 sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1 || status=$?

# LOG
# A port that does not link, a cell without a model, or a SPEF or SDC name that matches nothing would
# time a broken or bare netlist, so each fails here. Tap cells have no Liberty view and become empty
# black boxes, which is harmless.
faults=$(grep -E "^Error|port .* not found|Creating black box|spef line .* not found" "$log" | grep -v "module TAPCELL_" || true)
if [ -n "$faults" ]; then
  echo "$faults" | head -10
  echo "flat timing: the netlists did not link cleanly, see $log"
  exit 1
fi
result=$(grep "^flat timing " "$log" || true)
if [ "$status" -ne 0 ] || [ -z "$result" ]; then
  tail -5 "$log"
  echo "flat timing: sta stopped with status $status, see $log"
  exit 1
fi
echo "$result"
[[ $result == *PASS ]]
