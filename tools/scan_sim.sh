#!/usr/bin/env bash
# Scan shift simulation with Poppy
# Arguments: file list, top module, then plusargs. The netlist runs in four
# states without its specify blocks, and Poppy exits with 1 on $fatal.

set -u
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify --threads 4 --build-threads 4 "$@"
