#!/bin/bash
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: scripts/gate_proofs.sh RTL_DIR WORK_DIR LIBERTY MACRO_MODELS UNIT..." >&2
  exit 2
fi
rtl=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
liberty=$3
read -r -a macro_models <<< "$4"
shift 4
cases=$(realpath tests/cases/gate_proofs)
gate_cell=sky130_fd_sc_hd__sdlclkp_1
changed="extend_control hsp_output xdrop_unit extender"

# Stage registers of an X-drop unit keep their last group while the gate is
# closed, so they are compared only while the next stage reads them, by
# xdrop_stage_check, and the results only with result_valid.
xdrop_conditional="prefix1_q later_q prefix2_q limit2_q fall2_q rise3_q inner3_q peak3_q peak_fall3_q
  prefix3_q limit3_q first7_q last7_q full7_q step7_q inner7_q reach7_q rise7_q above7_q prefix7_q
  sum7_q group7_q done8_q edge8_q first8_q any_best8_q best_step8_q best_prefix8_q sum8_q group8_q
  result_best result_length result_edge"
declare -A conditional=(
  [extend_control]=""
  [hsp_output]=""
  [xdrop_unit]="$xdrop_conditional"
  [extender]="$(for unit in u_left_unit u_right_unit; do printf "$unit.%s " $xdrop_conditional; done)"
)

# The window sets of the extender are checked in runs of their own, which
# keeps each run small enough for the solver.
declare -A runs=(
  [extend_control]="all"
  [hsp_output]="all"
  [xdrop_unit]="all"
  [extender]="u_window_set0. u_window_set1. rest"
)

# GATE CELL
# The proof reads the gate cell as an enable, which holds only for a latch
# that is open while the clock is low, ahead of an AND with the clock.
function=$(awk -v cell="$gate_cell" '
  $0 ~ "cell *\\(\"" cell "\"\\)" { on = 1 }
  on && /clock_gating_integrated_cell/ { print; exit }
' "$liberty")
if ! grep -q '"latch_posedge_precontrol"' <<< "$function"; then
  echo "gate proofs: $gate_cell is not a latch_posedge_precontrol gate in $liberty" >&2
  exit 1
fi

# SOURCES
# Every module of the block but the top, from RTL_DIR, and release 1.4's
# text of the changed modules, renamed with the suffix _old.
sources=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
  [ "$(basename "$file")" = "hsp_engine.sv" ] || sources+=("$rtl/$(basename "$file")")
done
mkdir -p "$work/release_1.4"
old_sources=()
for module in $changed; do
  copy=$work/release_1.4/$module.sv
  sed -E "s/^module $module\b/module ${module}_old/" "$cases/release_1.4/$module.sv" > "$copy"
  for other in $changed; do
    sed -i -E "s/^(\s+)$other( |$)/\1${other}_old\2/" "$copy"
  done
  if [ "$(grep -c "^module ${module}_old\b" "$copy")" -ne 1 ]; then
    echo "gate proofs: module $module not renamed in its release 1.4 copy" >&2
    exit 1
  fi
  if git rev-parse -q --verify refs/tags/v1.4 > /dev/null; then
    git show "v1.4:rtl/$module.sv" | cmp -s - "$cases/release_1.4/$module.sv" \
      || { echo "gate proofs: release_1.4/$module.sv differs from tag v1.4" >&2; exit 1; }
  fi
  old_sources+=("$copy")
done
if [ "$(grep -cE '^\s+(extend_control|hsp_output|xdrop_unit)_old( |$)' "$work/release_1.4/extender.sv")" -ne 4 ]; then
  echo "gate proofs: the release 1.4 extender does not instantiate the four old units" >&2
  exit 1
fi

failed=0
: > "$work/summary.tsv"
for unit in "$@"; do
  if [ -z "${conditional[$unit]+set}" ]; then
    echo "gate proofs: no harness for $unit" >&2
    exit 1
  fi
  dir=$work/$unit
  rm -rf "$dir"
  mkdir -p "$dir"
  start=$(date +%s%N)

  # MITER
  read_macros=""
  for model in "${macro_models[@]}"; do
    read_macros="$read_macros read_verilog -lib $model;"
  done
  yosys -q -l "$dir/yosys.log" -p "
    $read_macros
    read_slang --top ${unit}_proof ${sources[*]} ${old_sources[*]} $cases/clock_gate_cell.sv \
      $cases/xdrop_stage_check.sv $cases/${unit}_proof.sv
    hierarchy -top ${unit}_proof
    chformal -remove */u_old.* */u_gated.*
    proc
    flatten
    memory_map
    opt_clean
    write_json $dir/elaborated.json
  " > /dev/null

  # K-INDUCTION
  # Every run checks its share of the assertions on the same merged model.
  status=0
  result=PROVEN
  detail=""
  pids=()
  for run in ${runs[$unit]}; do
    case $run in
      all) selection=() ;;
      rest) selection=(--except-under $(sed 's/ rest//; s/ /\n/g' <<< "${runs[$unit]}" | grep -v '^rest$')) ;;
      *) selection=(--only-under "$run") ;;
    esac
    run_dir=$dir/${run%.}
    mkdir -p "$run_dir"
    # shellcheck disable=SC2086
    python3 scripts/gate_miter.py "$dir/elaborated.json" "$run_dir/miter.json" --top "${unit}_proof" \
      --cell "$gate_cell" --gold u_old --gated u_gated --table "$dir/gates.tsv" --merge \
      "${selection[@]}" --conditional ${conditional[$unit]} > "$run_dir/miter.log"
    cat > "$run_dir/proof.sby" <<EOF
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_json miter.json
prep -top ${unit}_proof

