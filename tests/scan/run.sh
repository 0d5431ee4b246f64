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
threads=${SCAN_THREADS:-2}

if [ ! -f "$netlist" ]; then
  echo "FAIL scan shift: no netlist $netlist"
  exit 1
fi
test -x "$root/tools/scan_shift.sh" || { echo "FAIL scan shift: no tools/scan_shift.sh"; exit 1; }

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

# build and run
# The simulator runs the bench in four states, so every flop starts at X and
# a bit that is X at scan_out counts as wrong. A flop behind the tied gate
# misses the shift edges while the gate is shut.
status=0
"$root/tools/scan_shift.sh" "$out" "$name" "$threads" 1 \
  "$here/tb_scan.sv" "$out/cells.sv" "$root"/tb/models/*.sv "$simulated" || status=$?
if [ ! -s "$out/run_$name.log" ]; then
  echo "FAIL scan shift: the simulator wrote no log (exit $status)"
  exit 1
fi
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
