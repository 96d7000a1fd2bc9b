#!/bin/bash
# Simulator run for the reset check: sim_reset_x.sh FILE_LIST TOP LOG
# Four states from X, no timing checks, one thread. The exit status is the simulator's.
set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 FILE_LIST TOP LOG" >&2
  exit 2
fi
file_list=$1
top=$2
log=$3

poppy sim -f "$file_list" --top "$top" --seed 1 --timescale 1ps/1ps -nospecify --threads 1 > "$log" 2>&1
