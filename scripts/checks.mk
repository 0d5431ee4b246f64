# Layout checks that sign-off does not make

CHECK_DEF ?= $(LAYOUT_DIR)/final.def
# The frozen outline is the nearest to 62% routed utilisation that the
# 1.728 um width unit allows (62.4%), and one more point is allowed for the
# spread of repair between runs.
CHECK_MAX_UTIL ?= 63
CLOCK_LAYOUT ?= $(LAYOUT_DIR)/final.def
CLOCK_SPEF ?= $(LAYOUT_DIR)/final.spef
CLOCK_BAD_LAYOUT ?= $(LAYOUT_DIR)/place.def
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CUT_CHAIN ?= 3
# A result queue word's gate opens only on a push to its own word, so with its
# test enable tied low its flops miss most shift edges. The Newton unit's gate
# can't serve: its enable (busy or reset) stayed high through a whole shift.
SCAN_BAD_GATE ?= result_chain.g_word[5].u_gate.gate
CHECKS_DIR = $(BUILD)/checks

# The targets name no files as prerequisites, so a check never starts the
# layout flow. A missing input fails the check.
.PHONY: check-layout check-layout-mutants check-clock check-clock-bad check-gates check-gates-bad test-scan \
  test-scan-bad test-scan-gate-bad

# DEF
check-layout:
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --config flow/config.mk \
	  --lef $(LAYOUT_LEFS) --sdc $(FUNC_SDC) $(if $(CHECK_MAX_UTIL),--max-util $(CHECK_MAX_UTIL))

check-layout-mutants:
	$(PYTHON) tests/check_floorplan_mutants.py --def $(CHECK_DEF) --config flow/config.mk \
	  --lef $(LAYOUT_LEFS) --jobs $(MUTANT_JOBS)

# clock tree, SS and FF
check-clock:
	$(PYTHON) scripts/clock_check.py --layout $(CLOCK_LAYOUT) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
	  --lef $(LAYOUT_LEFS) --sdc $(FUNC_SDC) --flow-home $(FLOW_HOME) --out $(CHECKS_DIR)/clock

# The placed layout has ideal clocks and no tree, so the check must fail on it.
check-clock-bad:
	$(PYTHON) scripts/clock_check.py --layout $(CLOCK_BAD_LAYOUT) --corners SS --expect-fail \
	  --lef $(LAYOUT_LEFS) --sdc $(FUNC_SDC) --flow-home $(FLOW_HOME) --out $(CHECKS_DIR)/clock_bad

# clock gates at SS: enable slack, flops behind each gate
GATE_LAYOUT ?= $(LAYOUT_DIR)/final.def
GATE_SPEF ?= $(LAYOUT_DIR)/final.spef
GATE_CUT ?= engine.u_newton.u_gate_step.gate

check-gates:
	$(PYTHON) scripts/gate_check.py --layout $(GATE_LAYOUT) --spef $(GATE_SPEF) \
	  --lef $(LAYOUT_LEFS) --sdc $(FUNC_SDC) --flow-home $(FLOW_HOME) --out $(CHECKS_DIR)/gates

# A gate taken off its tree drives nothing, so the check must fail.
check-gates-bad:
	$(PYTHON) scripts/gate_check.py --layout $(GATE_LAYOUT) --spef $(GATE_SPEF) --cut-gate $(GATE_CUT) \
	  --expect-fail --lef $(LAYOUT_LEFS) --sdc $(FUNC_SDC) --flow-home $(FLOW_HOME) --out $(CHECKS_DIR)/gates_bad

# scan shift
test-scan:
	SCAN_OUT=$(abspath $(CHECKS_DIR))/scan PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) \
	  bash tests/scan/run.sh $(SCAN_NETLIST)

test-scan-bad:
	SCAN_OUT=$(abspath $(CHECKS_DIR))/scan_cut PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) \
	  bash tests/scan/run.sh $(SCAN_NETLIST) --cut $(SCAN_CUT_CHAIN)

# One clock gate with its test enable tied low must fail exactly the chains
# that hold a flop behind it.
test-scan-gate-bad:
	SCAN_OUT=$(abspath $(CHECKS_DIR))/scan_gate PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) \
	  bash tests/scan/run.sh $(SCAN_NETLIST) --tie-low-gate '$(SCAN_BAD_GATE)'
