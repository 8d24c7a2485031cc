#!/bin/sh
# Four-state simulation in Poppy: tools/fourstate.sh FILES.f TOP WORK_DIR [gates]
# Every register and memory starts unknown (the simulator's default). With
# gates, the cell models' timing is left out and the netlist runs by function.
set -e
files=$1
top=$2
work=$3
options=
if [ "$4" = gates ]; then
  options=-nospecify
fi
mkdir -p "$work"
exec poppy sim --timescale 1ns/1ps --threads 2 --build-threads 2 --cache "$work/cache" $options \
  -f "$files" --top "$top" --seed 1
