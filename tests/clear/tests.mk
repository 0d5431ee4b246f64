# Release 1.3 tests: unit tests of the clear on read, and the patched testbench

.PHONY: test-eco-units test-eco-bench test-eco-bench-bad

test-eco-units:
	$(MAKE) eco-rtl
	bash tests/eco/run.sh

test-eco-bench:
	$(MAKE) eco-rtl
	DESIGN=eco/design.json BUILD=$(BUILD)/eco_tb bash tests/tb/run.sh

# The patched bench's clear run on two bad inputs, the release 1.2 RTL and the
# patched RTL with its read strobes tied off, each of which must fail it.
# Two builds of the bench side by side, about 30 minutes: by hand, not in CI.
test-eco-bench-bad:
	$(MAKE) eco-rtl
	BUILD=$(BUILD)/eco_bench_bad bash tests/eco/bench_bad.sh
