#!/bin/bash
# Equivalence of the placed netlist with the RTL
#
# Usage: tools/eqcheck.sh FLOW_BUILD [RTL_DIR], from the project root. eqcheck refuses
# inputs behind a symbolic link or in its own folder, so the job runs in the
# real build folder with its inputs one folder below.
set -euo pipefail
build=$(realpath "$1")
rtl=${2:-rtl}
results=$build/results/ihp-sg13g2/comino_acq/base
work=$build/eqcheck
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $macros; do
    libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

test -f "$results/3_place.odb" || { echo "eqcheck: no placed design in $results"; exit 1; }
test -d "$build/synth/stages" || { echo "eqcheck: no synthesis stages in $build/synth"; exit 1; }
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs
echo "eqcheck: writing the reference"
gatesyn ref --top comino_acq $(for lib in $libs; do echo --lib $lib; done) --remove-port scan_out \
    --findings "$work/in/reference.found" -o "$work/in/reference.v" $(ls "$rtl"/*.sv | sort) > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 1; }

# Placed netlist, without the scan outputs
echo "eqcheck: writing the placed netlist"
EQ_ODB=$results/3_place.odb EQ_NETLIST=$work/in/placed.v laypnr -exit tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }
cp -r "$build/synth/stages" "$work/in/stages"

# Job: scan held off, every clock listed
lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: 'comino_acq'
verilog_design2_top: 'comino_acq'
liberty_files: ['$lib_list']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_pll, clk_tcxo, clk_adc, scan_clk]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: 8
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
YAML

echo "eqcheck: proving the placed netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL (exit $status)"
    exit 1
fi
echo "eqcheck: PASS"
