#!/bin/sh
set -eu

log=$1
rtl=${2:-rtl}   # a changed copy of rtl/, or a netlist
: "${SIM:?SIM must hold the simulator command}"
: "${PDK_ROOT:?PDK_ROOT is not set}"

kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ -f "$rtl" ]; then
  files=$rtl
  rtl=$(dirname "$rtl")
else
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  files=$(echo "$files" | sed "s#\(^\| \)rtl/#\1$rtl/#g")
fi
for file in $files; do
  test -f "$file" || { echo "missing source $file"; exit 1; }
done

mkdir -p "$(dirname "$log")"
status=0
$SIM +define+FUNCTIONAL +define+UNIT_DELAY= +incdir+"$rtl" \
  -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
  sim/*.v $files scripts/four_state_tb.sv > "$log" 2>&1 || status=$?

grep -E "ERROR|FOUR STATE" "$log" | head -n 8
if [ "$status" -ne 0 ] || grep -q "ERROR" "$log" || ! grep -qx "FOUR STATE PASS" "$log"; then
  echo "four-state simulation failed (simulator status $status, log $log)"
  exit 1
fi
