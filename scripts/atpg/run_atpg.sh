#!/usr/bin/env bash
# Stuck-at ATPG of a scan netlist

set -uo pipefail
cd "$(dirname "$0")/../.."

# Read the arguments
# The design's ports come from the environment: ATPG_CHAIN_COUNT, ATPG_CLOCKS, ATPG_CONSTANTS (PORT=VALUE ...),
# ATPG_SCAN_ENABLE, ATPG_SCAN_IN, ATPG_SCAN_OUT, and for the TAP test ATPG_TAP (its six ports, empty for no TAP
# test), ATPG_TAP_DONE and ATPG_TAP_ACKNOWLEDGE (the TAP pins that take the BIST done flag and start acknowledge).
netlist=${1:?netlist}
report=${2:?chain report}
out=${3:?output folder}
quaigh=${QUAIGH:?QUAIGH must name the quaigh binary}
jobs=${ATPG_JOBS:-4}
part_gates=${ATPG_PART_GATES:-12000}
seed=${ATPG_SEED:-1}
merge_rounds=${ATPG_MERGE_ROUNDS:-3}
chain_count=${ATPG_CHAIN_COUNT:-16}
clocks=${ATPG_CLOCKS:-core_clk ring_clk}
constants=${ATPG_CONSTANTS:-test_mode=1 core_rst_n=1 ring_rst_n=1 trst_n=0 tck=0 tms=1}
scan_enable=${ATPG_SCAN_ENABLE:-scan_en}
scan_in=${ATPG_SCAN_IN:-scan_in}
scan_out=${ATPG_SCAN_OUT:-scan_out}
tap=${ATPG_TAP-tck tms tdi trst_n tdo tdo_en}
tap_done=${ATPG_TAP_DONE:-u_tap.u_done_sync.stage*/D}
tap_acknowledge=${ATPG_TAP_ACKNOWLEDGE:-u_tap.u_acknowledge_sync.stage*/D}
python=${PYTHON:-python3}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_liberty=${ATPG_MACRO_LIBERTY-$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib}

fail() {
  echo "atpg: FAIL $*"
  exit 1
}

# Check tools and inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[[ $merge_rounds =~ ^[1-9][0-9]*$ ]] || fail "ATPG_MERGE_ROUNDS must be 1 or more, not '$merge_rounds'"
for tool in g++ "$python" "$quaigh" bc sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$report" "$cell_liberty" $macro_liberty; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$out/bin" "$out/model" "$out/parts" "$out/merge" "$out/grade" "$out/tap"
mkdir -p "$out/bin" "$out/model" "$out/parts" "$out/merge" "$out/grade" "$out/tap" || fail "cannot make $out"
: > "$out/times.txt"
: > "$out/commands.txt"
echo "netlist: $netlist $(sha256sum "$netlist" | cut -d' ' -f1), chains from $report" >> "$out/commands.txt"
start_all=$(date +%s)

# Run one step, keeping its command and its time
step() {
  local name=$1 log=$out/$1.log start status
  shift
  echo "$name: $*" >> "$out/commands.txt"
  echo "atpg: $name"
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  status=$?
  grep -E '^[a-z-]+: ' "$log" | grep -v ': block ' | sed 's/^/atpg:   /'
  printf "%-14s %8.1f s\n" "$name" "$(echo "$(date +%s.%N) - $start" | bc)" >> "$out/times.txt"
  [ $status -eq 0 ] || fail "$name exited with $status, see $log"
}

constant_args=()
for item in $constants; do constant_args+=(--constant "$item"); done
clock_args=()
for clock in $clocks; do clock_args+=(--clock "$clock"); done
sim=$out/bin/fault_sim
model=$out/model

# Build the fault simulator and convert the cells
step compile g++ -O2 -std=c++17 -Wall -o "$sim" scripts/atpg/fault_sim.cpp
step cells "$python" scripts/atpg/liberty_gates.py "$cell_liberty" -o "$out/cell_gates.txt"

# Build the capture model, its pin faults and the chain rules
step model "$python" scripts/atpg/netlist_model.py --cells "$out/cell_gates.txt" --macro-liberty $macro_liberty \
  --netlist "$netlist" --chains "$report" --chain-count "$chain_count" "${clock_args[@]}" --scan-enable "$scan_enable" \
  --scan-in "$scan_in" --scan-out "$scan_out" "${constant_args[@]}" --output "$model"
awk '!/^#/ { print $5, 0; print $5, 1 }' "$model/pin_faults.txt" > "$model/pin_fault_gates.txt"
awk '$3 == "x" { print $2 }' "$model/model_inputs.txt" > "$model/unknown_inputs.txt"

# Split the model and run quaigh on every part, one thread each
# quaigh copies the whole network for each SAT call and keeps a flag for every generated pattern and fault, so the
# whole model would take hours and tens of GB. Each part holds the complete fan-in of its outputs.
step split "$python" scripts/atpg/split_model.py "$model/model.bench" --gates "$part_gates" --output "$out/parts"
step quaigh "$python" scripts/atpg/run_parts.py atpg --parts "$out/parts" --quaigh "$quaigh" --seed "$seed" --jobs "$jobs"

# Check quaigh's detected counts and find its verdict on every pin fault of each part
step counts "$python" scripts/atpg/run_parts.py counts --parts "$out/parts" --fault-sim "$sim" --jobs "$jobs"
step proof "$python" scripts/atpg/run_parts.py proof --parts "$out/parts" --fault-sim "$sim" \
  --pins "$model/pin_fault_gates.txt" --jobs "$jobs"

# Check the faults that quaigh's atpg left undetected and that no structure explains
step candidates "$python" scripts/atpg/classify.py --model "$model" --parts "$out/parts" --candidates "$out/merge/candidates.txt"
step check "$python" scripts/atpg/check_redundant.py --bench "$model/model.bench" --candidates "$out/merge/candidates.txt" \
  --quaigh "$quaigh" --jobs "$jobs" --seed "$seed" --work "$out/merge/check" --result "$out/merge/checked.txt" \
  --patterns "$out/merge/check.patterns"

# Merge the part patterns, make up for lost detections and compact
step overlay "$python" scripts/atpg/merge_patterns.py --bench "$model/model.bench" --parts "$out/parts" --seed "$seed" \
  --output "$out/merge/overlay.patterns"
step overlay-grade "$sim" "$model/model.bench" "$out/merge/overlay.patterns" --faults "$model/pin_fault_gates.txt" \
  --result "$out/merge/overlay.result"
step top-up "$python" scripts/atpg/merge_patterns.py --bench "$model/model.bench" --parts "$out/parts" --seed "$seed" \
  --top-up "$out/merge/overlay.result" "$out/merge/overlay.patterns" --extra "$out/merge/check.patterns" \
  --output "$out/merge/all.patterns"
step compact "$sim" "$model/model.bench" "$out/merge/all.patterns" --faults "$model/pin_fault_gates.txt" \
  --unknown "$model/unknown_inputs.txt" --result "$out/merge/all.result" --compact "$out/merge/kept.txt" \
  --kept-result "$out/merge/cover.result" --merge "$out/merge/round_1.patterns" --seed "$seed" \
  --cubes "$out/merge/round_1.cubes"
step select "$python" scripts/atpg/merge_patterns.py --bench "$model/model.bench" --parts "$out/parts" \
  --select "$out/merge/kept.txt" "$out/merge/all.patterns" --output "$out/merge/cover.patterns"

# Merge the kept patterns again on their care bits, and keep a cover of the last round
for round in $(seq 2 "$merge_rounds"); do
  step "merge-$round" "$sim" "$model/model.bench" "$out/merge/round_$((round - 1)).patterns" \
    --faults "$model/pin_fault_gates.txt" --unknown "$model/unknown_inputs.txt" --merge "$out/merge/round_$round.patterns" \
    --seed "$((seed + round - 1))" --cubes "$out/merge/round_$round.cubes"
done
step cover "$sim" "$model/model.bench" "$out/merge/round_$merge_rounds.patterns" --faults "$model/pin_fault_gates.txt" \
  --unknown "$model/unknown_inputs.txt" --compact "$out/merge/compacted.kept" --kept-result "$out/merge/compacted.result"
step select-last "$python" scripts/atpg/merge_patterns.py --bench "$model/model.bench" --parts "$out/parts" \
  --select "$out/merge/compacted.kept" "$out/merge/round_$merge_rounds.patterns" --output "$out/merge/compacted.patterns"

