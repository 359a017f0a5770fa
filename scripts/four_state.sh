#!/usr/bin/env bash
# Four-state reset simulation of a gate-level netlist

set -uo pipefail
cd "$(dirname "$0")/.."

# Read the arguments
# The netlist is the argument or NETLIST, by default the synthesized one; with --cases, each
# tests/cases/four_state_*.sed applied to it must make the check fail with the message it expects.
mode=check
if [ "${1:-}" = "--cases" ]; then
  mode=cases
  shift
fi
netlist=${1:-${NETLIST:-build/flow/galley_frc/1_synth.v}}
out=${FOUR_STATE_BUILD:-build/fourstate}
seconds=${FOUR_STATE_SECONDS:-600}
q_delay=${FOUR_STATE_Q_DELAY:-0.1}
bench=tb/four_state_tb.v
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "four-state: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp jq; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$netlist" $bench "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "no file $file"
done

# List the memory models
models=()
for macro in $(jq -r '.macros[]' design.json); do
  [ -f "$memories/$macro.v" ] || fail "no model $memories/$macro.v"
  models+=("$memories/$macro.v")
done
models+=("$memories"/RM_IHPSG13_*_core_behavioral_bm_bist*.v)
[ -f "${models[-1]}" ] || fail "no behavioral memory cores in $memories"

# Delay every flip-flop and latch output, so that a clock tree's buffers cannot race the data in zero delay
delay_outputs() {
  awk -v delay="$q_delay" '
    BEGIN { print "`timescale 1ns / 1ps" }
    # Hold the lines of a sequential cell
    !inside && $1 ~ /^sg13g2_(dfr|sdf|dl[hl])/ { inside = 1; block = ""; wires = ""; assigns = "" }
    !inside { print; next }
    {
      line = $0; done = ""
      # Move each Q and Q_N onto a new wire
      while (match(line, /\.Q(_N)?\([^()]*\)/)) {
        pin = substr(line, RSTART, RLENGTH)
        net = substr(pin, index(pin, "(") + 1)
        net = substr(net, 1, length(net) - 1)
        replacement = pin
        if (net ~ /[^ ]/) {
          count++
          wire = "four_state_q" count
          wires = wires "  wire " wire ";\n"
          assigns = assigns "  assign #" delay " " net " = " wire ";\n"
          replacement = substr(pin, 1, index(pin, "(")) wire ")"
        }
        done = done substr(line, 1, RSTART - 1) replacement
        line = substr(line, RSTART + RLENGTH)
      }
      block = block done line "\n"
      # Print the wires, the cell and the delays
      if ($0 ~ /\);[ \t]*$/) {
        printf "%s%s%s", wires, block, assigns
        inside = 0
      }
    }
    END { print "// four_state: " count + 0 " outputs delayed" > "/dev/stderr" }
  ' "$1" > "$2"
}

# Compile and run one netlist, leaving its log in the folder
simulate() {
  local source=$1 folder=$2 start status
  mkdir -p "$folder"
  echo "four-state: $folder: delaying sequential outputs by $q_delay ns in $source"
  delay_outputs "$source" "$folder/netlist.v" 2> "$folder/delay.log" || fail "could not rewrite $source"
  grep -q ' 0 outputs delayed' "$folder/delay.log" && fail "no flip-flop found in $source"
  echo "four-state: $folder: compiling with FUNCTIONAL and no specify blocks"
  iverilog -g2005 -gno-specify -DFUNCTIONAL -s four_state_tb -o "$folder/sim.vvp" \
    $bench "$folder/netlist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${models[@]}" \
    > "$folder/compile.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -v 'ifnone with an edge-sensitive path' "$folder/compile.log" | head -20
    fail "$folder: iverilog exited with $status"
  fi
  echo "four-state: $folder: compiled, $(grep -c 'ifnone with an edge-sensitive path' "$folder/compile.log") ifnone paths of the kit ignored"
  echo "four-state: $folder: simulating, limit $seconds s"
  start=$(date +%s)
  timeout "$seconds" vvp -n "$folder/sim.vvp" 2>&1 | tee "$folder/sim.log" | grep --line-buffered '^four-state:'
  status=${PIPESTATUS[0]}
  echo "four-state: $folder: simulation took $(( $(date +%s) - start )) s"
  [ $status -eq 124 ] && fail "$folder: timed out after $seconds s"
  [ $status -eq 0 ] || fail "$folder: vvp exited with $status"
  return 0
}

# Read the verdict, the last line the bench printed
verdict() {
  grep '^four-state: \(PASS\|FAIL\)' "$1/sim.log" | tail -1
}

# Check the one netlist
if [ $mode = check ]; then
  simulate "$netlist" "$out/$(basename "$netlist" .v)"
  line=$(verdict "$out/$(basename "$netlist" .v)")
  case "$line" in
    "four-state: PASS"*) echo "four-state: PASS $netlist" ;;
    "") fail "$netlist: the bench printed no verdict" ;;
    *) fail "$netlist" ;;
  esac
  exit 0
fi

# Run each bad input, which must fail with its expected message
failed=0
cases=(tests/cases/four_state_*.sed)
[ -f "${cases[0]}" ] || fail "no cases tests/cases/four_state_*.sed"
for case in "${cases[@]}"; do
  name=$(basename "$case" .sed)
  expect=$(sed -n 's/^# expect: //p' "$case")
  [ -n "$expect" ] || { echo "four-state: $name: FAIL no '# expect:' line"; failed=1; continue; }
  mkdir -p "$out/$name"
  sed -f "$case" "$netlist" > "$out/$name/source.v"
  if cmp -s "$netlist" "$out/$name/source.v"; then
    echo "four-state: $name: FAIL the script changed nothing in $netlist"
    failed=1
    continue
  fi
  echo "four-state: $name: $(diff "$netlist" "$out/$name/source.v" | grep -c '^>') lines changed"
  simulate "$out/$name/source.v" "$out/$name"
  line=$(verdict "$out/$name")
  if [[ "$line" = "four-state: FAIL"* ]] && grep -qF "$expect" "$out/$name/sim.log"; then
    echo "four-state: $name: PASS (caught: $expect)"
  else
    echo "four-state: $name: FAIL expected '$expect', got '${line:-no verdict}'"
    failed=1
  fi
done
[ $failed -eq 0 ] || fail "cases"
echo "four-state: PASS cases"
