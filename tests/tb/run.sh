#!/usr/bin/env bash
# Build the testbench with Verilator and run every run that the design description lists.
#   tests/tb/run.sh                 all runs
#   tests/tb/run.sh workload chain  some runs, by test name
# DESIGN names the description (default design.json), BUILD the build folder (default
# build/tb) and JOBS the build threads (default 3).
# SEED moves the random start state of every run (default 1); SEED=0 starts from zeros.
set -u
cd "$(dirname "$0")/../.."

design=${DESIGN:-design.json}
build=${BUILD:-build/tb}
seed=${SEED:-1}
mkdir -p "$build"

# files and runs, from the design description
python3 - "$design" "$build" <<'EOF' || exit 1
import glob, json, os, sys
build = sys.argv[2]
design = json.load(open(sys.argv[1]))
bench = design["bench"]
folders = sorted(set(os.path.dirname(name) for name in design["files"]))
if len(folders) != 1:
    sys.exit("rtl files of %s are not in one folder: %s" % (sys.argv[1], " ".join(folders)))
missing = sorted(set(glob.glob(folders[0] + "/*.sv")) - set(design["files"]))
if missing:
    sys.exit("rtl files missing from " + sys.argv[1] + ": " + " ".join(missing))
with open(build + "/files.f", "w") as out:
    for folder in bench["inc"]:
        out.write("-I" + folder + "\n")
    for name in design["files"] + sorted(glob.glob("tb/models/*.sv")) + bench["files"]:
        out.write(name + "\n")
with open(build + "/runs.txt", "w") as out:
    for plusargs in bench["plusargs"]:
        out.write(plusargs + "\n")
with open(build + "/period.txt", "w") as out:
    out.write("%g\n" % design["clocks"][0]["period_ns"])
EOF

# build
verilator --binary --timing --x-initial unique --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module kivu_doa_tb --Mdir "$build/obj" -o kivu_doa_tb --build-jobs "${JOBS:-3}" \
  -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/kivu_doa_tb" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "BUILD FAILED, see $build/build.log"
  exit 1
fi

# runs
period=$(cat "$build/period.txt")
start_state="+verilator+rand+reset+2"
if [ "$seed" -eq 0 ]; then
  start_state="+verilator+rand+reset+0"
fi
failed=0
count=0
total_start=$(date +%s.%N)
index=0
while read -r plusargs; do
  index=$((index + 1))
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  count=$((count + 1))
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/kivu_doa_tb" $plusargs \
    +verilator+seed+$((seed * 100 + index)) $start_state \
    +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    printf 'PASS  %-16s %6.1f s\n' "$name" "$seconds"
  else
    printf 'FAIL  %-16s %6.1f s  (exit %d) %s\n' "$name" "$seconds" "$status" \
      "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done < "$build/runs.txt"
total=$(echo "$(date +%s.%N) - $total_start" | bc)

if [ "$count" -eq 0 ]; then
  echo "no run selected"
  exit 1
fi
printf '%d runs, %d failed, %.1f s\n' "$count" "$failed" "$total"
[ "$failed" -eq 0 ]