[files]
$run_dir/miter.json
EOF
    (cd "$run_dir" && sby -f proof.sby > sby.log 2>&1) &
    pids+=($!)
    # Two runs at a time, each with a base case and a step process
    if [ ${#pids[@]} -ge 2 ]; then
      wait "${pids[0]}" || true
      pids=("${pids[@]:1}")
    fi
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || true
  done

  for run in ${runs[$unit]}; do
    log=$dir/${run%.}/sby.log
    if grep -q 'DONE (PASS' "$log" && grep -q 'successful proof by k-induction' "$log"; then
      continue
    elif grep -q 'returned FAIL for basecase' "$log" && grep -q 'basecase: .*Assert failed' "$log"; then
      # Only a trace from the common start state counts as a difference. A
      # failed induction step alone leaves the proof undecided.
      [ "$result" = UNDECIDED ] || result=FAILED
      detail="$detail assertions failed in run $run: $(sed -n 's/.*basecase: .*Assert failed in [^:]*: //p' "$log" | sort -u | tr '\n' ' ')"
    else
      result=UNDECIDED
      detail="$detail no answer in run $run, see $log: $(grep -m 1 'DONE' "$log" || echo 'no closing line')"
    fi
  done
  [ "$result" = PROVEN ] || failed=1
  first_run=${runs[$unit]%% *}
  [ -n "$detail" ] || detail=$(sed 's/^gate miter: //; s/, [0-9]* of them checked in this run//' "$dir/${first_run%.}/miter.log")

  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds=$((tenths / 10)).$((tenths % 10))
  gates=$(grep -c '^u_gated\.' "$dir/gates.tsv" || true)
  bits=$(awk -F'\t' '$1 ~ /^u_gated\./ { bits += $3 } END { print bits + 0 }' "$dir/gates.tsv")
  printf '%s\t%s\t%s\t%s\t%s\n' "$unit" "$result" "$gates" "$bits" "$seconds" >> "$work/summary.tsv"
  echo "gate proof  $unit  $result  $gates gates over $bits bits, $seconds s:$([ "$result" = PROVEN ] && echo " ")$detail"
  if [ "$unit" != extender ]; then
    while IFS=$'\t' read -r gate enable gate_bits; do
      gate=${gate#u_gated.}
      echo "            ${gate%.u_cell}  enable ${enable#u_gated.}  $gate_bits bits  $result"
    done < <(grep '^u_gated\.' "$dir/gates.tsv")
  fi
done

exit $failed
