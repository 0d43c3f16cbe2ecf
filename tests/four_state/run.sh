#!/usr/bin/env bash
# Four-state reset run

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build=${FOUR_STATE_BUILD:-$root/build/four_state}
simulator=${FOUR_STATE_SIM:-$root/tools/four_state_sim.sh}
seed=${FOUR_STATE_SEED:-1}
time_limit=${FOUR_STATE_TIMEOUT:-120}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "four-state: $*"
  echo "four-state: FAIL"
  exit 1
}

# Write the source list
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
test -x "$simulator" || fail "no simulator command at $simulator"
mkdir -p "$build" || fail "cannot make $build"
rm -f "$build"/*.log "$build"/sources.f
sources=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$rtl_dir"/*.sv
  "$root/tests/four_state/four_state_tb.sv"
)
echo "+define+FUNCTIONAL" > "$build/sources.f"
for file in "${sources[@]}"; do
  test -r "$file" || fail "cannot read $file"
  echo "$file" >> "$build/sources.f"
done
echo "four-state: ${#sources[@]} sources, RTL from $rtl_dir, seed $seed"

# Run both cases side by side
echo "four-state: running the fast and slow cases, at most $time_limit s each"
start=$(date +%s)
for name in fast slow; do
  timeout "$time_limit" "$simulator" "$build/sources.f" four_state_tb "$seed" +case=$name \
    > "$build/$name.log" 2>&1 &
  eval "pid_$name=$!"
done
wait "$pid_fast"
status_fast=$?
wait "$pid_slow"
status_slow=$?
echo "four-state: both cases ended after $(( $(date +%s) - start )) s"

# Judge each case
result=0
for name in fast slow; do
  eval "status=\$status_$name"
  grep "four_state: " "$build/$name.log" | grep -v " report "
  if test $status -eq 124; then
    echo "four-state: $name case timed out after $time_limit s"
    result=1
  elif test $status -ne 0; then
    echo "four-state: $name case ended with status $status, last lines of $build/$name.log:"
    tail -15 "$build/$name.log"
    result=1
  elif ! grep -q "^four_state: PASS$" "$build/$name.log"; then
    echo "four-state: $name case gave no PASS line"
    result=1
  fi
done
test $result -eq 0 || fail "see the logs in $build"
echo "four-state: PASS"
