#!/usr/bin/env bash
# Load share of register groups on the bench's workload run
#   tests/power/load_share.sh [--rst FILE]
# The run is the one tests/tb/run.sh makes for +test=workload (same files,
# plusargs, seed and start state), with tests/power/load_probe.sv bound in.
# EXTRA_PLUSARGS is added to the run's plusargs.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/load_share}
seed=${SEED:-1}
rst=""
if [ $# -eq 2 ] && [ "$1" = "--rst" ]; then
  rst=$2
elif [ $# -ne 0 ]; then
  echo "usage: tests/power/load_share.sh [--rst FILE]"
  exit 2
fi

fail() {
  echo "FAIL load share: $1"
  exit 1
}

for tool in verilator python3 timeout bc; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build"

# files, the workload's plusargs and its place in the list, from design.json
python3 - "$build" <<'EOF' || fail "design.json gives no single workload run"
import glob, json, sys
build = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
with open(build + "/files.f", "w") as out:
    for folder in bench["inc"]:
        out.write("-I" + folder + "\n")
    for name in design["files"] + sorted(glob.glob("tb/models/*.sv")) + bench["files"]:
        out.write(name + "\n")
    out.write("tests/power/load_probe.sv\n")
runs = [(index, plusargs) for index, plusargs in enumerate(bench["plusargs"], 1)
        if "+test=workload" in plusargs.split()]
if len(runs) != 1:
    sys.exit(1)
with open(build + "/run.txt", "w") as out:
    out.write("%d %s\n" % runs[0])
with open(build + "/period.txt", "w") as out:
    out.write("%g\n" % design["clocks"][0]["period_ns"])
EOF

# build, with the bench's options
start=$(date +%s.%N)
verilator --binary --timing --x-initial unique --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module kivu_doa_tb --Mdir "$build/obj" -o kivu_doa_tb --build-jobs 3 \
  -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/kivu_doa_tb" ]; then
  grep -m 20 '%Error' "$build/build.log"
  fail "build failed, see $build/build.log"
fi
built=$(date +%s.%N)

# run
read -r index plusargs < "$build/run.txt"
period=$(cat "$build/period.txt")
start_state="+verilator+rand+reset+2"
if [ "$seed" -eq 0 ]; then
  start_state="+verilator+rand+reset+0"
fi
run_args="$plusargs +verilator+seed+$((seed * 100 + index)) $start_state +period_ns=$period ${EXTRA_PLUSARGS:-}"
log="$build/workload.log"
# shellcheck disable=SC2086
timeout 600 "$build/obj/kivu_doa_tb" $run_args > "$log" 2>&1
status=$?
finished=$(date +%s.%N)
[ $status -eq 0 ] || fail "the run exited with $status, see $log"

# table
table_args=(--tsv "$build/load_share.tsv" --run "$(echo "$run_args" | xargs)")
command="tests/power/load_share.sh"
if [ -n "$rst" ]; then
  command="$command --rst $rst"
  table_args+=(--rst "$rst")
fi
python3 tests/power/load_table.py "$log" --command "$command" "${table_args[@]}" || exit 1
printf 'build %.0f s, run %.1f s\n' "$(echo "$built - $start" | bc)" "$(echo "$finished - $built" | bc)"
