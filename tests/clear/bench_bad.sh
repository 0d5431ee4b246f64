#!/usr/bin/env bash
# Bad inputs of the testbench. Its clear run must fail on rtl/ with
#   release_1_2_bridge     release 1.2's bridge, whose reads clear nothing
#   release_1_2_sequencer  release 1.2's sequencer, which keeps NEWTON_MAX
# (the patches of the same names in tests/faults), and the check fails unless
# both runs build and then fail in the bench itself (a BENCH FAIL line). A
# build that fails, or a run that passes, fails it.
#   tests/clear/bench_bad.sh [release_1_2_bridge|release_1_2_sequencer|good ...]
# The third variant, rtl/ as it is, is the good input on which this check
# itself must fail; it is run by hand only (tests/clear/README.rst).
# BUILD names the build folder (default build/clear_bench_bad), JOBS the build
# threads of each variant (default 3).
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/clear_bench_bad}
variants=("$@")
[ ${#variants[@]} -eq 0 ] && variants=(release_1_2_bridge release_1_2_sequencer)

# prepare one variant: its RTL folder and a design description naming it
prepare() {
  local variant=$1 dir=$build/$1
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  case $variant in
    good) ;;
    release_1_2_bridge|release_1_2_sequencer)
      patch -s -p1 -d "$dir" < "tests/faults/$variant.patch" \
        || { echo "$variant: tests/faults/$variant.patch does not apply to rtl/"; return 1; } ;;
    *)
      echo "unknown variant $variant"; return 1 ;;
  esac
  python3 - design.json rtl "$dir/rtl" "$dir/design.json" <<'EOF' || return 1
import json, os, sys
source, old, new, out = sys.argv[1:]
design = json.load(open(source))
files = []
for name in design["files"]:
    if os.path.dirname(name) != old:
        sys.exit("%s: %s is not in %s" % (source, name, old))
    files.append(os.path.join(new, os.path.basename(name)))
    if not os.path.isfile(files[-1]):
        sys.exit("missing " + files[-1])
design["files"] = files
json.dump(design, open(out, "w"), indent=2)
EOF
}

run_variant() {
  local variant=$1 dir=$build/$1
  prepare "$variant" > "$dir.prepare.log" 2>&1 || { cat "$dir.prepare.log"; return 1; }
  DESIGN=$dir/design.json BUILD=$dir/tb JOBS=${JOBS:-3} bash tests/tb/run.sh clear > "$dir.log" 2>&1
  local status=$?
  if grep -q 'BUILD FAILED\|no run selected' "$dir.log"; then
    echo "ERROR $variant: the bench did not run"; tail -n 5 "$dir.log"; return 1
  fi
  if [ $status -eq 0 ]; then
    echo "ERROR $variant: the clear run passed on a bad input"; return 1
  fi
  local reason
  reason=$(grep -m 1 'BENCH FAIL' "$dir"/tb/*.log)
  if [ -z "$reason" ]; then
    echo "ERROR $variant: the clear run ended without a BENCH FAIL line"; tail -n 5 "$dir.log"; return 1
  fi
  echo "caught $variant: ${reason#*:}"
}

mkdir -p "$build"
pids=()
for variant in "${variants[@]}"; do
  mkdir -p "$build/$variant"
  run_variant "$variant" > "$build/$variant.result" 2>&1 &
  pids+=($!)
done
failed=0
for index in "${!variants[@]}"; do
  wait "${pids[$index]}" || failed=$((failed + 1))
  cat "$build/${variants[$index]}.result"
done
if [ $failed -ne 0 ]; then
  echo "BENCH BAD INPUTS: $failed of ${#variants[@]} not caught"
  exit 1
fi
echo "BENCH BAD INPUTS: ${#variants[@]} of ${#variants[@]} caught"
