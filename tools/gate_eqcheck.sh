#!/bin/bash
set -euo pipefail

if [ $# -lt 7 ]; then
  echo "usage: tools/gate_eqcheck.sh UNIT WORK_DIR TECH_DIR THREADS SDC OLD_DIR SOURCES..." >&2
  exit 2
fi
unit=$1
mkdir -p "$2"
work=$(realpath "$2")
tech=$(realpath "$3")
threads=$4
sdc=$(realpath "$5")
old_dir=$(realpath "$6")
shift 6
sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done

# The checker refuses inputs in its own folder and paths through links.
rm -rf "$work/in" "$work/synth"
mkdir -p "$work/in"
slow_lib=$(sed -n 's/^set slow_lib //p' "$tech/kit.tcl")
sram_libs=$(sed -n 's/^set sram_libs {\(.*\)}/\1/p' "$tech/kit.tcl")
library_flags=(--lib "$slow_lib")
for library in $sram_libs; do
  library_flags+=(--lib "$library")
done

# REFERENCE
# The reference takes from OLD_DIR every source that it holds. A release
# 1.4 unit without scan_en sits inside a wrapper with the gated unit's
# ports, so that scan_en is a port of both sides.
unit_source=""
for source in "${sources[@]}"; do
  grep -Eq "^module $unit\b" "$source" && unit_source=$source
done
if [ -z "$unit_source" ]; then
  echo "gate_eqcheck: no source holds module $unit" >&2
  exit 5
fi
old_source=$old_dir/$(basename "$unit_source")
reference_sources=()
for source in "${sources[@]}"; do
  if [ "$source" != "$unit_source" ] && [ -f "$old_dir/$(basename "$source")" ]; then
    reference_sources+=("$old_dir/$(basename "$source")")
  elif [ "$source" != "$unit_source" ]; then
    reference_sources+=("$source")
  fi
done
old_header=$(awk -v unit="$unit" '$1 == "module" && $2 == unit { on = 1 } on { print } on && /\);/ { exit }' "$old_source")
if grep -q '\bscan_en\b' <<< "$old_header"; then
  golden_top=$unit
  reference_sources+=("$old_source")
else
  golden_top=${unit}_gold
  sed "s/^module $unit\b/module ${unit}_old/" "$old_source" > "$work/in/${unit}_old.sv"
  awk -v unit="$unit" '$1 == "module" && $2 == unit { on = 1 } on { print } on && /\);/ { exit }' "$unit_source" \
    | sed "s/^module $unit\b/module ${unit}_gold/" > "$work/in/${unit}_gold.sv"
  parameters=$({ grep -oE 'parameter +[a-z]+ +[A-Z_]+' "$work/in/${unit}_gold.sv" || true; } \
    | awk '{ printf "%s.%s(%s)", sep, $3, $3; sep = ", " }')
  printf '\n  %s_old %s u_old (.*);\n\nendmodule\n' "$unit" "${parameters:+#($parameters)}" >> "$work/in/${unit}_gold.sv"
  reference_sources+=("$work/in/${unit}_old.sv" "$work/in/${unit}_gold.sv")
fi
gatesyn ref --top "$golden_top" "${library_flags[@]}" --findings "$work/in/ref.findings" --threads "$threads" \
  -o "$work/in/ref.v" "${reference_sources[@]}" > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log" >&2; exit 5; }

# CANDIDATE
# The gated unit is synthesized as the block is, with its clock gates kept.
env TOP="$unit" gatesyn tools/synth.tcl "$tech" "$sdc" "$work/synth" "$threads" "${sources[@]}" \
  > "$work/synth.log" 2>&1 || { tail -n 20 "$work/synth.log" >&2; exit 5; }
cp "$work/synth/$unit.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# JOB
# Each library clock gate stands for the enable of the flops behind it, and
# scan_en is held low, as in functional mode.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$unit'
liberty_files: [$(printf "'%s', " "$slow_lib" $sram_libs | sed 's/, $//')]
mode: strict
registers: paired
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Exit 0 is a proof, 1 a difference and 2 no answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m 1 'Verdict:' run.log | sed 's/^.*\] //' || echo "gate_eqcheck: no verdict, see $work/run.log"
exit "$status"
