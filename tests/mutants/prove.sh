#!/usr/bin/env bash
# Proofs that mutants 92 and 32 change no output that matters, each with its bad input.
#   lane_miter prove            lane against its mutant 92 copy under the pass protocol
#   lane_miter drop             the same with an idle element allowed inside a pass
#   sequencer_passes lanes2     the sequencer keeps the pass protocol at two lanes
#   sequencer_passes lanes3     the same at three lanes, where the last group has idle lanes
#   sequencer_miter prove       sequencer against its mutant 32 copy from reset
#   sequencer_miter free_start  the same from any common state without reset
set -u
cd "$(dirname "$0")/../.."

for tool in sby yosys yices-smt2 python3 timeout; do
  command -v "$tool" > /dev/null || { echo "$tool not found"; echo FAIL; exit 1; }
done

build=build/mutants/formal
mkdir -p "$build"
python3 tests/mutants/apply_mutant.py 92 --out "$build/rtl_92" > /dev/null || { echo FAIL; exit 1; }
python3 tests/mutants/cut_lane.py rtl/kivu_lane.sv --name kivu_lane_cut \
  --out "$build/kivu_lane_cut.sv" || { echo FAIL; exit 1; }
python3 tests/mutants/cut_lane.py "$build/rtl_92/kivu_lane.sv" --name kivu_lane_cut_mutant \
  --out "$build/kivu_lane_cut_mutant.sv" || { echo FAIL; exit 1; }

python3 tests/mutants/apply_mutant.py 32 --out "$build/rtl_32" > /dev/null || { echo FAIL; exit 1; }
sed 's/^module kivu_sequencer$/module kivu_sequencer_mutant/' "$build/rtl_32/kivu_sequencer.sv" \
  > "$build/kivu_sequencer_mutant.sv"
grep -q '^module kivu_sequencer_mutant$' "$build/kivu_sequencer_mutant.sv" || {
  echo "kivu_sequencer_mutant.sv: module not renamed"; echo FAIL; exit 1; }

failed=0

# An undecided or broken run counts as a failure, whatever was expected.
run() {
  local file=$1 task=$2 expected=$3
  local dir="$build/${file%.sby}_$task"
  # sby takes the paths in [files] from the folder it runs in
  (cd tests/mutants && timeout 1200 sby -f -d "../../$dir" "$file" "$task") > "$dir.log" 2>&1
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$dir.log" | tail -n 1)
  if [ "$status" = "$expected" ]; then
    printf 'ok    %-18s %-10s %s as expected\n' "${file%.sby}" "$task" "$status"
  else
    printf 'FAIL  %-18s %-10s %s, expected %s (see %s.log)\n' "${file%.sby}" "$task" \
      "${status:-no result}" "$expected" "$dir"
    failed=$((failed + 1))
  fi
}

run lane_miter.sby prove PASS
run lane_miter.sby drop FAIL
run sequencer_passes.sby lanes2 PASS
run sequencer_passes.sby lanes3 FAIL
run sequencer_miter.sby prove PASS
run sequencer_miter.sby free_start FAIL

if [ "$failed" -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
