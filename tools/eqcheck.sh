#!/bin/bash
set -euo pipefail

if [ $# -lt 6 ] || [ -z "${TOP:-}" ] || [ -z "${CLOCKS:-}" ]; then
  echo "usage: TOP=NAME CLOCKS='PORT...' tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR TECH_DIR THREADS SOURCES..." >&2
  exit 2
fi

netlist=$(realpath "$1")
stages=$(realpath "$2")
tech=$(realpath "$4")
mkdir -p "$3"
work=$(realpath "$3")
threads=$5
shift 5
sources=("$@")

# The checker refuses inputs in its own folder and paths through links,
# so everything is copied one folder below the real working folder.
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

slow_lib=$(sed -n 's/^set slow_lib //p' "$tech/kit.tcl")
sram_libs=$(sed -n 's/^set sram_libs {\(.*\)}/\1/p' "$tech/kit.tcl")
libraries=("$slow_lib" $sram_libs)
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

# REFERENCE
# Scan outputs are driven only once the chains are stitched, so they are
# taken off both sides. The scan enable is held low in the job.
gatesyn ref --top "$TOP" "${library_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" --threads "$threads" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log" >&2; exit 1; }

# An x of the reference must not reach a compared point, since the job
# keeps golden_x at free. The findings are listed for a failing run.
grep -E '^(x|z|undriven|full_case|parallel_case|latch)\b' "$work/in/ref.findings" > "$work/findings.txt" || true

# CANDIDATE
# The port scan_out becomes an unread wire of the copy.
awk -v top="$TOP" '
  !done && $0 ~ "^module +" top " *\\(" { header = 1; text = "" }
  header {
    text = text $0 "\n"
    if ($0 ~ /\);/) {
      gsub(/[ \t]*scan_out[ \t]*,[ \t]*\n?/, "", text)
      gsub(/,[ \t\n]*scan_out[ \t]*\)/, ")", text)
      printf "%s", text
      header = 0
      done = 1
    }
    next
  }
  /^ *output +(\[[0-9]+:0\] +)?scan_out *;/ { sub(/output/, "wire") }
  { print }
' "$netlist" > "$work/in/net.v"
header=$(awk -v top="$TOP" '$0 ~ "^module +" top " *\\(" { on = 1 } on { print } on && /\);/ { exit }' "$work/in/net.v")
if grep -q 'scan_out' <<< "$header" || grep -Eq '^ *output +(\[[0-9]+:0\] +)?scan_out *;' "$work/in/net.v"; then
  echo "eqcheck: could not take scan_out off the candidate netlist" >&2
  exit 1
fi

# JOB
quoted=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $CLOCKS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 2400
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only a proof passes: a difference (1) and no answer (2) both fail.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  if [ -s findings.txt ]; then
    echo "eqcheck: the reference holds values that the RTL leaves open:" >&2
    head -n 10 findings.txt >&2
  fi
  echo "eqcheck: exit $status, see $work/run.log" >&2
  exit 1
fi
