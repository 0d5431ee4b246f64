# Layout stages on laypnr through the ORFS make flow

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_TOOL := $(shell $(LAYOUT_EXE) --version 2>/dev/null)
ORFS_WORK = $(abspath $(LAYOUT_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/kivu_doa/base

# The netlist and SDC are copied in by hand and passed with -o, so the flow
# never runs its own synthesis and never redoes a stage because of dates.
# Stages are redone here when the content hashes of their inputs change.
ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(FUNC_SDC)) \
  $(if $(DIE_UNITS),DIE_UNITS=$(DIE_UNITS)) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.sha
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) floorplan
	$(ORFS_MAKE) 2_floorplan.odb.def
	cp $(ORFS_RESULTS)/2_floorplan.odb.def $@

$(LAYOUT_DIR)/place.def: $(LAYOUT_DIR)/place.sha $(LAYOUT_DIR)/floorplan.def
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS_MAKE) -o $(ORFS_RESULTS)/2_floorplan.odb -o $(ORFS_RESULTS)/2_floorplan.sdc place
	$(ORFS_MAKE) -o $(ORFS_RESULTS)/3_5_place_dp.odb -o $(ORFS_RESULTS)/3_place.sdc place_repair_timing
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	$(ORFS_MAKE) -o $(ORFS_RESULTS)/3_place.odb 3_place.odb.def
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/place_timing.tcl) RUN_LOG_NAME_STEM=3_place_timing \
	  PLACE_TIMING_REPORT=$(abspath $(LAYOUT_DIR))/place_timing.rpt
	cp $(ORFS_RESULTS)/3_place.odb.def $@

# Options that the tree builder of laypnr has beyond OpenROAD's: a bound on
# skew, so that it does not spend skew on timing.
CTS_OPTIONS := -sink_clustering_enable -repair_clock_nets -max_skew 40
ORFS_LAYOUT_OPTIONS = CTS_ARGS="$(CTS_OPTIONS) -buf_list {$(CTS_BUFFERS)}"
CTS_BUFFERS = $(shell sed -n 's/^export CTS_BUF_LIST = //p' flow/config.mk)

$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.sha $(LAYOUT_DIR)/place.def
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) $(ORFS_LAYOUT_OPTIONS) -o $(ORFS_RESULTS)/3_place.odb -o $(ORFS_RESULTS)/3_place.sdc cts
	$(ORFS_MAKE) -o $(ORFS_RESULTS)/4_cts.odb 4_cts.odb.def
	cp $(ORFS_RESULTS)/4_cts.odb.def $@

# The repair on global routes is tools/grt_timing.tcl, which ends with the
# flow's own hook of that stage.
ORFS_ROUTE_OPTIONS = SKIP_INCREMENTAL_REPAIR=1 POST_GLOBAL_ROUTE_TCL=$(abspath tools/grt_timing.tcl)

$(LAYOUT_DIR)/route.def: $(LAYOUT_DIR)/route.sha $(LAYOUT_DIR)/cts.def
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) $(ORFS_LAYOUT_OPTIONS) $(ORFS_ROUTE_OPTIONS) -o $(ORFS_RESULTS)/4_cts.odb -o $(ORFS_RESULTS)/4_cts.sdc route
	$(ORFS_MAKE) -o $(ORFS_RESULTS)/5_route.odb 5_route.odb.def
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route_routed.odb
	cp $(ORFS_RESULTS)/5_route.odb.def $@

# Repair on the routed layout, from the routed database kept by the stage
# before, so that the stage can run again on its own.
$(LAYOUT_DIR)/repair.def: $(LAYOUT_DIR)/repair.sha $(LAYOUT_DIR)/route.def
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_RESULTS)/5_route.odb.def
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath tools/routed_repair.tcl) RUN_LOG_NAME_STEM=5_4_repair
	$(ORFS_MAKE) -o $(ORFS_RESULTS)/5_route.odb 5_route.odb.def
	cp $(ORFS_RESULTS)/5_route.odb.def $@
	cp $(ORFS_WORK)/logs/asap7/kivu_doa/base/5_4_repair.log $(LAYOUT_DIR)/repair.log
	cp $(ORFS_WORK)/reports/asap7/kivu_doa/base/5_4_repair_drc.rpt $(LAYOUT_DIR)/repair_drc.rpt

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.sha $(LAYOUT_DIR)/repair.def
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) $(ORFS_LAYOUT_OPTIONS) -o $(ORFS_RESULTS)/5_route.odb -o $(ORFS_RESULTS)/5_route.sdc finish
	cp $(ORFS_RESULTS)/6_final.def $@
	cp $(ORFS_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp $(ORFS_RESULTS)/6_final.spef $(LAYOUT_DIR)/final.spef
	cp $(ORFS_WORK)/reports/asap7/kivu_doa/base/5_route_drc.rpt $(LAYOUT_DIR)/route_drc.rpt
	cp $(ORFS_WORK)/logs/asap7/kivu_doa/base/5_2_route.log $(LAYOUT_DIR)/route.log

# routed-layout checks for CI, run in the flow's own session setup
$(LAYOUT_DIR)/route_checks.rpt: $(LAYOUT_DIR)/final.def flow/route_checks.tcl
	rm -f $@ $(LAYOUT_DIR)/route_checks.paths
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/route_checks.tcl) RUN_LOG_NAME_STEM=6_route_checks \
	  ROUTE_CHECK_REPORT=$(abspath $@.new) KIVU_FUNC_SDC=$(abspath $(FUNC_SDC))
	cp $(ORFS_WORK)/logs/asap7/kivu_doa/base/6_route_checks.log $(LAYOUT_DIR)/route_checks.log
	mv $@.new $@
