#!/usr/bin/env bash
# Run the top testbench on a copy of the RTL with one mutant applied.
#   tests/mutants/run_bench.sh MUTANT START [TEST...]
# MUTANT is a number known to apply_mutant.py or 'none'. START is the state the
# registers hold before reset: zeros, ones or random:SEED, or several of them
# separated by commas.
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: $0 MUTANT zeros|ones|random:SEED [TEST...]"
  exit 2
fi
mutant=$1
start=$2
shift 2

start_args() {
  case "$1" in
    zeros) echo "+verilator+rand+reset+0 +verilator+seed+1" ;;
    ones) echo "+verilator+rand+reset+1 +verilator+seed+1" ;;
    random:*) echo "+verilator+rand+reset+2 +verilator+seed+${1#random:}" ;;
    *) return 1 ;;
  esac
}

starts=$(echo "$start" | tr ',' ' ')
for state in $starts; do
  start_args "$state" > /dev/null || { echo "unknown start state $state"; exit 2; }
done

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "$tool not found"; exit 1; }
done

build=build/mutants/bench_$mutant
rtl=$build/rtl
mkdir -p "$build"
python3 tests/mutants/apply_mutant.py "$mutant" --out "$rtl" || exit 1

# files and runs from design.json, with the RTL taken from the copy
python3 - "$build" "$rtl" <<'PY' || exit 1
import glob, json, os, sys
build, rtl = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
bench = design["bench"]
with open(build + "/files.f", "w") as out:
    for folder in bench["inc"]:
        out.write("-I" + folder + "\n")
    for name in design["files"]:
        out.write(os.path.join(rtl, os.path.basename(name)) + "\n")
    for name in sorted(glob.glob("tb/models/*.sv")) + bench["files"]:
        out.write(name + "\n")
with open(build + "/runs.txt", "w") as out:
    for plusargs in bench["plusargs"]:
        out.write(plusargs + "\n")
with open(build + "/period.txt", "w") as out:
    out.write("%g\n" % design["clocks"][0]["period_ns"])
PY

if ! verilator --binary --timing --x-initial unique --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --top-module kivu_doa_tb --Mdir "$build/obj" -o kivu_doa_tb --build-jobs 3 \
     -f "$build/files.f" > "$build/build.log" 2>&1 || [ ! -x "$build/obj/kivu_doa_tb" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "BUILD FAILED, see $build/build.log"
  exit 1
fi

period=$(cat "$build/period.txt")
failed=0
count=0
for state in $starts; do
  while read -r plusargs; do
    test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
      continue
    fi
    count=$((count + 1))
    log="$build/$test.$state.log"
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/kivu_doa_tb" $plusargs $(start_args "$state") +period_ns="$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      printf 'PASS  mutant %-4s %-9s %s\n' "$mutant" "$state" "$test"
    else
      printf 'FAIL  mutant %-4s %-9s %s (exit %d) %s\n' "$mutant" "$state" "$test" "$status" \
        "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
      failed=$((failed + 1))
    fi
  done < "$build/runs.txt"
done

if [ "$count" -eq 0 ]; then
  echo "no run selected"
  exit 1
fi
echo "mutant $mutant from $start: $count runs, $failed failed"
[ "$failed" -eq 0 ]
