#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist

set -uo pipefail
cd "$(dirname "$0")/.."

# Read the arguments
# The netlist is the first argument or NETLIST, by default the final one, and the chain report the second
# argument or CHAIN_REPORT. With --cases, each tests/cases/scan_shift_*.sed applied to the netlist must make
# the check fail with the message on its '# expect:' line.
mode=check
if [ "${1:-}" = "--cases" ]; then
  mode=cases
  shift
fi
netlist=${1:-${NETLIST:-build/flow/galley_frc/6_final.v}}
report=${2:-${CHAIN_REPORT:-build/flow/galley_frc/reports/scan_chains.txt}}
out=${SCAN_SHIFT_BUILD:-build/gatesim/scan_shift}
seconds=${SCAN_SHIFT_SECONDS:-600}
q_delay=${SCAN_SHIFT_Q_DELAY:-0.1}
chains=16
bench=tb/scan_shift_tb.v
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "scan-shift: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp jq awk; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$netlist" "$report" $bench "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$out" || fail "cannot make $out"

# List the memory models
models=()
for macro in $(jq -r '.macros[]' design.json); do
  [ -f "$memories/$macro.v" ] || fail "no model $memories/$macro.v"
  models+=("$memories/$macro.v")
done
models+=("$memories"/RM_IHPSG13_*_core_behavioral_bm_bist*.v)
[ -f "${models[-1]}" ] || fail "no behavioral memory cores in $memories"

# Count each chain's flip-flops from the report, one hex length a line
# Lockup latches are listed with index '-' and add no shift cycle, because each one is transparent while
# its launching clock is low and holds the bit through the high phase, when the next domain captures.
awk -v chains=$chains -v lengths="$out/lengths.hex" '
  NR == 1 {
    if ($1 != "chain" || $2 != "index" || $3 != "domain" || $4 != "instance") { print "no header line in the report"; bad = 1; exit }
    next
  }
  NF == 0 { next }
  NF != 4 || $1 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0; bad = 1; exit }
  $2 == "-" && $3 == "lockup" { latches[$1]++; next }
  $2 ~ /^[0-9]+$/ && ($3 == "core_clk" || $3 == "ring_clk") {
    if ($2 != flops[$1] + 0) { print "chain " $1 " index " $2 " out of order at line " NR; bad = 1; exit }
    flops[$1]++
    next
  }
  { print "unparsed line " NR ": " $0; bad = 1; exit }
  END {
    if (bad) exit 1
    for (chain in flops) if (chain + 0 >= chains) { print "chain " chain " beyond the " chains " scan ports"; exit 1 }
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in flops)) { print "no flip-flops for chain " chain; exit 1 }
      printf "%x\n", flops[chain] > lengths
      total += flops[chain]
      all_latches += latches[chain]
      if (latches[chain]) crossing = crossing " " chain "(" latches[chain] ")"
    }
    print chains " chains, " total " flip-flops, " all_latches " lockup latches" (crossing == "" ? "" : " in chains" crossing)
  }
' "$report" > "$out/report.log"
status=$?
[ $status -eq 0 ] || fail "chain report $report: $(tail -1 "$out/report.log")"
echo "scan-shift: $report: $(tail -1 "$out/report.log")"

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
          wire = "scan_shift_q" count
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
    END { print "// scan_shift: " count + 0 " outputs delayed" > "/dev/stderr" }
  ' "$1" > "$2"
}

# Compile and run one netlist, leaving its log in the folder
simulate() {
  local source=$1 folder=$2 start status
  mkdir -p "$folder"
  echo "scan-shift: $folder: delaying sequential outputs by $q_delay ns in $source"
  delay_outputs "$source" "$folder/netlist.v" 2> "$folder/delay.log" || fail "could not rewrite $source"
  grep -q ' 0 outputs delayed' "$folder/delay.log" && fail "no flip-flop found in $source"
  echo "scan-shift: $folder: compiling with FUNCTIONAL and no specify blocks"
  iverilog -g2005 -gno-specify -DFUNCTIONAL -s scan_shift_tb -Pscan_shift_tb.CHAINS=$chains -o "$folder/sim.vvp" \
    $bench "$folder/netlist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${models[@]}" \
    > "$folder/compile.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -v 'ifnone with an edge-sensitive path' "$folder/compile.log" | head -20
    fail "$folder: iverilog exited with $status"
  fi
  echo "scan-shift: $folder: simulating, limit $seconds s"
  start=$(date +%s)
  timeout "$seconds" vvp -n "$folder/sim.vvp" +lengths="$out/lengths.hex" < /dev/null 2>&1 | tee "$folder/sim.log" | \
    grep --line-buffered '^scan-shift:'
  status=${PIPESTATUS[0]}
  echo "scan-shift: $folder: simulation took $(( $(date +%s) - start )) s"
  [ $status -eq 124 ] && fail "$folder: timed out after $seconds s"
  [ $status -eq 0 ] || fail "$folder: vvp exited with $status"
  return 0
}

# Read the verdict, the last line the bench printed
verdict() {
  grep '^scan-shift: \(PASS\|FAIL\)' "$1/sim.log" | tail -1
}

# Check the one netlist
if [ $mode = check ]; then
  folder="$out/$(basename "$netlist" .v)"
  simulate "$netlist" "$folder"
  line=$(verdict "$folder")
  case "$line" in
    "scan-shift: PASS"*) echo "scan-shift: PASS $netlist, ${line#scan-shift: PASS }" ;;
    "") fail "$netlist: the bench printed no verdict" ;;
    *) fail "$netlist: ${line#scan-shift: FAIL }" ;;
  esac
  exit 0
fi

# Run each bad input, which must fail with its expected message
failed=0
cases=(tests/cases/scan_shift_*.sed)
[ -f "${cases[0]}" ] || fail "no cases tests/cases/scan_shift_*.sed"
for case in "${cases[@]}"; do
  name=$(basename "$case" .sed)
  expect=$(sed -n 's/^# expect: //p' "$case")
  [ -n "$expect" ] || { echo "scan-shift: $name: FAIL no '# expect:' line"; failed=1; continue; }
  mkdir -p "$out/$name"
  sed -f "$case" "$netlist" > "$out/$name/source.v"
  if cmp -s "$netlist" "$out/$name/source.v"; then
    echo "scan-shift: $name: FAIL the script changed nothing in $netlist"
    failed=1
    continue
  fi
  echo "scan-shift: $name: $(diff "$netlist" "$out/$name/source.v" | grep -c '^>') lines changed"
  simulate "$out/$name/source.v" "$out/$name"
  line=$(verdict "$out/$name")
  if [[ "$line" = "scan-shift: FAIL"* ]] && grep -qF -- "$expect" "$out/$name/sim.log"; then
    echo "scan-shift: $name: PASS (caught: $expect)"
  else
    echo "scan-shift: $name: FAIL expected '$expect', got '${line:-no verdict}'"
    failed=1
  fi
done
[ $failed -eq 0 ] || fail "cases"
echo "scan-shift: PASS cases"
