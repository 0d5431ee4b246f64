# Four-state reset simulation of kivu_doa with poppy

PYTHON ?= python3

FOURSTATE_DIR := build/fourstate
FOURSTATE_TB := tests/fourstate/tb_fourstate.sv
FOURSTATE_SEED ?= 1
FOURSTATE_THREADS ?= 2
FOURSTATE_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOURSTATE_MODELS := $(sort $(wildcard tb/models/*.sv))

.PHONY: test-fourstate

# poppy starts every variable at X unless told otherwise, so no start option is given.
# Only exit 0 with the pass line as the last line of the log passes.
test-fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@test -n "$(FOURSTATE_SOURCES)" || { echo "no sources in design.json"; exit 1; }
	@for file in $(FOURSTATE_SOURCES) $(FOURSTATE_MODELS) $(FOURSTATE_TB); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	@{ echo "-Itests/cases"; for file in $(FOURSTATE_SOURCES) $(FOURSTATE_MODELS) $(FOURSTATE_TB); do \
	  echo $$file; done; } > $(FOURSTATE_DIR)/files.f
	@echo "poppy: four-state run, log in $(FOURSTATE_DIR)/sim.log"
	@timeout 1800 poppy sim -f $(FOURSTATE_DIR)/files.f --top tb_fourstate --seed $(FOURSTATE_SEED) \
	  --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) --timescale 1ns/1ps \
	  > $(FOURSTATE_DIR)/sim.log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^\s*$$' $(FOURSTATE_DIR)/sim.log | grep -v '^\$$finish\|^- ' | tail -n 1); \
	grep -m 10 'FOURSTATE FAIL\|rror' $(FOURSTATE_DIR)/sim.log; \
	if [ $$status -eq 0 ] && echo "$$last" | grep -q '^FOURSTATE PASS' \
	  && ! grep -q 'FOURSTATE FAIL' $(FOURSTATE_DIR)/sim.log; then \
	  echo "$$last"; \
	else \
	  echo "FAIL test-fourstate (exit $$status), see $(FOURSTATE_DIR)/sim.log"; exit 1; \
	fi
