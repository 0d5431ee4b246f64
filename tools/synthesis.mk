# Synthesis and equivalence of kivu_doa, with gatesyn and eqcheck

LANES ?= 2
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

SYNTH_TOP := kivu_doa
SYNTH_THREADS := 4
# SYNTH_DESIGN and SYNTH_DIR select another design description.
SYNTH_DESIGN ?= design.json
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/kivu_doa.v
SYNTH_SDC := constraints/kivu_doa_func.sdc
SYNTH_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))')

# slow corner, LVT first, SRAM views last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram_32x46.lib

.PHONY: synth eqcheck equiv FORCE

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on content, never on file dates.
define synth_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call synth_stamp,$(SYNTH_TOP) LANES=$(LANES) $(shell gatesyn --version),\
	  tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(SYNTH_SOURCES) $(SYNTH_LIBS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(SYNTH_SOURCES)" || { echo "no sources in design.json"; exit 1; }
	@rm -f $@
	@echo "gatesyn: $(SYNTH_TOP), LANES=$(LANES), log in $(@D)/synth.log"
	@SYNTH_OUT=$(@D) SYNTH_TOP=$(SYNTH_TOP) SYNTH_LANES=$(LANES) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SOURCES="$(SYNTH_SOURCES)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

$(SYNTH_DIR)/cells.sha256: $(SYNTH_NETLIST) FORCE
	$(call synth_stamp,cells,$(SYNTH_DIR)/$(SYNTH_TOP).hier.v $(SYNTH_DIR)/cell_usage.rpt tools/count_cells.py)

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/cells.sha256
	@$(PYTHON) tools/count_cells.py $(SYNTH_DIR)/$(SYNTH_TOP).hier.v $(SYNTH_DIR)/cell_usage.rpt \
	  --top $(SYNTH_TOP) -o $@
	@cat $@

# equivalence
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so
# it runs in the real run folder with its inputs in in/.
NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR := build/eqcheck/$(basename $(notdir $(NETLIST)))
EQUIV_HINTS ?=
EQCHECK_HINTS := $(or $(EQUIV_HINTS),$(if $(filter $(abspath $(NETLIST)),$(abspath $(SYNTH_NETLIST))),$(SYNTH_DIR)/stages))

eqcheck: $(EQCHECK_DIR)/passed

# For a check that needs a failed proof: true when the proof of the netlist
# named $(1) (its file name without .v) ended NOT-EQUIVALENT; prints that
# verdict and the first difference that eqcheck reports.
equiv_differs = grep -h "Verdict: NOT-EQUIVALENT" build/eqcheck/$(1)/eqcheck.out \
  && { grep -h -m 1 "Found difference" build/eqcheck/$(1)/eqcheck.out || true; }

# the name the top Makefile uses
equiv: eqcheck

$(EQCHECK_DIR)/inputs.sha256: FORCE
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	$(call synth_stamp,$(SYNTH_TOP) LANES=$(LANES) $(shell eqcheck --version) $(EQCHECK_HINTS),\
	  $(NETLIST) tools/eqcheck_job.py $(SYNTH_SOURCES) $(SYNTH_LIBS))

$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.sha256
	@rm -rf $@ $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/eqcheck.log
	@mkdir -p $(@D)/in
	@echo "eqcheck: $(NETLIST) against the RTL, in $(@D)"
	@gatesyn ref --top $(SYNTH_TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port scan_out --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(SYNTH_SOURCES) \
	  > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }
	@$(PYTHON) tools/eqcheck_job.py --run $(@D) --netlist $(NETLIST) --top $(SYNTH_TOP) \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --clock core_clk --clock cfg_clk \
	  --remove-port scan_out --constant scan_en=0 $(addprefix --hints ,$(EQCHECK_HINTS)) \
	  --threads $(SYNTH_THREADS) --wall 3600
	@cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; \
	  if [ $$status -ne 0 ]; then tail -n 20 eqcheck.out; echo "eqcheck exit $$status"; exit 1; fi
	@grep -h "Verdict" $(@D)/eqcheck.out > $@

FORCE:
