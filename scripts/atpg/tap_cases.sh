#!/usr/bin/env bash
# Bad inputs for the TAP test

set -uo pipefail
cd "$(dirname "$0")/../.."

# Read the arguments: the folder of a finished TAP-case run, with its netlist and chain report
run=${1:?folder of a TAP-case run}
netlist=${2:?netlist}
report=${3:?chain report}
python=${PYTHON:-python3}
cases=$run/cases
rm -rf "$cases"
mkdir -p "$cases" || exit 1
failed=0

# Run the TAP test on a bad input and require its failure message
expect() {
  local name=$1 message=$2 log=$cases/$1.log
  shift 2
  echo "tap-cases: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "tap-cases: $name: FAIL the check passed, see $log"
    failed=1
  elif grep -qF -- "$message" "$log"; then
    echo "tap-cases: $name: caught: $(grep -F -- "$message" "$log" | head -1)"
  else
    echo "tap-cases: $name: FAIL expected '$message', see $log"
    failed=1
  fi
}

tap_args=(--cells "$run/cell_gates.txt" --netlist "$netlist" --chains "$report" --chain-count 2
  --pin-faults "$run/model/pin_faults.txt" --constant rst_n=1 --constant trst_n=0 --constant tck=0 --constant tms=1
  --clock clk --scan-enable scan_en --scan-in scan_in --acknowledge "u_tap.u_acknowledge_sync.stage*/D")

# An IDCODE that the TAP's RTL does not hold
expect wrong_idcode "never shifts out" "$python" scripts/atpg/tap_test.py "${tap_args[@]}" \
  --done "u_tap.u_done_sync.stage*/D" --idcode "$(cat tests/cases/tap_wrong_idcode.txt)" \
  --records "$cases/wrong_idcode.records" --result "$cases/wrong_idcode.result"

# A done flag taken from the second synchronizer stage, which no chain flip-flop drives
expect done_off_chain "not a buffer or inverter" "$python" scripts/atpg/tap_test.py "${tap_args[@]}" \
  --done "u_tap.u_done_sync.q*/D" --records "$cases/done.records" --result "$cases/done.result"

[ $failed -eq 0 ] || { echo "tap-cases: FAIL a check missed its bad input"; exit 1; }
echo "tap-cases: every check failed on its bad input"
