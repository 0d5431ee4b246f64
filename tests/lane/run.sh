#!/usr/bin/env bash
# Lane unit tests, the steering table and single lanes against the model's vectors
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane_test"
cases="tests/cases/lane"
rtl=(rtl/kivu_pkg.sv rtl/kivu_sincos.sv rtl/kivu_steer.sv rtl/kivu_complex_multiply.sv
     rtl/kivu_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/kivu_position_table.sv rtl/kivu_lane.sv
     tests/engine/clock_gate_monitor.sv)
passed=0
failed=0

cd "$root"
mkdir -p "$build"

fail() {
  echo "FAIL tests/lane: $1"
  echo "lane: $passed passed, $((failed + 1)) failed"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# generated files up to date
python3 model/gen_sincos.py --check || fail "rtl/kivu_sincos.sv tables differ from the model"
rm -rf "$build/cases"
python3 tests/lane/gen_lane_vectors.py --out "$build/cases" || fail "vector generator failed"
diff -r -q "$cases" "$build/cases" || fail "$cases differs from the model, rerun tests/lane/gen_lane_vectors.py"

# run_bench NAME TOP CASES VERILATOR-ARGUMENTS...
run_bench() {
  local name=$1 top=$2 vectors=$3
  shift 3
  echo "== $name"
  if ! timeout 600 verilator --binary --timing --assert -j 2 --top-module "$top" \
       --Mdir "$build/$name" -o "$top" "$@" > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "$name: build failed"
    failed=$((failed + 1))
    return
  fi
  timeout 300 "$build/$name/$top" +cases="$vectors" > "$build/$name.log" 2>&1
  local status=$?
  grep -v '^- ' "$build/$name.log"
  if [ $status -eq 0 ] && grep -q "^PASS $top" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    echo "$name: exit status $status"
    failed=$((failed + 1))
  fi
}

run_bench tb_sincos tb_sincos "$cases" rtl/kivu_pkg.sv rtl/kivu_sincos.sv tests/lane/tb_sincos.sv
for config in "4 1" "3 2" "6 5" "2 0"; do
  read -r lanes lane <<< "$config"
  run_bench "tb_lane_${lanes}_${lane}" tb_lane "$cases/lanes${lanes}_lane${lane}" \
    -GLANES="$lanes" -GLANE="$lane" "${rtl[@]}" tests/lane/tb_lane.sv
done

# Bad inputs on lane 0 of 2: each run must fail, with the message of the check
# it aims at. The gate's enable held low loses the lane's own position writes,
# and a wrong S0 in the pass after the reset stands for a table that kept its
# old positions.
expect_bad() {
  local name=$1 message=$2
  shift 2
  local log="$build/bad_$name.log"
  if [ ! -x "$build/tb_lane_2_0/tb_lane" ]; then
    echo "bad input $name: no tb_lane_2_0 binary"
    failed=$((failed + 1))
    return
  fi
  timeout 300 "$build/tb_lane_2_0/tb_lane" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] || grep -q "^PASS tb_lane" "$log" || ! grep -q "$message" "$log"; then
    echo "bad input $name: did not fail with \"$message\" (exit $status), see $log"
    failed=$((failed + 1))
  else
    echo "bad input $name: failed as it must ($message)"
    passed=$((passed + 1))
  fi
}

bad="$build/bad_cases"
rm -rf "$bad"
cp -r "$cases/lanes2_lane0" "$bad"
python3 - "$cases/lanes2_lane0/rewrite_sums.txt" "$bad/rewrite_sums.txt" <<'END' || fail "cannot write the bad sums"
import sys
lines = open(sys.argv[1]).read().split("\n")
passes = [n for n, line in enumerate(lines) if line and not line.startswith("//")]
fields = lines[passes[4]].split()
fields[1] = format(int(fields[1], 16) ^ 1, "016x")
lines[passes[4]] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines))
END
expect_bad closed "closed where it must be open" +cases="$cases/lanes2_lane0" +break=closed
expect_bad sums "sum_c is" +cases="$bad"

if [ $failed -ne 0 ]; then
  echo "FAIL tests/lane"
  echo "lane: $passed passed, $failed failed"
  exit 1
fi
echo "PASS tests/lane"
echo "lane: $passed passed, $failed failed"
