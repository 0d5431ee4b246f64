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

# Every flop starts at a random value, so a reset must bring the unit up from
# any state, and each lane count takes its own seed.
for lanes in $lanes_list; do
  obj="$build/lanes$lanes"
  log="$build/lanes$lanes.log"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --x-initial unique --x-assign unique \
    --top-module tb_newton -GLANES="$lanes" --Mdir "$obj" "${sources[@]}" >"$build/build$lanes.log" 2>&1 \
    || fail "build at $lanes lanes, see $build/build$lanes.log"
  timeout 600 "$obj/Vtb_newton" +cases="$cases" +verilator+seed+"$lanes" +verilator+rand+reset+2 >"$log" 2>&1
  status=$?
  grep "^tb_newton" "$log"
  [ $status -eq 0 ] || fail "simulation at $lanes lanes exited with $status, see $log"
  grep -qx "PASS" "$log" || fail "simulation at $lanes lanes, see $log"
done

# Bad inputs: each run must fail, and with the message of the check it aims at.
first=${lanes_list%% *}
bad="$build/bad_cases"
rm -rf "$bad"
cp -r "$cases" "$bad" || fail "cannot copy $cases"
# the first replayed Newton update expects an angle one step off
python3 - "$cases/sequence.txt" "$bad/sequence.txt" <<'END' || fail "cannot write $bad/sequence.txt"
import sys
lines = open(sys.argv[1]).read().split("\n")
at = next(n for n, line in enumerate(lines) if line.startswith("M "))
fields = lines[at].split()
fields[-1] = format((int(fields[-1], 16) + 1) % 65536, "x")
lines[at] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines))
END
cmp -s "$cases/sequence.txt" "$bad/sequence.txt" && fail "the bad sequence equals the good one"

expect_fail() {
  local name=$1 message=$2
  shift 2
  local log="$build/bad_$name.log"
  timeout 600 "$build/lanes$first/Vtb_newton" "$@" >"$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] || grep -qx "PASS" "$log"; then
    fail "bad input $name passed, see $log"
  fi
  grep -q "$message" "$log" || fail "bad input $name failed without \"$message\", see $log"
  echo "tb_newton bad input $name: failed as it must ($message)"
}

expect_fail closed "closed where it must be open" +cases="$cases" +break=closed
expect_fail open "open outside its window" +cases="$cases" +break=open
expect_fail leak "gated clock rose with the enable low" +cases="$cases" +break=leak
expect_fail angle "angle [0-3]: done 1 w" +cases="$bad"

echo "PASS"
