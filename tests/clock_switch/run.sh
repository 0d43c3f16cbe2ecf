#!/usr/bin/env bash
# Clock switch run

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build=${CLOCK_SWITCH_BUILD:-$root/build/clock_switch}
time_limit=${CLOCK_SWITCH_TIMEOUT:-300}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "clock-switch: $*"
  echo "clock-switch: FAIL"
  exit 1
}

# List the sources
# The kit's cell and SRAM models come first, so that the RTL, which has no
# timescale of its own, takes theirs.
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
mkdir -p "$build" || fail "cannot make $build"
rm -f "$build"/*.log "$build"/*.vvp
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
sources=("${models[@]}" "$rtl_dir"/*.sv "$root/tests/clock_switch/clock_switch_tb.sv")
for file in "${sources[@]}"; do
  test -r "$file" || fail "cannot read $file"
done
echo "clock-switch: ${#sources[@]} sources, RTL from $rtl_dir"

# Compile once for both runs
# Icarus has no concurrent assertions, so the switch's own assertion is left
# out and the testbench checks the two branch enables instead. Its notes on
# the cell models' timing paths and on the sensitivity of always_comb blocks
# stay in the log and off the screen.
echo "clock-switch: compiling"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s clock_switch_tb \
  -o "$build/clock_switch.vvp" "${sources[@]}" > "$build/compile.log" 2>&1
status=$?
grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_\* processes" "$build/compile.log"
test $status -eq 0 || fail "compilation ended with status $status"

# Run the search unswitched and switched side by side
echo "clock-switch: running unswitched and switched, at most $time_limit s each"
start=$(date +%s)
for run in unswitched switched; do
  flag=0
  test $run = switched && flag=1
  timeout "$time_limit" vvp -n "$build/clock_switch.vvp" +switch=$flag > "$build/$run.log" 2>&1 &
  eval "pid_$run=$!"
done
wait "$pid_unswitched"
status_unswitched=$?
wait "$pid_switched"
status_switched=$?
echo "clock-switch: both runs ended after $(( $(date +%s) - start )) s"

# Judge each run
for run in unswitched switched; do
  eval "status=\$status_$run"
  grep "^clock_switch: " "$build/$run.log" | grep -v " REPORT "
  test $status -ne 124 || fail "$run run timed out after $time_limit s"
  test $status -eq 0 || fail "$run run ended with status $status"
  if grep -E "^(ERROR|FATAL|WARNING): |[Aa]ssert" "$build/$run.log"; then
    fail "$run run reported an error"
  fi
  grep -q "^clock_switch: PASS$" "$build/$run.log" || fail "$run run gave no PASS line"
done

# Compare the peak reports
grep "^clock_switch: REPORT " "$build/unswitched.log" > "$build/unswitched.reports"
grep "^clock_switch: REPORT " "$build/switched.log" > "$build/switched.reports"
count=$(wc -l < "$build/unswitched.reports")
test "$count" -gt 1 || fail "$count peak reports, where the search gives several"
if ! diff "$build/unswitched.reports" "$build/switched.reports"; then
  fail "peak reports differ between the runs"
fi
sed 's/^clock_switch: /clock-switch: /' "$build/switched.reports"
echo "clock-switch: $count peak reports identical in both runs"

# Sweep a return of clk_sel over the handover, with and without the rule
# Returning clk_sel before STATUS shows the new source active can enable both
# branches; the sweep must find that when the rule is broken, or it is blind,
# and must never find it when the rule is kept. It runs at four phases of
# clk_tcxo against clk_pll, a quarter of a clk_tcxo period apart.
echo "clock-switch: reversal sweep"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s reversal_tb -o "$build/reversal.vvp" \
  "${models[0]}" "${models[1]}" "$rtl_dir/acq_clock_switch.sv" "$root/tests/clock_switch/reversal_tb.sv" \
  > "$build/reversal_compile.log" 2>&1 || fail "reversal sweep did not compile"
for phase in 0.0 9.6 19.2 28.8; do
  for obey in 1 0; do
    log="$build/reversal_${obey}_$phase.log"
    timeout "$time_limit" vvp -n "$build/reversal.vvp" +obey=$obey +phase=$phase > "$log" 2>&1 \
      || fail "reversal sweep with obey=$obey at phase $phase ns ended with an error"
    line=$(grep "^reversal: " "$log") || fail "reversal sweep with obey=$obey at phase $phase ns gave no result"
    echo "clock-switch: $line"
    both=$(echo "$line" | sed -n "s/^reversal: obey=$obey phase=$phase ns: \([0-9]*\) of \([0-9]*\) changes.*/\1/p")
    test -n "$both" || fail "cannot read the reversal result for obey=$obey at phase $phase ns"
    if [ "$obey" = 1 ] && [ "$both" -ne 0 ]; then
      fail "both branches enabled with the clk_sel rule kept"
    fi
    if [ "$obey" = 0 ] && [ "$both" -eq 0 ]; then
      fail "the sweep found no hazard with the rule broken at phase $phase ns, so it cannot see one"
    fi
  done
done
echo "clock-switch: PASS"
