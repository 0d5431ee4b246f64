#!/usr/bin/env bash
# Clear-on-read unit tests in Verilator, on rtl/ and on two bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/clear_test"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

for tool in verilator timeout patch; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL clear: $tool not found"
    exit 1
  fi
done

# bad inputs: rtl/ with release 1.2's bridge or sequencer, which clear nothing
make_bad() {
  local name=$1
  rm -rf "$build/$name"
  mkdir -p "$build/$name/rtl"
  cp rtl/*.sv "$build/$name/rtl/"
  if ! patch -s -p1 -d "$build/$name" < "tests/faults/$name.patch" > "$build/$name.patch.log" 2>&1; then
    echo "FAIL clear: tests/faults/$name.patch does not apply to rtl/, see $build/$name.patch.log"
    exit 1
  fi
}
make_bad release_1_2_bridge
make_bad release_1_2_sequencer

# Start states are random, as in tests/periphery. The sequencer's own
# assertions stay on, so angle_done outside a Newton wait fails the run.
# JOBS sets the build threads (default 3).
jobs=${JOBS:-3}
flags=(--binary --timing --assert -j "$jobs" --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style)
models=(tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv)

build_bench() {
  local name=$1 top=$2
  shift 2
  if ! timeout 900 verilator "${flags[@]}" --top-module "$top" --Mdir "$build/$name" -o sim "$@" \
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
  result=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
  grep -E '^FAIL  ' "$log" | sed "s/^FAIL  \([^:]*\).*/FAIL $name seed $seed: \1/"
  if [ $status -eq 0 ] && [[ $result == PASS* ]] && ! grep -q '^ERROR\|%Error\|Assertion failed' "$log"; then
    echo "$result (seed $seed)"
    passed=$((passed + 1))
  else
    echo "FAIL $name seed $seed (exit $status): ${result:-no result line}, see $log"
    failed=$((failed + 1))
  fi
}

# A bad input must run to its end and fail with the given case.
expect_bad() {
  local name=$1 seed=$2 message=$3
  shift 3
  local log="$build/$name.bad.log"
  timeout 300 "$build/$name/sim" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^FAIL tb_' "$log" && grep -q "^FAIL  $message" "$log"; then
    echo "bad input $name: failed as it must ($(grep -c '^FAIL  ' "$log") cases, \"$message\" among them)"
    passed=$((passed + 1))
  else
    echo "FAIL bad input $name (exit $status): did not fail with \"$message\", see $log"
    failed=$((failed + 1))
  fi
}

bridge_files() {
  local folder=$1
  echo tests/clear/tb_clear_bridge.sv "$folder/kivu_sync.sv" "$folder/kivu_reset_sync.sv" \
    "$folder/kivu_clock_gate.sv" "$folder/kivu_reg_port.sv" "$folder/kivu_bridge_core.sv" "${models[@]}"
}

sequencer_files() {
  local folder=$1
  echo "$folder/kivu_pkg.sv" "$folder/kivu_sequencer.sv" tests/clear/tb_clear_sequencer.sv
}

# the RTL
# shellcheck disable=SC2046
if build_bench bridge tb_clear_bridge $(bridge_files rtl); then
  run_bench bridge 1 +cfg_phase=1238
  run_bench bridge 5 +cfg_phase=3002
fi

# shellcheck disable=SC2046
if build_bench sequencer tb_clear_sequencer $(sequencer_files rtl); then
  run_bench sequencer 1
  run_bench sequencer 5
fi

# bad inputs
# shellcheck disable=SC2046
if build_bench bridge_release tb_clear_bridge $(bridge_files "$build/release_1_2_bridge/rtl"); then
  expect_bad bridge_release 1 "drop in the sampling cycle" +cfg_phase=1238
fi

# shellcheck disable=SC2046
if build_bench sequencer_release tb_clear_sequencer $(sequencer_files "$build/release_1_2_sequencer/rtl"); then
  expect_bad sequencer_release 1 "update ends in the sampling cycle"
fi

echo "clear: $passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "FAIL clear"
  exit 1
fi
echo "PASS clear"
