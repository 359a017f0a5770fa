#!/usr/bin/env bash
# Bad inputs for the ATPG checks

set -uo pipefail
cd "$(dirname "$0")/../.."

# Read the arguments: the folder of a finished small-case run, with its netlist and chain report, and a spare-cell run
run=${1:?folder of a small-case run}
netlist=${2:?netlist}
report=${3:?chain report}
spare_run=${4:?folder of the small-case run with spare cells}
python=${PYTHON:-python3}
cases=$run/cases
rm -rf "$cases"
mkdir -p "$cases/logs" || exit 1
failed=0

# Run one check on a bad input and require its failure message
expect() {
  local name=$1 message=$2 log=$cases/$1.log
  shift 2
  echo "atpg-cases: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "atpg-cases: $name: FAIL the check passed, see $log"
    failed=1
  elif grep -qF -- "$message" "$log"; then
    echo "atpg-cases: $name: caught: $(grep -F -- "$message" "$log" | head -1)"
  else
    echo "atpg-cases: $name: FAIL expected '$message', see $log"
    failed=1
  fi
}

model_args=(--cells "$run/cell_gates.txt" --chain-count 2 --clock clk --scan-enable scan_en --scan-in scan_in
  --scan-out scan_out --constant rst_n=1)

# A netlist cell without a Liberty function
sed -f tests/cases/atpg_missing_function.sed "$netlist" > "$cases/missing_function.v"
cmp -s "$netlist" "$cases/missing_function.v" && { echo "atpg-cases: FAIL atpg_missing_function.sed changed nothing"; exit 1; }
expect missing_function "has no function" "$python" scripts/atpg/netlist_model.py "${model_args[@]}" \
  --netlist "$cases/missing_function.v" --chains "$report" --output "$cases/missing_function"

# A chain report that names a flip-flop the netlist lacks
sed -f tests/cases/atpg_unknown_flop.sed "$report" > "$cases/unknown_flop.txt"
expect unknown_flop "is not a flip-flop in the netlist" "$python" scripts/atpg/netlist_model.py "${model_args[@]}" \
  --netlist "$netlist" --chains "$cases/unknown_flop.txt" --output "$cases/unknown_flop"

# A detected count that quaigh did not print
part=$(cut -d' ' -f1 "$run/parts/parts.txt" | head -1)
sed -f tests/cases/atpg_detected_count.sed "$run/parts/$part.log" > "$cases/logs/$part.log"
expect detected_count "quaigh printed" "$python" scripts/atpg/run_parts.py counts --parts "$run/parts" \
  --fault-sim "$run/bin/fault_sim" --logs "$cases/logs" --only "$part"

# A flip-flop whose scan data no longer comes from the chain
sed -f tests/cases/atpg_broken_chain.sed "$netlist" > "$cases/broken_chain.v"
cmp -s "$netlist" "$cases/broken_chain.v" && { echo "atpg-cases: FAIL atpg_broken_chain.sed changed nothing"; exit 1; }
expect broken_chain "no buffer path" "$python" scripts/atpg/netlist_model.py "${model_args[@]}" \
  --netlist "$cases/broken_chain.v" --chains "$report" --output "$cases/broken_chain"

# A chain report that puts a flip-flop in another clock domain
sed -f tests/cases/atpg_wrong_domain.sed "$report" > "$cases/wrong_domain.txt"
expect wrong_domain "in another clock domain" "$python" scripts/atpg/netlist_model.py "${model_args[@]}" \
  --netlist "$netlist" --chains "$cases/wrong_domain.txt" --output "$cases/wrong_domain"

# An expected response that quaigh's simulation does not give
sed -f tests/cases/atpg_wrong_response.sed "$run/grade/responses.txt" > "$cases/responses.txt"
expect wrong_response "quaigh simulates" "$python" scripts/atpg/write_patterns.py --netlist "$netlist" --design case \
  --inputs "$run/model/model_inputs.txt" --outputs "$run/model/model_outputs.txt" \
  --patterns "$run/merge/final.patterns" --responses "$cases/responses.txt" \
  --quaigh-responses "$run/grade/quaigh_responses.txt" --chain-count 2 --clock clk --scan-enable scan_en \
  --scan-in scan_in --scan-out scan_out --output "$cases/patterns.txt"

# A compacted set without one of its patterns, graded as the grade step does
sed -f tests/cases/atpg_lost_pattern.sed "$run/merge/final.patterns" > "$cases/lost_pattern.patterns"
cmp -s "$run/merge/final.patterns" "$cases/lost_pattern.patterns" && { echo "atpg-cases: FAIL atpg_lost_pattern.sed changed nothing"; exit 1; }
grade=("$run/bin/fault_sim" "$run/model/model.bench")
grade_args=(--faults "$run/model/pin_fault_gates.txt" --unknown "$run/model/unknown_inputs.txt")
"${grade[@]}" "$cases/lost_pattern.patterns" "${grade_args[@]}" --result "$cases/lost_pattern.result" \
  > "$cases/lost_pattern_grade.log" 2>&1 || { echo "atpg-cases: FAIL cannot grade $cases/lost_pattern.patterns"; exit 1; }
expect lost_pattern "are lost" "$python" scripts/atpg/check_loss.py --reference "$run/merge/all.result" \
  --graded "$cases/lost_pattern.result"

# The same set after the restore step, which must pass the loss check again
echo "atpg-cases: lost_pattern: restore and check again"
"$python" scripts/atpg/merge_patterns.py --bench "$run/model/model.bench" --parts "$run/parts" \
  --restore "$run/merge/all.result" "$cases/lost_pattern.result" "$run/merge/all.patterns" \
  "$cases/lost_pattern.patterns" --output "$cases/restored.patterns" > "$cases/restored.log" 2>&1 \
  && "${grade[@]}" "$cases/restored.patterns" "${grade_args[@]}" --result "$cases/restored.result" >> "$cases/restored.log" 2>&1 \
  && "$python" scripts/atpg/check_loss.py --reference "$run/merge/all.result" --graded "$cases/restored.result" \
  >> "$cases/restored.log" 2>&1
if [ $? -eq 0 ]; then
  echo "atpg-cases: lost_pattern: $(grep -E 'merge-patterns: [0-9]+ faults detected' "$cases/restored.log"), loss check passes"
else
  echo "atpg-cases: lost_pattern: FAIL the restored set does not pass, see $cases/restored.log"
  failed=1
fi

# A spare cell that is not the cell its name gives
sed -f tests/cases/atpg_spare_wrong_cell.sed "$spare_run/netlist.v" > "$cases/spare_wrong_cell.v"
cmp -s "$spare_run/netlist.v" "$cases/spare_wrong_cell.v" && { echo "atpg-cases: FAIL atpg_spare_wrong_cell.sed changed nothing"; exit 1; }
expect spare_wrong_cell "its name asks for" "$python" scripts/atpg/netlist_model.py "${model_args[@]}" \
  --netlist "$cases/spare_wrong_cell.v" --chains "$spare_run/scan_chains.txt" --output "$cases/spare_wrong_cell"

[ $failed -eq 0 ] || { echo "atpg-cases: FAIL a check missed its bad input"; exit 1; }
echo "atpg-cases: every check failed on its bad input"
