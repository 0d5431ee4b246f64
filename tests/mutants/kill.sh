#!/usr/bin/env bash
# Mutants 31 and 100 stick a register that no reset clears. From a start of
# zeros the detect run must fail on each, and pass on the unchanged RTL.
set -u
cd "$(dirname "$0")/../.."

failed=0

bash tests/mutants/run_bench.sh none zeros detect || failed=$((failed + 1))

for mutant in 31 100; do
  if bash tests/mutants/run_bench.sh "$mutant" zeros detect; then
    echo "mutant $mutant survived a start of zeros"
    failed=$((failed + 1))
  else
    echo "mutant $mutant killed from a start of zeros"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
