#!/usr/bin/env bash
# Four-state simulation of a file list and a top: simulate.sh FILELIST TOP [more options]
set -euo pipefail
filelist=$1
top=$2
shift 2
threads=${SIM_THREADS:-4}
exec poppy sim -f "$filelist" --top "$top" --seed "${SIM_SEED:-1}" --threads "$threads" --build-threads "$threads" "$@"
