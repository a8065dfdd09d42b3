#!/bin/sh
# Simulator hook

# Usage: sim_run.sh FILELIST TOP SEED [PLUSARGS...]
# SIM_START=random:N starts the design (module SIM_START_MODULE, stb_top by default)
# from a two-state state drawn from N instead of unknown values.
set -eu
list=$1
top=$2
seed=$3
shift 3
if [ -n "${SIM_START:-}" ]; then
  exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 4 \
    --two-state="$SIM_START" --two-state-module "${SIM_START_MODULE:-stb_top}" "$@"
fi
exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 4 "$@"
