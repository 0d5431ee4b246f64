# Kivu-DOA: synthesis, layout to GDS, hand-off views and their checks

LANES ?= 2
NUM_CORES ?= 8
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

SYNTH_NETLIST ?= $(BUILD)/synth/kivu_doa.v
FUNC_SDC ?= constraints/kivu_doa_func.sdc
LAYOUT_DIR ?= $(BUILD)/layout

# cores of the early and bench sign-off runs
# The sign-off command starts a run of up to four cores while one core is
# free, so -j N can keep N - 1 + min(N, 4) threads busy, which is 3 at -j 2.
# The whole run of make signoff takes every core.
SIGNOFF_CORES ?= 2

# checks of the floorplan and layout mutants that run at once, each a process
# of one thread and about 1.3 GB
MUTANT_JOBS ?= 1

.PHONY: all floorplan place cts route routed-repair final picture check-floorplan check-floorplan-mutants early FORCE
all: final

include tools/synthesis.mk
include tools/layout.mk
include tools/fourstate.mk
include tools/views.mk
include scripts/checks.mk
include scripts/ci.mk
include tests/clear/tests.mk

floorplan: $(LAYOUT_DIR)/floorplan.def
place: $(LAYOUT_DIR)/place.def
cts: $(LAYOUT_DIR)/cts.def
route: $(LAYOUT_DIR)/route.def
routed-repair: $(LAYOUT_DIR)/repair.def
final: $(LAYOUT_DIR)/final.def

# content hashes
# A stage's hash file is rewritten only when the hash of its inputs
# changes, so the stage reruns on content, not on dates.
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk flow/pins.tcl \
  flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl flow/reserve_m7.tcl flow/scan_swap.tcl \
  tools/layout.mk
PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.sha flow/port_strips.tcl flow/port_buffers.tcl \
  flow/scan_stitch.tcl flow/place_timing.tcl flow/place_repair.tcl
CTS_INPUTS := $(LAYOUT_DIR)/place.sha flow/clock_trunk.tcl flow/cts_repair.tcl
ROUTE_INPUTS := $(LAYOUT_DIR)/cts.sha flow/grt_repair.tcl tools/grt_timing.tcl
REPAIR_INPUTS := $(LAYOUT_DIR)/route.sha tools/routed_repair.tcl
FINAL_INPUTS := $(LAYOUT_DIR)/repair.sha flow/final_rc.tcl

