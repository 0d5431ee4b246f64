#!/usr/bin/env bash
# Newton unit and peak selector tests in Verilator, at 2, 3, 4 and 6 lanes
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/newton_test"
cases="${CASES:-$root/tests/cases/newton}"
lanes_list="${LANES_LIST:-2 3 4 6}"

fail() {
  echo "FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
mkdir -p "$build" || fail "cannot make $build"

# The committed vectors must be what the generator writes today.
python3 "$root/tests/newton/make_vectors.py" --out "$build/vectors" || fail "vector generator"
if [ "$cases" = "$root/tests/cases/newton" ]; then
  diff -rq "$build/vectors" "$cases" || fail "tests/cases/newton is stale, rerun tests/newton/make_vectors.py"
fi

sources=(
  "$root/rtl/kivu_pkg.sv"
  "$root/rtl/kivu_clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/kivu_step_divider.sv"
  "$root/rtl/kivu_reciprocal.sv"
  "$root/rtl/kivu_gram_solver.sv"
  "$root/rtl/kivu_newton.sv"
  "$root/rtl/kivu_peak.sv"
  "$root/tests/engine/clock_gate_monitor.sv"
  "$root/tests/newton/tb_newton.sv"
)

for lanes in $lanes_list; do
  obj="$build/lanes$lanes"
  log="$build/lanes$lanes.log"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module tb_newton -GLANES="$lanes" --Mdir "$obj" "${sources[@]}" >"$build/build$lanes.log" 2>&1 \
    || fail "build at $lanes lanes, see $build/build$lanes.log"
  timeout 600 "$obj/Vtb_newton" +cases="$cases" >"$log" 2>&1
  status=$?
  grep "^tb_newton" "$log"
  [ $status -eq 0 ] || fail "simulation at $lanes lanes exited with $status, see $log"
  grep -qx "PASS" "$log" || fail "simulation at $lanes lanes, see $log"
done

echo "PASS"
