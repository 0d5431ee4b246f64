#!/usr/bin/env bash
# Engine test: model detections through the whole engine at 2 to 6 lanes
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/engine_test"
cases="${ENGINE_CASES:-tests/cases/engine}"
lane_counts="${ENGINE_LANES:-4 6 5 3 2}"
extra_rtl="${ENGINE_EXTRA_RTL:-}"
passed=0
failed=0

cd "$root"
mkdir -p "$build"

fail() {
  echo "engine: $1"
  echo "engine: $passed passed, $((failed + 1)) failed"
  echo "FAIL"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# committed cases up to date with the model
rm -rf "$build/cases"
mkdir -p "$build/cases"
python3 tests/cases/engine/gen_engine_cases.py --out "$build/cases" || fail "case generator failed"
diff -r -q tests/cases/engine "$build/cases" -x '*.py' -x __pycache__ \
  || fail "tests/cases/engine differs from the model, rerun its generator"

for lanes in $lane_counts; do
  dir="$build/lanes$lanes"
  echo "== LANES=$lanes"
  # shellcheck disable=SC2086
  if ! timeout 900 verilator --binary --timing --assert -j 3 --timescale 1ns/100ps \
       -Wno-fatal --top-module tb_engine -GLANES="$lanes" --Mdir "$dir" -o tb_engine \
       rtl/kivu_pkg.sv $extra_rtl -y rtl -y tb/models tests/engine/clock_gate_monitor.sv tests/engine/tb_engine.sv \
       > "$build/lanes$lanes.build.log" 2>&1; then
    tail -20 "$build/lanes$lanes.build.log"
    echo "engine: LANES=$lanes build failed"
    failed=$((failed + 1))
    continue
  fi
  if timeout 900 "$dir/tb_engine" +cases="$cases" > "$build/lanes$lanes.log" 2>&1 \
     && grep -q '^PASS$' "$build/lanes$lanes.log"; then
    grep 'tb_engine:' "$build/lanes$lanes.log"
    passed=$((passed + 1))
  else
    tail -30 "$build/lanes$lanes.log"
    echo "engine: LANES=$lanes failed"
    failed=$((failed + 1))
  fi
done

# Bad input: bank 3's write data gate held closed must fail the run, and the
# gate must be reported as never opened.
first=${lane_counts%% *}
if [ -x "$build/lanes$first/tb_engine" ]; then
  log="$build/bad_closed.log"
  timeout 900 "$build/lanes$first/tb_engine" +cases="$cases" +break=closed > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && ! grep -q '^PASS$' "$log" && grep -q "gate write data 3 never opened" "$log"; then
    echo "engine: bad input (write data 3 held closed) failed as it must"
    passed=$((passed + 1))
  else
    echo "engine: bad input (write data 3 held closed) did not fail as it must, see $log"
    failed=$((failed + 1))
  fi
else
  echo "engine: no LANES=$first binary for the bad input"
  failed=$((failed + 1))
fi

echo "engine: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