define content_hash
	@mkdir -p $(@D)
	@{ echo "LANES=$(LANES) DIE_UNITS=$(DIE_UNITS) $(LAYOUT_TOOL)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(LAYOUT_DIR)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(content_hash)

$(LAYOUT_DIR)/place.sha: $(PLACE_INPUTS) FORCE
	$(content_hash)

$(LAYOUT_DIR)/cts.sha: $(CTS_INPUTS) FORCE
	$(content_hash)

$(LAYOUT_DIR)/route.sha: $(ROUTE_INPUTS) FORCE
	$(content_hash)

$(LAYOUT_DIR)/repair.sha: $(REPAIR_INPUTS) FORCE
	$(content_hash)

$(LAYOUT_DIR)/final.sha: $(FINAL_INPUTS) FORCE
	$(content_hash)

# layout picture
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
PICTURE ?= $(LAYOUT_DIR)/final.png
CONGESTION_PICTURE ?= $(LAYOUT_DIR)/congestion.png

picture: $(PICTURE) $(CONGESTION_PICTURE)

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl

$(LAYOUT_DIR)/routing.png: $(LAYOUT_DIR)/final.def flow/picture_routed.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture_routed.tcl

$(CONGESTION_PICTURE): $(LAYOUT_DIR)/cts.def flow/picture_congestion.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ REPORT_FILE=$(LAYOUT_DIR)/congestion.rpt \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit -no_init -no_splash flow/picture_congestion.tcl

# floorplan check
check-floorplan: $(LAYOUT_DIR)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk \
	  --lef $(LAYOUT_LEFS)

check-floorplan-mutants: $(LAYOUT_DIR)/place.def
	$(PYTHON) tests/check_floorplan_mutants.py --def $< --config flow/config.mk \
	  --lef $(LAYOUT_LEFS) --jobs $(MUTANT_JOBS)

# constraints and taps ahead of routing
early: $(LAYOUT_DIR)/place.def
	signoff run signoff/kivu_doa.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early

# routed layout
ROUTE_CHECK_ARGS = --report $(LAYOUT_DIR)/route_checks.rpt --log $(LAYOUT_DIR)/route_checks.log \
  --stage route $(LAYOUT_DIR)/route_drc.rpt $(LAYOUT_DIR)/route.log \
  --stage routed-repair $(LAYOUT_DIR)/repair_drc.rpt $(LAYOUT_DIR)/repair.log --pending tb/pending

.PHONY: check-route check-route-mutants
check-route: $(LAYOUT_DIR)/route_checks.rpt
	$(PYTHON) scripts/check_route.py $(ROUTE_CHECK_ARGS)

check-route-mutants: $(LAYOUT_DIR)/route_checks.rpt
	$(PYTHON) tests/check_route_mutants.py $(ROUTE_CHECK_ARGS)

# placed netlist, for the equivalence check
PLACED_NETLIST := $(LAYOUT_DIR)/place.v

$(PLACED_NETLIST): $(LAYOUT_DIR)/place.def flow/write_netlist.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< NETLIST_FILE=$@ \
	  openroad -exit -no_init -no_splash flow/write_netlist.tcl > $(LAYOUT_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/write_netlist.log; exit 1; }

.PHONY: equiv-placed equiv-routed
equiv-placed: $(PLACED_NETLIST)
	$(MAKE) equiv NETLIST=$(PLACED_NETLIST) EQUIV_HINTS=$(BUILD)/synth/stages

equiv-routed: $(LAYOUT_DIR)/final.def
	$(MAKE) equiv NETLIST=$(LAYOUT_DIR)/final.v EQUIV_HINTS=$(BUILD)/synth/stages

# tests without layout
.PHONY: test-model test-units test-bench test-pair signoff-bench

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

test-units:
	bash tests/lane/run.sh
	bash tests/newton/run.sh
	bash tests/engine/run.sh
	bash tests/periphery/run.sh
	bash tests/clear/run.sh

test-bench:
	bash tests/tb/run.sh

test-pair:
	bash tests/pair/run.sh

# The whole sign-off: the layout and its views from a clean checkout, the
# sign-off run, which compares the committed views with the built ones, then
# the project's own checks, even when sign-off fails. The scan runs write
# their own folders and take two threads each, so three go side by side.
# equiv-routed is the full proof that the [[retimed]] registers rest on.
SIGNOFF_RUN_CORES ?= 8

.PHONY: signoff signoff-run
signoff: final
	status=0; $(MAKE) views || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) --keep-going -j3 test-scan test-scan-bad test-scan-gate-bad || status=1; \
	$(MAKE) --keep-going check-route check-layout check-clock check-gates check-liberty pair-timing \
	  m7-fill-timing test-clear-units equiv-routed || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/kivu_doa.toml -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/kivu_doa

# pin table of the abstract, committed as doc/pins.rst
.PHONY: pin-table test-pins
pin-table:
	$(PYTHON) scripts/pin_table.py $(BUILD)/views/kivu_doa.lef --out doc/pins.rst

test-pins:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/pins

# power record of a signed-off layout: load share on the workload run, then the power tables
POWER_SIGNOFF ?= $(BUILD)/signoff/kivu_doa
POWER_RECORD ?= runs/power-1.0
.PHONY: load-share power-tables test-power
load-share:
	bash tests/power/load_share.sh --rst $(POWER_RECORD)-load.rst

power-tables: load-share
	$(PYTHON) scripts/power_groups.py $(POWER_SIGNOFF)/power --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --groups 40 --load-share $(BUILD)/load_share/load_share.tsv --rst $(POWER_RECORD)-power.rst

test-power:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/power

signoff-bench:
	signoff run signoff/kivu_doa.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff_bench

FORCE:

# mutant survivors of the sign-off run: the proofs (seconds) run in CI, the
# kill runs from a start of zeros (three bench builds) only here
.PHONY: test-mutants test-proofs
test-proofs:
	bash tests/mutants/prove.sh

test-mutants: test-proofs
	bash tests/mutants/kill.sh
