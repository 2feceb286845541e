#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR TOP_MODULE:NETLIST:CHAIN_LIST [BLOCK_MODULE:NETLIST:CHAIN_LIST ...]"
  exit 1
fi
out_dir=$1
shift

for tool in openroad yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "scan shift: missing tool $tool"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "scan shift: FLOW_HOME is not set"; exit 1; }
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out_dir/bused"

# NETLISTS
# A database is written out as Verilog first.
top=""
blocks=()
block_netlists=()
trace_args=()
for level in "$@"; do
  IFS=: read -r module netlist chains <<< "$level"
  for file in "$netlist" "$chains"; do
    [ -f "$file" ] || { echo "scan shift: no file $file"; exit 1; }
  done
  if [[ $netlist == *.odb ]]; then
    echo "read_db $netlist" > "$out_dir/write_$module.tcl"
    echo "write_verilog $out_dir/$module.v" >> "$out_dir/write_$module.tcl"
    timeout 300 openroad -threads 1 -no_init -exit "$out_dir/write_$module.tcl" > "$out_dir/write_$module.log" 2>&1 \
      || { tail -5 "$out_dir/write_$module.log"; echo "scan shift: could not write the netlist of $netlist"; exit 1; }
    netlist=$out_dir/$module.v
  fi
  if [ -z "$top" ]; then
    top=$module
    top_netlist=$netlist
  else
    blocks+=("$module")
    block_netlists+=("$netlist")
  fi
  trace_args+=(--netlist "$netlist" --chains "$module=$chains")
done

# CELL MODELS
# Cell functions come from the kit's Liberty, which has no function for the clock gate, so that
# model is the project's own, copied to each Vt name.
cells=$out_dir/cells
mkdir -p "$cells"
libraries=()
for vt in LVT SLVT RVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    [ -f "$lib_dir/asap7sc7p5t_$group" ] || { echo "scan shift: no Liberty $group"; exit 1; }
    libraries+=("read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group;")
  done
done
timeout 300 yosys -q -p "${libraries[*]} write_verilog -noattr $cells/asap7_cells.v" > "$cells/yosys.log" 2>&1 \
  || { tail -5 "$cells/yosys.log"; echo "scan shift: cell models failed"; exit 1; }
: > "$cells/clock_gates.v"
for suffix in L SL R; do
  sed "s/_75t_L\b/_75t_$suffix/" scripts/clock_gate_model.v >> "$cells/clock_gates.v"
done

# CHAIN TRACE
# A failed trace is reported after the simulation, which runs on regardless.
trace_status=0
python3 scripts/scan_trace.py --top "$top" "${trace_args[@]}" \
  --bench "$out_dir/scan_dut.svh" \
  --models "$cells/asap7_cells.v" --models "$cells/clock_gates.v" --models scripts/scan_macro_stubs.v \
  --stubs "$cells/physical_stubs.v" > "$out_dir/trace.log" 2>&1 || trace_status=$?
cat "$out_dir/trace.log"
[ -f "$out_dir/scan_dut.svh" ] || { echo "scan shift: the trace wrote no testbench header"; exit 1; }

# SHIFT SIMULATION
# A block's netlist has a port for each bit, but the level above connects its buses, so each block
# is read from a copy with vector ports.
sources=("$top_netlist")
for index in "${!blocks[@]}"; do
  python3 scripts/bus_ports.py "${block_netlists[$index]}" "$out_dir/bused/${blocks[$index]}.v"
  sources+=("$out_dir/bused/${blocks[$index]}.v")
done
iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb -I "$out_dir" \
  "${sources[@]}" "$cells/asap7_cells.v" "$cells/clock_gates.v" "$cells/physical_stubs.v" \
  scripts/scan_macro_stubs.v scripts/scan_shift_tb.sv > "$out_dir/compile.log" 2>&1 \
  || { tail -20 "$out_dir/compile.log"; echo "scan shift: compile failed"; exit 1; }
sim_status=0
timeout 900 vvp -n "$out_dir/scan_shift.vvp" > "$out_dir/run.log" 2>&1 || sim_status=$?
grep -v '\$finish called' "$out_dir/run.log"

if [ "$sim_status" -ne 0 ]; then
  echo "scan shift: simulation stopped with status $sim_status"
  exit 1
fi
if [ "$trace_status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS$" "$out_dir/run.log"; then
  exit 1
fi
