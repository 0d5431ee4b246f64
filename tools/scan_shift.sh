#!/usr/bin/env bash
# Scan shift bench of tests/scan with poppy:
#   scan_shift.sh OUT NAME THREADS SEED FILE...
# Compiles and runs tb_scan on the files given (bench, cell models, macro
# models, netlist) in four states, so that every flop starts at X, with OUT on
# the include path for chains.svh. The log goes to OUT/run_NAME.log and the
# exit status is poppy's: 0 when the run ends with $finish, 1 on $fatal, 124
# on the time-out.
set -uo pipefail

out=${1:?usage: scan_shift.sh OUT NAME THREADS SEED FILE...}
name=${2:?usage: scan_shift.sh OUT NAME THREADS SEED FILE...}
threads=${3:?usage: scan_shift.sh OUT NAME THREADS SEED FILE...}
seed=${4:?usage: scan_shift.sh OUT NAME THREADS SEED FILE...}
shift 4
[ "$#" -gt 0 ] || { echo "scan_shift.sh: no files"; exit 2; }
command -v poppy > /dev/null || { echo "scan_shift.sh: poppy is not on PATH"; exit 2; }

timeout 1800 poppy sim --top tb_scan --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  --seed "$seed" -I"$out" "$@" > "$out/run_$name.log" 2>&1
