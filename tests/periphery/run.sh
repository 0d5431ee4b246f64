#!/usr/bin/env bash
# Builds and runs the periphery unit testbenches in Verilator.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/periphery_test"
mkdir -p "$build"
cd "$root"

if ! command -v verilator >/dev/null; then
  echo "FAIL periphery: verilator not found"
  exit 1
fi

# Start states are random, as on silicon: --x-initial unique with
# +verilator+rand+reset+2 at run time.
flags=(--binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style)
models=(tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv)

passed=0
failed=0

build_bench() {
  local name=$1 top=$2
  shift 2
  if ! verilator "${flags[@]}" --top-module "$top" --Mdir "$build/$name" -o sim "$@" \
      > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

run_bench() {
  local name=$1 seed=$2
  shift 2
  local log="$build/$name.$seed.log"
  timeout 300 "$build/$name/sim" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" > "$log" 2>&1
  local status=$?
  local result
  result=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [[ $result == PASS* ]] && ! grep -q '^ERROR\|%Error\|Assertion failed' "$log"; then
    echo "$result"
    passed=$((passed + 1))
  else
    echo "FAIL $name seed $seed (exit $status): ${result:-no result line}, see $log"
    failed=$((failed + 1))
  fi
}

buffer_sources=(tests/periphery/tb_det_buffer.sv rtl/kivu_det_buffer.sv rtl/kivu_sram_256x64.sv
                rtl/kivu_clock_gate.sv "${models[@]}")
bus_sources=(tests/periphery/tb_buses.sv rtl/kivu_feedthrough.sv rtl/kivu_result_chain.sv
             rtl/kivu_clock_gate.sv "${models[@]}" tests/engine/clock_gate_monitor.sv)
bridge_sources=(tests/periphery/tb_bridge.sv rtl/kivu_sync.sv rtl/kivu_reset_sync.sv
                rtl/kivu_clock_gate.sv rtl/kivu_reg_port.sv rtl/kivu_bridge_core.sv "${models[@]}")

if build_bench det_buffer tb_det_buffer "${buffer_sources[@]}"; then
  run_bench det_buffer 1 +test_enable=0
  run_bench det_buffer 2 +test_enable=1
fi

if build_bench buses tb_buses "${bus_sources[@]}"; then
  run_bench buses 1
  run_bench buses 7
fi

# bad input: a result word's gate held closed loses the words pushed there
expect_bad() {
  local name=$1 seed=$2 message=$3
  shift 3
  local log="$build/$name.bad.log"
  timeout 300 "$build/$name/sim" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^FAIL' "$log" && grep -q "$message" "$log"; then
    echo "bad input $name $*: failed as it must ($message)"
    passed=$((passed + 1))
  else
    echo "FAIL bad input $name $* (exit $status): did not fail with \"$message\", see $log"
    failed=$((failed + 1))
  fi
}

if [ -x "$build/buses/sim" ]; then
  expect_bad buses 1 "closed where it must be open" +break=closed
else
  echo "FAIL bad input buses: no binary"
  failed=$((failed + 1))
fi

if build_bench bridge tb_bridge "${bridge_sources[@]}"; then
  run_bench bridge 1 +cfg_phase=1237
  run_bench bridge 5 +cfg_phase=3001
fi

if build_bench bridge_lanes3 tb_bridge -GLANES=3 "${bridge_sources[@]}"; then
  run_bench bridge_lanes3 3 +cfg_phase=450
fi

echo "periphery: $passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "FAIL periphery"
  exit 1
fi
echo "PASS periphery"
