# Clear-on-read tests: the unit tests, and the bench's clear run on bad inputs

.PHONY: test-clear-units test-clear-bench-bad

test-clear-units:
	bash tests/clear/run.sh

# The bench's clear run on two bad inputs, release 1.2's RTL and the RTL with
# its read strobes tied off, each of which must fail it. Two builds of the
# bench side by side, about an hour: by hand, not in CI.
test-clear-bench-bad:
	BUILD=$(BUILD)/clear_bench_bad bash tests/clear/bench_bad.sh
