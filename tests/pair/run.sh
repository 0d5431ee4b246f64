#!/usr/bin/env bash
# Builds the two-copy testbench with Verilator and runs it.
set -u
cd "$(dirname "$0")/../.."

build=build/pair_test
seed=${SEED:-1}
mkdir -p "$build"

if ! command -v verilator >/dev/null; then
  echo "FAIL pair: verilator not found"
  exit 1
fi

# design files in design.json order, then the simulation models
python3 - "$build/files.f" <<'PY' || { echo "FAIL pair: no file list"; exit 1; }
import glob, json, sys
design = json.load(open("design.json"))
names = design["files"] + sorted(glob.glob("tb/models/*.sv"))
names += ["tests/pair/kivu_doa_pair.sv", "tests/pair/tb_pair.sv"]
with open(sys.argv[1], "w") as out:
    out.write("-Itests/cases\n")
    out.write("\n".join(names) + "\n")
PY

# build
start=$(date +%s)
verilator --binary --timing --x-initial unique --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_pair --Mdir "$build/obj" -o tb_pair --build-jobs 3 -j 3 \
  -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/tb_pair" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "FAIL pair: build failed, see $build/build.log"
  exit 1
fi
built=$(date +%s)

# run
log="$build/run.log"
timeout 120 "$build/obj/tb_pair" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - built ))
grep -v '^- ' "$log" | grep -v '^\s*$' | sed 's/^/  /'
result=$(grep -E '^PAIR (PASS|FAIL)' "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "$result" = "PAIR PASS" ] && ! grep -q 'PAIR FAIL\|%Error\|Assertion failed' "$log"; then
  echo "PASS pair: seed $seed, build $((built - start)) s, run $seconds s"
  exit 0
fi
echo "FAIL pair: seed $seed (exit $status), run $seconds s, see $log"
exit 1
