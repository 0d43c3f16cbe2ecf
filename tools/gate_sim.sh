#!/usr/bin/env bash
# Timed gate-level simulation with Poppy
# Arguments: file list, top module, SDF annotation ([min:|max:]SCOPE=FILE),
# log file, then plusargs. Poppy's SDF summary and its timing-check report
# are restated as "gate-sim:" lines, so that the caller reads no Poppy
# message. A run without the summary, or with a summary that does not parse,
# fails.

set -u
list=$1
top=$2
sdf=$3
log=$4
shift 4
checks=${log%.log}.checks

# Simulate with the delays and timing checks of the SDF
# INTERCONNECT entries that end on a port of the annotated scope (the
# block's outputs) only act with -sdf_port_wires. Timing checks are reported,
# not turned into unknowns, and listed in the report file.
rm -f "$checks"
poppy sim -f "$list" --top "$top" --timescale-override 1ns/1ps -sdf "$sdf" -sdf_port_wires \
  -tchk_report "$checks" --threads 2 --build-threads 2 "$@" > "$log" 2>&1
status=$?
grep -v -e '^\[sdf\]' -e '^\[tchk\]' -e '^ *Time: ' "$log"

# Restate the annotation summary
summary=$(grep -m 1 '^\[sdf\]' "$log")
pattern='cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); TIMINGCHECK ([0-9]+) \(([0-9]+) applied\);.* skipped constructs ([0-9]+); parse errors ([0-9]+);.* coverage: ([0-9]+) of ([0-9]+) annotatable instances fully annotated \(([0-9]+) partial, ([0-9]+) not, ([0-9]+) path rows at default\)'
if [[ ! $summary =~ $pattern ]]; then
  echo "gate-sim: no annotation summary in $log"
  exit 1
fi
fields=("${BASH_REMATCH[@]:1}")
printf 'gate-sim: annotation cells=%s/%s cells_unknown=%s cell_type_mismatch=%s iopath=%s/%s interconnect=%s/%s unresolved=%s checks=%s/%s skipped=%s parse_errors=%s instances=%s/%s partial=%s none=%s default_paths=%s\n' \
  "${fields[0]}" "${fields[1]}" "${fields[2]}" "${fields[3]}" "${fields[5]}" "${fields[4]}" "${fields[7]}" "${fields[6]}" \
  "${fields[8]}" "${fields[10]}" "${fields[9]}" "${fields[11]}" "${fields[12]}" "${fields[13]}" "${fields[14]}" \
  "${fields[15]}" "${fields[16]}" "${fields[17]}"

# Restate the timing-check violations
if [ ! -f "$checks" ]; then
  echo "gate-sim: no timing-check report in $checks"
  exit 1
fi
awk -F '\t' 'NR > 1 && NF >= 8 { printf "gate-sim: violation %s %s %s at %s ps, short by %s ps\n", $4, $2, $3, $1, $8; count++ }
  END { printf "gate-sim: %d timing-check violations\n", count }' "$checks"
exit $status
