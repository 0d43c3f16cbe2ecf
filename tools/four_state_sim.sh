#!/usr/bin/env bash
# Four-state simulation with Poppy
# Arguments: file list, top module, seed, then plusargs. Poppy runs in four
# states and exits with 1 on $error, $fatal or a failed assertion.

set -u
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" "$@"
