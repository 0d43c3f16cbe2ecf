#!/usr/bin/env bash
# Gate-level activity runs with Verilator
# Verilator stands in for Poppy here: on this netlist Poppy's activity output
# took five to six minutes for each window, and poppy verilate falls back to
# its slow form on this bench.
#
# build FOLDER LIBERTY LIST: cell models from the Liberty, then the bench
# run FOLDER PLUSARGS: one workload run, from the project root

set -u
command=$1
folder=$2
shift 2

case $command in
  build)
    liberty=$1
    list=$2
    here=$(cd "$(dirname "$0")/../tests/power" && pwd)
    mkdir -p "$folder"

    # Verilator cannot run the kit's cell primitives, so the cells come from
    # the Liberty. The clock gate has no function there and comes from the list.
    yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $folder/cells.v" || exit 1

    # Most of the netlist's names begin with an underscore, which Verilator
    # leaves out of a trace unless told.
    exec verilator --cc --exe --build -j 4 --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
      --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      -Wno-fatal -Wno-lint -Wno-style --Mdir "$folder/obj" --top-module comino_acq_tb -o bench \
      "$here/power_trace.vlt" "$folder/cells.v" -f "$list" "$here/power_harness.cpp"
    ;;
  run)
    exec "$folder/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 "$@"
    ;;
  *)
    echo "power_sim: unknown command $command"
    exit 1
    ;;
esac
