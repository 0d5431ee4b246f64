# Release 1.3 tests: unit tests of the clear on read, and the patched testbench

.PHONY: test-eco-units test-eco-bench

test-eco-units:
	$(MAKE) eco-rtl
	bash tests/eco/run.sh

test-eco-bench:
	$(MAKE) eco-rtl
	DESIGN=eco/design.json BUILD=$(BUILD)/eco_tb bash tests/tb/run.sh