# Add back an uncompacted pattern for any fault that the merge lost
step restore "$python" scripts/atpg/merge_patterns.py --bench "$model/model.bench" --parts "$out/parts" \
  --restore "$out/merge/all.result" "$out/merge/compacted.result" "$out/merge/all.patterns" \
  "$out/merge/compacted.patterns" --output "$out/merge/final.patterns"

# Grade the final patterns with every unknown input at X, without fault dropping
step grade "$sim" "$model/model.bench" "$out/merge/final.patterns" --faults "$model/pin_fault_gates.txt" \
  --unknown "$model/unknown_inputs.txt" --result "$out/grade/final.result" --responses "$out/grade/responses.txt"

# Fail on any fault that the uncompacted patterns detect and the final ones miss
step loss-check "$python" scripts/atpg/check_loss.py --reference "$out/merge/all.result" --graded "$out/grade/final.result" \
  --lost "$out/grade/lost.txt"

# Grade the faults that the final patterns miss on every merged pattern with the macro outputs known
awk '!/^#/ && $3 == 0 { print $1, $2 }' "$out/grade/final.result" > "$out/grade/missed.txt"
awk '$3 == "x" && $4 != "macro" { print $2 }' "$model/model_inputs.txt" > "$model/unknown_state.txt"
step shadow "$sim" "$model/model.bench" "$out/merge/all.patterns" --faults "$out/grade/missed.txt" \
  --unknown "$model/unknown_state.txt" --result "$out/grade/shadow.result"
patterns=$(grep -c '^[0-9]' "$out/merge/final.patterns")
design=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$netlist")
step simulate "$quaigh" simulate "$model/model.bench" -i "$out/merge/final.patterns" -o "$out/grade/quaigh_responses.txt"

# Generate the TAP test and grade the TAP's pin faults by sequential simulation
tap_args=()
classify_tap_args=()
if [ -n "$tap" ]; then
  step tap-test "$python" scripts/atpg/tap_test.py --cells "$out/cell_gates.txt" --netlist "$netlist" --chains "$report" \
    --chain-count "$chain_count" --pin-faults "$model/pin_faults.txt" "${constant_args[@]}" "${clock_args[@]}" \
    --scan-enable "$scan_enable" --scan-in "$scan_in" --tap "$tap" --done "$tap_done" --acknowledge "$tap_acknowledge" \
    --seed "$seed" --records "$out/tap/records.txt" --result "$out/tap/result.txt"
  tap_args=(--tap "$tap" --tap-records "$out/tap/records.txt")
  classify_tap_args=(--tap-graded "$out/tap/result.txt" --tap-records "$out/tap/records.txt")
fi
step patterns "$python" scripts/atpg/write_patterns.py --netlist "$netlist" --design "$design" \
  --quaigh-responses "$out/grade/quaigh_responses.txt" \
  --inputs "$model/model_inputs.txt" --outputs "$model/model_outputs.txt" --patterns "$out/merge/final.patterns" \
  --responses "$out/grade/responses.txt" --chain-count "$chain_count" "${clock_args[@]}" --scan-enable "$scan_enable" \
  --scan-in "$scan_in" --scan-out "$scan_out" "${constant_args[@]}" "${tap_args[@]}" --output "$out/patterns.txt"

# Classify and report
shift_cycles=$(awk '$1 == "chain" && NF == 5 && $3 > longest { longest = $3 } END { print longest + 0 }' "$out/patterns.txt")
printf "%-14s %8d s\n" "all" "$(( $(date +%s) - start_all ))" >> "$out/times.txt"
count() { grep -c '^[0-9]' "$1"; }
step classify "$python" scripts/atpg/classify.py --model "$model" --parts "$out/parts" --checked "$out/merge/checked.txt" \
  --graded "$out/grade/final.result" --shadow "$out/grade/shadow.result" --patterns "$patterns" --shift-cycles "$shift_cycles" \
  --set uncompacted "$(count "$out/merge/all.patterns")" "$out/merge/all.result" \
  --set "greedy cover" "$(count "$out/merge/cover.patterns")" "$out/merge/cover.result" \
  --set compacted "$patterns" "$out/grade/final.result" \
  --commands "$out/commands.txt" --times "$out/times.txt" --faults "$out/faults.txt" --report "$out/atpg_report.txt" \
  "${classify_tap_args[@]}"
echo "atpg: done in $(( $(date +%s) - start_all )) s, report in $out/atpg_report.txt"
