#!/bin/sh
set -eu

netlist=$1
report=$2        # chain lengths from the scan stitch
log=$3
change=${4:-0}   # added to the expected length of chain 0, so the run must fail
: "${SIM:?SIM must hold the simulator command}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
test -f "$netlist" || { echo "no netlist $netlist"; exit 1; }
test -f "$report" || { echo "no chain report $report"; exit 1; }

# CHAIN LENGTHS
lengths=$(awk '$1 == "chain" && $3 == "length" { print "+length" $2 "=" $4 }' "$report")
count=$(echo "$lengths" | grep -c "^+length" || true)
if [ "$count" -ne 8 ]; then
  echo "$report gives $count chain lengths, expected 8"
  exit 1
fi
if [ "$change" -ne 0 ]; then
  length0=$(echo "$lengths" | sed -n 's/^+length0=//p')
  lengths=$(echo "$lengths" | sed "s/^+length0=.*/+length0=$((length0 + change))/")
fi

# SHIFT
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$(dirname "$log")"
status=0
$SIM +define+FUNCTIONAL +define+UNIT_DELAY= \
  -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
  sim/*.v "$netlist" scripts/scan_shift_tb.sv $lengths > "$log" 2>&1 || status=$?

grep -E "^chain|ERROR|SCAN SHIFT" "$log" | head -n 24
if [ "$status" -ne 0 ] || grep -q "ERROR" "$log" || ! grep -qx "SCAN SHIFT PASS" "$log"; then
  echo "scan shift failed on $netlist (simulator status $status, log $log)"
  exit 1
fi
