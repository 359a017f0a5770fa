#!/usr/bin/env bash
# IR drop during memory BIST

set -uo pipefail
cd "$(dirname "$0")/.."

# Read the settings
# ACTIVITY_VCD names a dump to use in place of the bench runs, for every window.
database=${CHECK_DB:-build/flow/galley_frc/6_final.odb}
out=${POWER_BUILD:-build/power}
threads=${THREADS:-4}
activity=${ACTIVITY_VCD:-}
signoff_config=${SIGNOFF_CONFIG:-signoff/galley_frc.toml}
seconds=${POWER_SECONDS:-900}
corner=typ_1p20V_25C
volts=1.2
scope=power_window/galley_frc_tb/dut
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
layer_rc=${LAYER_RC:-${FLOW_HOME:-}/platforms/ihp-sg13g2/setRC.tcl}

# The specification's limit: static drop under 2% of the supply at 1.25 times the power
limit_pct=2.0
power_factor=1.25

# About 14% of the flip-flops have no name in the dump: Verilator leaves out the chain tracker's
# unpacked age array, synthesis recodes the state machines and scan stitching adds lockup latches.
# Below this share the dump does not describe the netlist.
minimum_flops_pct=80

fail() {
  echo "ir-drop: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in verilator openroad jq sha256sum timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ "$threads" -ge 1 ] 2>/dev/null || fail "THREADS must be a positive count, not '$threads'"
[ -f "$database" ] || fail "no database $database"
[ -f "$signoff_config" ] || fail "no sign-off configuration $signoff_config"
[ -z "$activity" ] || [ -f "$activity" ] || fail "no activity file $activity"
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib")
for macro in $(jq -r '.macros[]' design.json); do
  libs+=("$kit/sg13g2_sram/lib/${macro}_$corner.lib")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "no Liberty file $lib"
done
period_ns=$(jq -r '.clocks[0].period_ns' design.json)
mkdir -p "$out/bench" || fail "cannot make $out/bench"

# Write the bench's top, which dumps the design and marks the windows
# A marker in the dump names each window: 1 and 2 while the first and second group of collars run
# (the controller's states FIRST and SECOND), 3 while the workload sends frames back to back.
# The kit's clock gate model takes its inputs through the delayed signals of its timing checks, which
# Verilator leaves undriven, so the gate is modelled here.
cat > "$out/bench/power_window.sv" <<'EOF'
`timescale 1ps / 1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module power_window;
  galley_frc_tb galley_frc_tb ();

  logic [1:0] window = 2'd0;

  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) file = "activity.vcd";
    $dumpfile(file);
    $dumpvars(0, galley_frc_tb.dut);
    $dumpvars(1, window);
  end

  always @(galley_frc_tb.dut.u_mbist.state or galley_frc_tb.measuring) begin
    case (galley_frc_tb.dut.u_mbist.state)
      3'd2: window = 2'd1;
      3'd3: window = 2'd2;
      default: window = galley_frc_tb.measuring ? 2'd3 : 2'd0;
    endcase
    $display("power: window %0d from %0d ps", window, $time);
  end
endmodule
EOF

# Build and run the bench, unless a dump was given
if [ -z "$activity" ]; then
  sources=($(jq -r '.files[], .bench.files[]' design.json))
  memories=$kit/sg13g2_sram/verilog
  models=()
  for macro in $(jq -r '.macros[]' design.json); do
    models+=("$memories/$macro.v")
  done
  models+=("$memories"/RM_IHPSG13_*_core_behavioral_bm_bist*.v)
  for file in "${sources[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "no file $file"
  done
  stamp=$( (cat "${sources[@]}" "${models[@]}" tb/*.svh "$out/bench/power_window.sv"; verilator --version) | sha256sum | cut -d' ' -f1)
  if [ -x "$out/bench/power_bench" ] && [ "$(cat "$out/bench/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "ir-drop: bench unchanged, $out/bench/power_bench"
  else
    echo "ir-drop: building the bench with Verilator in $out/bench"
    start=$(date +%s)
    rm -f "$out/bench/stamp"
    verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j "$threads" -DFUNCTIONAL \
      --top-module power_window -Itb -Mdir "$out/bench/obj" -o ../power_bench \
      "${sources[@]}" "${models[@]}" "$out/bench/power_window.sv" > "$out/bench/build.log" 2>&1 \
      || { tail -20 "$out/bench/build.log"; fail "Verilator could not build the bench, see $out/bench/build.log"; }
    echo "$stamp" > "$out/bench/stamp"
    echo "ir-drop: bench built in $(( $(date +%s) - start )) s"
  fi
  for test in bist workload; do
    echo "ir-drop: running +test=$test +period_ns=$period_ns with a dump to $out/bench/$test.vcd"
    timeout "$seconds" "$out/bench/power_bench" +test=$test +period_ns=$period_ns +vcd="$out/bench/$test.vcd" \
      > "$out/bench/$test.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "+test=$test timed out after $seconds s"
    grep -q '^BENCH PASS' "$out/bench/$test.log" && [ $status -eq 0 ] \
      || fail "+test=$test did not pass (exit $status), see $out/bench/$test.log"
    grep -q '^BENCH FAIL' "$out/bench/$test.log" && fail "+test=$test printed BENCH FAIL, see $out/bench/$test.log"
    echo "ir-drop: +test=$test passed, $(grep -c '^power: window [123]' "$out/bench/$test.log") windows marked"
  done
fi

# Estimate each window on the database, the windows side by side
# Each OpenROAD run maps the dump onto the netlist, annotates it, reports power and solves both rails.
windows=(bist_first bist_second workload)
declare -A dumps=([bist_first]=bist [bist_second]=bist [workload]=workload)
declare -A modes=([bist_first]=constraints/bist.sdc [bist_second]=constraints/bist.sdc [workload]=constraints/func.sdc)
echo "ir-drop: estimating ${windows[*]} on $database, $(( threads < 3 ? threads : 3 )) at a time"
start=$(date +%s)
for window in "${windows[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  rm -f "$out/$window.status"
  (
    CHECK_DB=$database ACTIVITY_VCD=${activity:-$out/bench/${dumps[$window]}.vcd} ACTIVITY_SCOPE=$scope WINDOW=$window \
      POWER_OUT=$out/$window MODE_SDC=${modes[$window]} SIGNOFF_CONFIG=$signoff_config POWER_LIBS="${libs[*]}" \
      POWER_CORNER=$corner SUPPLY_VOLTS=$volts CORE_PERIOD_NS=$period_ns LIMIT_PCT=$limit_pct POWER_FACTOR=$power_factor \
      MINIMUM_FLOPS_PCT=$minimum_flops_pct FEED_SIZE_UM=1.0 LAYER_RC=$layer_rc THREADS=1 \
      timeout "$seconds" openroad -exit -no_init -no_splash -threads 1 -log "$out/$window.log" scripts/ir_drop_bist.tcl \
      > /dev/null 2>&1
    echo $? > "$out/$window.status"
  ) &
done
wait
failed=0
for window in "${windows[@]}"; do
  status=$(cat "$out/$window.status" 2>/dev/null || echo missing)
  grep -E '^(ir-drop|FAIL)' "$out/$window.log" 2>/dev/null
  if [ "$status" = 124 ]; then
    echo "ir-drop: $window: FAIL timed out after $seconds s"
    failed=1
  elif [ "$status" != 0 ] || grep -q '^FAIL' "$out/$window.log"; then
    echo "ir-drop: $window: FAIL exit $status, see $out/$window.log"
    failed=1
  elif [ "$(grep -c '^RESULT' "$out/$window.log")" -ne 2 ]; then
    echo "ir-drop: $window: FAIL no result for both rails, see $out/$window.log"
    failed=1
  fi
done
echo "ir-drop: estimates took $(( $(date +%s) - start )) s"
[ $failed -eq 0 ] || fail "see the window logs in $out"

# Summarize
parasitics=$(grep -h 'switching power from' "$out/bist_first.log" | sed 's/.*switching power from //')
echo "ir-drop: ESTIMATE, not a sign-off figure. It rests on the RTL bench's activity, mapped by name onto the netlist"
echo "ir-drop: of $database, on Liberty power at $corner with each macro access counted at its clock edge,"
echo "ir-drop: on $parasitics,"
echo "ir-drop: and on the feed points of $signoff_config. Static drop scales with power, so the drop at"
echo "ir-drop: $power_factor times the power is $power_factor times the one solved. Sign-off's ir check judges the workload."
printf 'ir-drop: %-12s %-4s %9s %11s %10s %9s\n' window rail power_mW drop_mV "pct_of_${volts}V" "pct_x$power_factor"
verdict=PASS
for window in "${windows[@]}"; do
  while read -r _ name rail drop_mv drop_pct scaled_pct power_mw judged; do
    printf 'ir-drop: %-12s %-4s %9.2f %11.2f %10.3f %9.3f %s\n' "$name" "$rail" "$power_mw" "$drop_mv" "$drop_pct" "$scaled_pct" "$judged"
    [ "$judged" = within ] || verdict=FAIL
  done < <(grep '^RESULT' "$out/$window.log")
done
if [ $verdict = PASS ]; then
  echo "ir-drop: PASS: at $power_factor times the estimated power every rail stays under the specification's $limit_pct%"
else
  fail "at $power_factor times the estimated power a rail reaches the specification's $limit_pct%"
fi
