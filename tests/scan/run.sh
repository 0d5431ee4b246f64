#!/usr/bin/env bash
# Scan shift simulation of a netlist: run.sh NETLIST [--cut CHAIN | --tie-low-gate INSTANCE]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:?usage: run.sh NETLIST [--cut CHAIN | --tie-low-gate INSTANCE]}
cut=""
gate=""
case "${2:-}" in
  --cut) cut=${3:?--cut needs a chain number} ;;
  --tie-low-gate) gate=${3:?--tie-low-gate needs an instance name} ;;
  "") ;;
  *) echo "FAIL scan shift: unknown option $2"; exit 1 ;;
esac
python=${PYTHON:-python3}
out=${SCAN_OUT:-$root/build/checks/scan}
threads=${SCAN_THREADS:-4}

if [ ! -f "$netlist" ]; then
  echo "FAIL scan shift: no netlist $netlist"
  exit 1
fi
command -v verilator > /dev/null || { echo "FAIL scan shift: verilator is not on PATH"; exit 1; }

# models and chain table
mkdir -p "$out"
"$python" "$here/scan_prepare.py" --netlist "$netlist" --out "$out" ${cut:+--cut-chain "$cut"} \
  ${gate:+--tie-low-gate "$gate"} || { echo "FAIL scan shift: scan_prepare.py stopped"; exit 1; }
simulated=$netlist
name=good
if [ -n "$cut" ]; then
  simulated=$out/netlist_cut.v
  name=cut
fi
if [ -n "$gate" ]; then
  simulated=$out/netlist_gate.v
  name=gate
fi

# build
# Verilator runs make of its own, which must not take the options of a make
# that called this script.
unset MAKEFLAGS MAKELEVEL MFLAGS
# The netlist carries no timescale, and its unused outputs and wide cell
# expressions trip lint warnings that say nothing about the shift.
# The C++ is built unoptimised and in separate files, because the grouped,
# optimised build of the flat netlist took 40 minutes against 3 for this one.
verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique \
  --output-groups 0 -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  --top-module tb_scan -Mdir "$out/obj_$name" -I"$out" \
  "$here/tb_scan.sv" "$out/cells.sv" "$root"/tb/models/*.sv "$simulated" \
  > "$out/build_$name.log" 2>&1 || { tail -n 30 "$out/build_$name.log"; echo "FAIL scan shift: build failed"; exit 1; }

# run
# A flop behind the tied gate keeps its random start value while the gate is
# shut, so the wrong bits depend on the seed. It is printed to repeat a run.
seed=""
if [ -n "$gate" ]; then
  seed=${SCAN_SEED:-$((RANDOM + 1))}
  echo "seed $seed (SCAN_SEED)"
fi
status=0
timeout 1800 "$out/obj_$name/Vtb_scan" +verilator+rand+reset+2 ${seed:+"+verilator+seed+$seed"} \
  > "$out/run_$name.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL)|passed, .* failed" "$out/run_$name.log" || true

# Every chain with a flop behind the tied gate must fail, and every other
# chain must shift as before.
if [ -n "$gate" ]; then
  if "$python" "$here/scan_verdict.py" --log "$out/run_$name.log" --status "$status" \
    --expect "$out/gate_chains.txt"; then
    echo "PASS the gate $gate with its test enable tied low fails the scan shift, as expected"
    exit 0
  fi
  echo "FAIL the gate $gate with its test enable tied low was not caught (exit $status, log $out/run_$name.log)"
  exit 1
fi

if [ -z "$cut" ]; then
  if [ "$status" -eq 0 ] && grep -q "^16 passed, 0 failed$" "$out/run_$name.log"; then
    echo "PASS scan shift of $netlist"
    exit 0
  fi
  echo "FAIL scan shift of $netlist (exit $status, log $out/run_$name.log)"
  exit 1
fi

# A cut chain must fail alone, with the other fifteen shifting as before.
if [ "$status" -ne 0 ] && grep -q "^FAIL chain $cut:" "$out/run_$name.log" \
  && grep -q "^15 passed, 1 failed" "$out/run_$name.log"; then
  echo "PASS the cut chain $cut fails the scan shift, as expected"
  exit 0
fi
echo "FAIL the cut chain $cut was not caught (exit $status, log $out/run_$name.log)"
exit 1
