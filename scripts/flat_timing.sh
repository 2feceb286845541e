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

# JOINED SPEF
# Each net across a bank pin has a part in each SPEF, and the timer would annotate only the part
# that holds its driver. The two SPEFs are written as one, with such nets joined at the bank pins.
flat_spef=$out_dir/joined_${mode}_$corner.spef
if ! python3 scripts/join_spef.py "$top_netlist" "$bank_copy.v" "$top_spef" "$bank_copy.spef" "$flat_spef" \
    > "$out_dir/join_${mode}_$corner.log" 2>&1; then
  cat "$out_dir/join_${mode}_$corner.log"
  echo "flat timing: the two SPEFs could not be joined, see $out_dir/join_${mode}_$corner.log"
  exit 1
fi

# TIMING
# One corner a session. FLAT_CLOCKS=ideal times netlists that have no clock tree yet.
status=0
FLAT_LABEL="$mode $corner" FLAT_LIBERTY="$*" FLAT_TOP_NETLIST=$top_netlist FLAT_BANK_NETLIST=$bank_copy.v \
  FLAT_SPEF=$flat_spef FLAT_SDC=$sdc FLAT_CLOCKS=${FLAT_CLOCKS:-propagated} \
  timeout 1800 sta -threads 1 -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1 || status=$?

# LOG
# A port that does not link, a cell without a model, or a SPEF or SDC name that matches nothing would
# time a broken or bare netlist, so each fails here, as does a SPEF node on a net it is not part of.
# Tap cells have no Liberty view and become empty black boxes, which is harmless.
faults=$(grep -E "^Error|port .* not found|Creating black box|spef line .* not (found|connected)" "$log" \
  | grep -v "module TAPCELL_" || true)
if [ -n "$faults" ]; then
  echo "$faults" | head -10
  echo "flat timing: the netlists did not link cleanly, see $log"
  exit 1
fi
result=$(grep -E "^flat timing [a-z]+ [A-Z]+: setup " "$log" || true)
if [ "$status" -ne 0 ] || [ -z "$result" ]; then
  tail -5 "$log"
  echo "flat timing: sta stopped with status $status, see $log"
  exit 1
fi

# PLACEMENTS
# Each placement and the top need a row with a setup and a hold figure. A row that is missing,
# short or unreadable fails the session, as a negative figure does.
table=$(sed -n '/^slack by placement, /,/^flat timing [a-z]* [A-Z]*: setup /p' "$log" | sed '$d')
faults=0
rows=0
for placement in u_bank0 u_bank1 u_bank2 u_bank3 top; do
  kinds="own in out"
  [ "$placement" = top ] && kinds=own
  for paths in $kinds; do
    rows=$((rows + 1))
    line=$(grep -E "^$placement +$paths " <<< "$table" || true)
    if ! [[ $line =~ ^$placement\ +$paths\ +(-?[0-9]+\.[0-9])\ +(-?[0-9]+\.[0-9])$ ]]; then
      echo "flat timing: no setup and hold figures for $placement $paths"
      faults=$((faults + 1))
      continue
    fi
    for slack in "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}"; do
      if [[ $slack == -* ]]; then
        faults=$((faults + 1))
      fi
    done
  done
done
if [ "$(grep -cE "^(u_bank[0-3]|top) " <<< "$table")" -ne "$rows" ]; then
  echo "flat timing: the placement table does not hold $rows rows"
  faults=$((faults + 1))
fi

# PARASITIC ANNOTATION
# Every driver must have its whole net annotated. A driver without parasitics passes only if its
# net has no load, which the session checks and reports otherwise.
partial=$(sed -nE 's/^Found ([0-9]+) partially unannotated drivers\.$/\1/p' "$log")
unannotated=$(sed -nE 's/^Found ([0-9]+) unannotated drivers\.$/\1/p' "$log")
if [ -z "$partial" ] || [ -z "$unannotated" ]; then
  echo "flat timing: no parasitic annotation report in $log"
  faults=$((faults + 1))
elif [ "$partial" -ne 0 ]; then
  echo "flat timing: $partial drivers have only part of their net annotated"
  faults=$((faults + 1))
fi
loaded=$(grep -cE "^flat timing: unannotated driver " "$log" || true)
if [ "$loaded" -ne 0 ]; then
  echo "flat timing: $loaded of $unannotated unannotated drivers have loads or were not found"
  faults=$((faults + 1))
fi

grep "^flat timing: " "$log" || true
printf '%s\n%s\n' "$table" "$result"
if [ "$faults" -ne 0 ]; then
  echo "flat timing: $faults negative, missing, unreadable or unannotated figures"
fi
[[ $result == *PASS ]] && [ "$faults" -eq 0 ]
