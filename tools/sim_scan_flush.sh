#!/bin/bash
# Simulator run for the scan shift check: sim_scan_flush.sh FILE_LIST TOP LOG [+PLUSARG ..]
# Four states from X, cell models without timing, four threads. The exit status is the simulator's.
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 FILE_LIST TOP LOG [+PLUSARG ..]" >&2
  exit 2
fi
file_list=$1
top=$2
log=$3
shift 3

poppy sim -f "$file_list" --top "$top" --seed 1 --timescale 1ps/1ps -nospecify --threads 4 --build-threads 4 "$@" > "$log" 2>&1
