#!/usr/bin/env bash
# Bad inputs for the ATPG checks

set -uo pipefail
cd "$(dirname "$0")/../.."

# Read the arguments: the folder of a finished small-case run, with its netlist and chain report
run=${1:?folder of a small-case run}
netlist=${2:?netlist}
report=${3:?chain report}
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

[ $failed -eq 0 ] || { echo "atpg-cases: FAIL a check missed its bad input"; exit 1; }
echo "atpg-cases: every check failed on its bad input"
