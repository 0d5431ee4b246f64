# Release 1.3 layout patch on laypnr, through the ORFS make flow in a work
# folder of its own, from the rebuilt release 1.2 DEF

ECO_ORFS_WORK = $(abspath $(ECO_LAYOUT_DIR))/orfs
ECO_RESULTS = $(ECO_ORFS_WORK)/results/asap7/kivu_doa/base
ECO_LOGS = $(ECO_ORFS_WORK)/logs/asap7/kivu_doa/base
ECO_ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ECO_ORFS_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(FUNC_SDC))

# The checks of the patched layout run the released targets with LAYOUT_DIR
# set to this folder, and the stages below are then left out, so that no
# recipe is defined twice.
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT_DIR)))

ECO_PATCH_INPUTS := $(ECO_LAYOUT_DIR)/start.ok eco/patch.tcl $(FUNC_SDC) flow/config.mk tools/eco.mk
ECO_ROUTE_INPUTS := $(ECO_LAYOUT_DIR)/patch.sha eco/route.tcl
ECO_FINAL_INPUTS := $(ECO_LAYOUT_DIR)/route.sha flow/final_rc.tcl

define eco_hash
	@mkdir -p $(@D)
	@{ echo "$(LAYOUT_TOOL)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(ECO_LAYOUT_DIR)/patch.sha: $(ECO_PATCH_INPUTS) FORCE
	$(eco_hash)

$(ECO_LAYOUT_DIR)/route.sha: $(ECO_ROUTE_INPUTS) FORCE
	$(eco_hash)

$(ECO_LAYOUT_DIR)/final.sha: $(ECO_FINAL_INPUTS) FORCE
	$(eco_hash)

# patch, saved as 5_1_eco_patch.odb
$(ECO_LAYOUT_DIR)/patch.done: $(ECO_LAYOUT_DIR)/patch.sha
	rm -rf $(ECO_ORFS_WORK) $@
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath eco/patch.tcl) RUN_LOG_NAME_STEM=5_1_eco_patch \
	  ECO_START_DEF=$(abspath $(LAYOUT_DIR)/final.def) ECO_SDC=$(abspath $(FUNC_SDC)) \
	  ECO_NETS_FILE=$(abspath $(ECO_LAYOUT_DIR))/touched_nets.txt
	test -f $(ECO_RESULTS)/5_1_eco_patch.odb
	cp $(ECO_LOGS)/5_1_eco_patch.log $(ECO_LAYOUT_DIR)/patch.log
	touch $@

# detailed routing, saved as 5_2_eco_route.odb
$(ECO_LAYOUT_DIR)/route.done: $(ECO_LAYOUT_DIR)/route.sha $(ECO_LAYOUT_DIR)/patch.done
	rm -f $@ $(ECO_RESULTS)/5_2_* $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=5_2_eco_route
	test -f $(ECO_RESULTS)/5_2_eco_route.odb
	cp $(ECO_LOGS)/5_2_eco_route.log $(ECO_LAYOUT_DIR)/route.log
	touch $@

# final report, DEF, netlist, parasitics and GDS as the released finish stage
$(ECO_LAYOUT_DIR)/final.def: $(ECO_LAYOUT_DIR)/final.sha $(ECO_LAYOUT_DIR)/route.done
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_RESULTS)/5_2_eco_route.odb $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS_MAKE) do-finish
	$(ECO_ORFS_MAKE) do-gds
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT_DIR)/eco_final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.spef $(ECO_LAYOUT_DIR)/final.spef
	cp $(ECO_RESULTS)/../../../../reports/asap7/kivu_doa/base/5_2_eco_route_drc.rpt $(ECO_LAYOUT_DIR)/route_drc.rpt

endif
