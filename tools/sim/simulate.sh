#!/usr/bin/env bash
# Simulator run of a file list
# Usage: simulate.sh FILE_LIST TOP THREADS [+PLUSARG ...]
# Compiles and runs in one step, in four states: registers start unknown. Cell models run without their
# specify blocks, so a gate-level run is zero-delay.
set -euo pipefail
list=$1
top=$2
threads=$3
shift 3
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads "$threads" -nospecify "$@"
